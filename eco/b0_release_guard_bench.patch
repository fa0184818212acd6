--- a/tb/pktbuf_tb.sv
+++ b/tb/pktbuf_tb.sv
@@ -2230,9 +2230,9 @@
   endtask
 
   // Reset with the release of a handle offered on its link and not taken. The link rule keeps it there,
-  // so the buffer takes it once the core is ready, from a count that the reset cleared. The count wraps
-  // and frees nothing, and the packets written after the reset, one of them on the same page, are kept
-  // whole.
+  // so the buffer takes it once the core is ready, from a count that the reset cleared. The release is
+  // dropped, sets STATUS bit 4 and frees nothing, and the packets written after the reset, one of them on
+  // the same page, are kept whole.
   task automatic check_stale_release();
     pktbuf_packet packets[$];
     int lengths[$];
@@ -2267,6 +2267,8 @@
       board.error(cycle, $sformatf("release of handle %0d held through the reset not taken 20 cycles after the core became ready", handle));
     wait_cycles(40);
     check_free_pages("after a release held through a reset");
+    expect_register(ADDR_STATUS, 32'h0000_0110, "STATUS after a release held through a reset");
+    write_register(ADDR_STATUS, 32'h0000_0010);
 
     // Write port 0 starts again from page 0, so one of these packets takes the page of the handle.
     lengths.delete();
@@ -4300,6 +4302,386 @@
     check_free_pages("after the write age run");
   endtask
 
+  // RELEASE GUARD
+  // A release on a count of 0 is dropped and sets STATUS bit 4, which stays until a write of 1 clears it. The
+  // zero counts are a live packet's count that a raise wrapped, a freed handle, a handle never published, and,
+  // with the buffer full, freed handles whose page lists name pages that other packets now hold.
+  localparam logic [31:0] STATUS_READY = 32'h0000_0100;
+  localparam logic [31:0] STATUS_GUARD = 32'h0000_0110;
+  localparam int UNUSED_HANDLE = 300;         // no packet holds it when the run releases it
+
+  task automatic run_release_guard();
+    pktbuf_packet row[$];
+    pktbuf_packet freed[$];
+    int lengths[$];
+    int wrapped;
+    int dropped;
+    watchdog_cycles = 24000;
+    normal_settings();
+    release_policy = RELEASE_NONE;
+    auto_read = 1'b0;
+    board.zero_releases = 1'b1;
+
+    // one count row after reset
+    lengths = '{512, 512, 512, 512};
+    write_and_take(0, lengths, row);
+    foreach (row[index])
+      if (row[index].handle != index)
+        board.error(cycle, $sformatf("packet %0d of write port 0 after reset got handle %0d, expected %0d", index, row[index].handle, index));
+    wrapped = row[1].handle;
+    check_free_pages("release guard, one count row written");
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after reset");
+
+    // a raise wraps a full count to 0 and frees nothing
+    for (int count = 0; count < MAX_REFERENCES; count++)
+      u_qm.raise(wrapped);
+    wait_updates();
+    if (board.reference_count(wrapped) != 0)
+      board.error(cycle, "model does not show the count wrapped to 0");
+    check_free_pages("after a raise wrapped the count to 0");
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after a raise wrapped the count to 0");
+
+    // released at 0, still readable
+    dropped = board.dropped_releases;
+    u_qm.release_reference(wrapped);
+    wait_updates();
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after a release of a wrapped count of 0");
+    check_free_pages("after a release of a wrapped count of 0");
+    u_qm.request(0, wrapped);
+    wait_reads_done(1000);
+
+    // sticky until a write of 1
+    write_register(ADDR_STATUS, 32'h0000_0000);
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after writing 0");
+    write_register(ADDR_STATUS, 32'h0000_000F);
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after writing 1 to bits 0 to 3");
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after writing 1 to bit 4");
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS read again after bit 4 was cleared");
+
+    // Sixteen releases of the zero count: a count that wrapped would reach 0 again at the last one and free
+    // the packet.
+    for (int count = 0; count <= MAX_REFERENCES; count++)
+      u_qm.release_reference(wrapped);
+    wait_updates();
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after sixteen releases of a count of 0");
+    check_free_pages("after sixteen releases of a count of 0");
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after writing 1 to every bit");
+
+    // a raise from 0 gives 1, and the next release frees the packet
+    u_qm.raise(wrapped);
+    wait_updates();
+    check_free_pages("after a raise of a count of 0");
+    u_qm.release_reference(wrapped);
+    wait_updates();
+    check_free_pages("after the release that brought the raised count to 0");
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after a release of a count of 1");
+    freed.push_back(row[1]);
+
+    // the freed handle and a handle never published
+    u_qm.release_reference(wrapped);
+    u_qm.release_reference(UNUSED_HANDLE);
+    u_qm.release_reference(wrapped);
+    wait_updates();
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after releases of a freed handle and an unused one");
+    check_free_pages("after releases of a freed handle and an unused one");
+    if (board.dropped_releases != dropped + 20)
+      board.error(cycle, $sformatf("model dropped %0d releases, expected 20", board.dropped_releases - dropped));
+    write_register(ADDR_STATUS, 32'h0000_0010);
+
+    // updates of the row around the zero count, on consecutive edges
+    u_qm.script_clear();
+    u_qm.script_release(wrapped);
+    u_qm.script_raise(row[2].handle);
+    u_qm.script_release(wrapped);
+    u_qm.script_raise(row[2].handle);
+    u_qm.script_raise(row[3].handle);
+    u_qm.script_release(wrapped);
+    u_qm.script_release(row[3].handle);
+    u_qm.script_release(row[0].handle);
+    u_qm.script_release(wrapped);
+    wait_updates();
+    check_script("updates of one count row around a count of 0");
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after the row updates");
+    check_free_pages("after the row updates");
+    u_qm.release_reference(row[2].handle);
+    u_qm.release_reference(row[2].handle);
+    wait_updates();
+    check_free_pages("with one reference left on the raised row neighbour");
+    u_qm.release_reference(row[2].handle);
+    u_qm.release_reference(row[3].handle);
+    wait_updates();
+    check_free_pages("after the last releases of the row");
+    freed = {freed, row[0], row[2], row[3]};
+    write_register(ADDR_STATUS, 32'h0000_0010);
+
+    check_zero_meets_raise(freed);
+    check_raise_first();
+    check_zero_streams(freed);
+    check_guard_status_race();
+    check_guard_full_buffer(freed);
+
+    // kept through an APB reset, cleared by a core reset
+    u_qm.release_reference(UNUSED_HANDLE);
+    wait_updates();
+    apb_reset(3);
+    wait_cycles(200);
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after an APB reset");
+    core_reset(period_ns * 20.0);
+    wait_core_ready();
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after a core reset");
+    board.zero_releases = 1'b0;
+  endtask
+
+  // Every update of the script transferred on the edge after the one before.
+  task automatic check_script(input string where);
+    int late;
+    late = 0;
+    for (int index = 1; index < u_qm.script_cycles.size(); index++)
+      if (u_qm.script_cycles[index] != u_qm.script_cycles[index - 1] + 1)
+        late++;
+    $display("%s: %0d updates on edges %0d to %0d", where, u_qm.script_cycles.size(), u_qm.script_cycles[0], u_qm.script_cycles[$]);
+    if (late > 0)
+      board.error(cycle, $sformatf("%s: %0d of %0d updates did not follow the one before on the next edge", where, late, u_qm.script_cycles.size()));
+  endtask
+
+  // A raise and a release of a count of 0 that transfer on one edge. The raise takes effect first, so the
+  // release takes the count from 1 to 0 and frees the packet, and nothing is dropped.
+  task automatic check_zero_meets_raise(ref pktbuf_packet freed[$]);
+    pktbuf_packet packets[$];
+    int lengths[$];
+    int dropped;
+    lengths = '{1024};
+    write_and_take(1, lengths, packets);
+    for (int count = 0; count < MAX_REFERENCES; count++)
+      u_qm.raise(packets[0].handle);
+    wait_updates();
+    check_free_pages("with a count of 0 on a two-page packet");
+    dropped = board.dropped_releases;
+    u_qm.raise(packets[0].handle);
+    u_qm.release_reference(packets[0].handle);
+    wait_updates();
+    if (u_qm.raise_edge() != u_qm.release_edge())
+      board.error(cycle, $sformatf("the raise and the release transferred on edges %0d and %0d, not on one", u_qm.raise_edge(), u_qm.release_edge()));
+    if (board.dropped_releases != dropped)
+      board.error(cycle, "model dropped the release that met a raise");
+    check_free_pages("after a raise and a release of a count of 0 on one edge");
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after a raise and a release of a count of 0 on one edge");
+    freed.push_back(packets[0]);
+  endtask
+
+  // A raise of another handle, and on the next edge a raise and a release of a handle with a count of 1. The
+  // raise goes first, so the count is 2 and then 1, and nothing is freed. Taken the other way round, the
+  // release would free the packet.
+  task automatic check_raise_first();
+    pktbuf_packet packets[$];
+    int lengths[$];
+    lengths = '{LINE_BYTES, 3 * LINE_BYTES};
+    write_and_take(0, lengths, packets);
+    check_free_pages("before a raise and a release on one edge after a raise");
+    u_qm.script_clear();
+    u_qm.script_raise(packets[0].handle);
+    u_qm.script_together(packets[1].handle);
+    wait_updates();
+    $display("raise first: raise of handle %0d on edge %0d, raise and release of handle %0d on edges %0d and %0d", packets[0].handle,
+             u_qm.script_cycles[0], packets[1].handle, u_qm.raise_edge(), u_qm.release_edge());
+    if (u_qm.release_edge() < u_qm.raise_edge())
+      board.error(cycle, "the release transferred before the raise it was offered with");
+    check_free_pages("after a raise and a release on one edge after a raise");
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after a raise and a release of a count of 1");
+    release_all(packets);
+    wait_updates();
+    check_free_pages("after the last releases of the raised packets");
+  endtask
+
+  // Back-to-back updates of one handle through a wrap and through a free, one on every edge. The release
+  // after the wrap and the release after the free each meet a count of 0 in the update before theirs.
+  task automatic check_zero_streams(ref pktbuf_packet freed[$]);
+    pktbuf_packet packets[$];
+    int lengths[$];
+    int handle;
+    lengths = '{LINE_BYTES, 700};
+    write_and_take(0, lengths, packets);
+    check_free_pages("before the update streams");
+
+    // through the free
+    handle = packets[0].handle;
+    u_qm.script_clear();
+    for (int count = 0; count < MAX_REFERENCES; count++)
+      u_qm.script_raise(handle);
+    u_qm.script_raise(handle);
+    u_qm.script_raise(handle);
+    u_qm.script_release(handle);
+    u_qm.script_raise(handle);
+    u_qm.script_release(handle);
+    u_qm.script_release(handle);
+    u_qm.script_release(handle);
+    wait_updates();
+    check_script("updates of one handle through a free");
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after a release on the edge after a free");
+    check_free_pages("after the updates through a free");
+    write_register(ADDR_STATUS, 32'h0000_0010);
+
+    // through the wrap
+    handle = packets[1].handle;
+    u_qm.script_clear();
+    for (int count = 0; count < MAX_REFERENCES; count++)
+      u_qm.script_raise(handle);
+    u_qm.script_release(handle);
+    u_qm.script_release(handle);
+    u_qm.script_raise(handle);
+    u_qm.script_raise(handle);
+    u_qm.script_release(handle);
+    wait_updates();
+    check_script("updates of one handle through a wrap");
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after a release on the edge after a wrap");
+    check_free_pages("with one reference left after the updates through a wrap");
+    u_qm.release_reference(handle);
+    wait_updates();
+    check_free_pages("after the updates through a wrap");
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    freed = {freed, packets};
+  endtask
+
+  // A write of 1 to STATUS bit 4 while releases of an unused handle transfer at swept times. The bit is set
+  // by the third edge after the release, so a release more than three edges before the access began must be
+  // cleared by it, and one after it completed must show.
+  task automatic check_guard_status_race();
+    localparam int SET_EDGES = 3;
+    logic [31:0] status;
+    int cleared;
+    int kept;
+    int access_start;
+    int access_end;
+    int base;
+    cleared = 0;
+    kept = 0;
+    u_qm.release_reference(UNUSED_HANDLE);
+    wait_updates();
+    for (int delay = 16; delay < 52; delay++) begin
+      expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS before a clear of bit 4");
+      @(posedge clk);
+      base = cycle;
+      access_start = -1;
+      fork
+        begin
+          while (cycle < base + delay)
+            @(posedge clk);
+          u_qm.release_reference(UNUSED_HANDLE);
+          wait_updates();
+        end
+        begin
+          wait_cycles(30);
+          fork
+            write_register(ADDR_STATUS, 32'h0000_0010);
+            begin
+              @(posedge apb_pclk);
+              access_start = cycle;
+            end
+          join
+          access_end = cycle;
+        end
+      join
+      wait_cycles(20);
+      read_register(ADDR_STATUS, status);
+      if (status[4] !== 1'b1 && u_qm.release_edge() > access_end)
+        board.error(cycle, $sformatf("STATUS bit 4 cleared by a write that completed at cycle %0d before the release at %0d", access_end, u_qm.release_edge()));
+      if (status[4] !== 1'b0 && u_qm.release_edge() + SET_EDGES < access_start)
+        board.error(cycle, $sformatf("STATUS bit 4 still set after a write that began at cycle %0d, release at %0d", access_start, u_qm.release_edge()));
+      if (status[4] === 1'b1) begin
+        kept++;
+      end
+      else begin
+        cleared++;
+        u_qm.release_reference(UNUSED_HANDLE);
+        wait_updates();
+      end
+    end
+    $display("STATUS bit 4 race: cleared %0d times, kept %0d times", cleared, kept);
+    if (cleared == 0 || kept == 0)
+      board.error(cycle, "the sweep of releases of a count of 0 did not cross the clear of STATUS bit 4");
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS after the bit 4 race");
+  endtask
+
+  // With every page in a packet, sixteen releases of each freed handle that no packet holds now. Its page
+  // list names pages that other packets hold, so a count that wrapped would free them at the sixteenth
+  // release, FREE_PAGES would rise and a waiting write port would be granted a page in use.
+  task automatic check_guard_full_buffer(ref pktbuf_packet freed[$]);
+    logic [31:0] free_pages;
+    int zero[$];
+    int published;
+    int quiet;
+    int last_count;
+    int dropped;
+    normal_settings();
+    auto_read = 1'b0;
+    release_policy = RELEASE_NONE;
+    size_mode = SIZES_FIXED;
+    fixed_length = 2 * PAGE_LINES * LINE_BYTES;
+
+    // fill
+    feeding[0] = 1'b1;
+    feeding[1] = 1'b1;
+    quiet = 0;
+    last_count = 0;
+    while (quiet < 150) begin
+      @(posedge clk);
+      if (board.live.num() != last_count) begin
+        last_count = board.live.num();
+        quiet = 0;
+      end
+      else begin
+        quiet++;
+      end
+    end
+    feeding[0] = 1'b0;
+    feeding[1] = 1'b0;
+    if (!wr0_tvalid || !wr1_tvalid)
+      board.error(cycle, "a write port is not waiting while the buffer is full");
+    read_register(ADDR_FREE_PAGES, free_pages);
+    if (free_pages !== 32'd0)
+      board.error(cycle, $sformatf("FREE_PAGES reads %0d with the buffer full", free_pages));
+
+    // freed handles that no packet holds
+    foreach (freed[index])
+      if (!board.live.exists(freed[index].handle) && !(freed[index].handle inside {zero}))
+        zero.push_back(freed[index].handle);
+    $display("buffer full: %0d packets in %0d pages, releases of the zero counts of handles %s", board.live.num(), board.live_pages,
+             number_list(zero));
+    if (zero.size() < 2)
+      board.error(cycle, $sformatf("only %0d freed handles are not in use with the buffer full", zero.size()));
+
+    published = board.published_count[0] + board.published_count[1];
+    dropped = board.dropped_releases;
+    u_qm.script_clear();
+    foreach (zero[index])
+      for (int count = 0; count <= MAX_REFERENCES; count++)
+        u_qm.script_release(zero[index]);
+    wait_updates();
+    check_script("releases of zero counts with the buffer full");
+    wait_cycles(200);
+    read_register(ADDR_FREE_PAGES, free_pages);
+    if (free_pages !== 32'd0)
+      board.error(cycle, $sformatf("FREE_PAGES reads %0d after releases of zero counts with the buffer full", free_pages));
+    if (board.published_count[0] + board.published_count[1] != published)
+      board.error(cycle, $sformatf("%0d packets were published after releases of zero counts with the buffer full",
+                                   board.published_count[0] + board.published_count[1] - published));
+    if (board.dropped_releases != dropped + zero.size() * (MAX_REFERENCES + 1))
+      board.error(cycle, "model did not drop every release of a zero count");
+    expect_register(ADDR_STATUS, STATUS_GUARD, "STATUS after releases of zero counts with the buffer full");
+
+    // read back and free
+    read_port_policy = PORT_RANDOM;
+    release_policy = RELEASE_AFTER_READ;
+    auto_read = 1'b1;
+    quiesce(12000);
+    check_free_pages("after the full buffer was read back");
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    expect_register(ADDR_STATUS, STATUS_READY, "STATUS at the end of the release guard run");
+  endtask
+
 
   // MAIN
   // The design's own assertions hold only once a reset has acted, so they are off from time 0
@@ -4349,6 +4731,7 @@
       "exhaustion": run_exhaustion();
       "contention": run_contention();
       "write_age": run_write_age();
+      "release_guard": run_release_guard();
       default: run_extra(test_name);
     endcase
     run_follow_on();
--- a/tb/pktbuf_tb_pkg.sv
+++ b/tb/pktbuf_tb_pkg.sv
@@ -587,6 +587,8 @@
     int references[int];
     int live_pages;
     int freed_handles;
+    bit zero_releases;         // the run releases counts of 0 on purpose
+    int dropped_releases;
 
     // read side
     pktbuf_read reads[2][$];
@@ -625,6 +627,8 @@
       in_reset = 1'b1;
       live_pages = 0;
       freed_handles = 0;
+      zero_releases = 1'b0;
+      dropped_releases = 0;
       check_request_latency = 1'b0;
       inject = ECC_NONE;
       sram_faults = 1'b0;
@@ -752,13 +756,19 @@
       references[handle] = (references[handle] + 1) % (MAX_REFERENCES + 1);
     endfunction
 
+    // A release on a count of 0, whether a raise wrapped it on a live packet or the handle holds no packet,
+    // is dropped.
     function void release_reference(int handle, int cycle);
       if (in_reset)
         return;
-      if (!live.exists(handle)) begin
+      if (!live.exists(handle) && !zero_releases) begin
         error(cycle, $sformatf("testbench released handle %0d that holds no reference", handle));
         return;
       end
+      if (reference_count(handle) == 0) begin
+        dropped_releases++;
+        return;
+      end
       references[handle]--;
       if (references[handle] == 0) begin
         for (int port = 0; port < 2; port++)
@@ -772,8 +782,8 @@
       end
     endfunction
 
-    // A release held across a core reset names a handle that no packet has been published under since the
-    // reset, so it takes no effect. It must transfer before the handle is published again.
+    // A release held across a core reset finds the count of 0 that the reset left, so it is dropped and
+    // frees nothing. It must transfer before the handle is published again.
     function void stale_release(int handle, int cycle);
       if (in_reset) begin
         error(cycle, $sformatf("stale release of handle %0d transferred while the core was in reset", handle));
@@ -781,6 +791,7 @@
       end
       if (live.exists(handle))
         error(cycle, $sformatf("stale release of handle %0d transferred after the handle was published again", handle));
+      dropped_releases++;
     endfunction
 
     function int reference_count(int handle);
--- a/tb/pktbuf_tb_queue_manager.sv
+++ b/tb/pktbuf_tb_queue_manager.sv
@@ -23,6 +23,7 @@
   localparam int RELEASE = 3;
 
   int queue[4][$];
+  int last_transfer[4];          // edge of each link's latest transfer
   int gap_percent;
   bit dropped;
   bit stale;                     // the release on the link was offered before a core reset
@@ -47,8 +48,56 @@
     stale_raise = 1'b0;
     stale_edges = '{-1, -1};
     random = new(64'd0);
+    for (int link = 0; link < 4; link++)
+      last_transfer[link] = -1;
   end
 
+  // SCRIPT
+  // Raises and releases one step at a time, each step offered in the cycle after the transfers of the one
+  // before, so that updates follow on consecutive edges whenever the readies allow. A step is one update, or
+  // a raise and a release of one handle offered together.
+  localparam int BOTH = 4;
+
+  int script_link[$];
+  int script_handle[$];
+  int script_cycles[$];          // transfer edge of each update of the script
+  bit script_offered[4];         // links whose scripted update waits for its transfer
+
+  initial script_offered = '{1'b0, 1'b0, 1'b0, 1'b0};
+
+  function void script_update(int link, int handle);
+    script_link.push_back(link);
+    script_handle.push_back(handle);
+  endfunction
+
+  function void script_together(int handle);
+    script_update(BOTH, handle);
+  endfunction
+
+  function bit script_busy();
+    return script_offered[RAISE] || script_offered[RELEASE];
+  endfunction
+
+  function void script_raise(int handle);
+    script_update(RAISE, handle);
+  endfunction
+
+  function void script_release(int handle);
+    script_update(RELEASE, handle);
+  endfunction
+
+  function int raise_edge();
+    return last_transfer[RAISE];
+  endfunction
+
+  function int release_edge();
+    return last_transfer[RELEASE];
+  endfunction
+
+  function void script_clear();
+    script_cycles.delete();
+  endfunction
+
   function void seed(int value);
     random = new(64'(value) * 64'd1000 + 64'd31);
   endfunction
@@ -77,6 +126,8 @@
     for (int link = 0; link < 4; link++)
       if (queue[link].size() > 0)
         return 1'b0;
+    if (script_link.size() > 0 || script_busy())
+      return 1'b0;
     return !req0_valid && !req1_valid && !raise_valid && !release_valid && !stale && !stale_raise;
   endfunction
 
@@ -90,6 +141,9 @@
     together.delete();
     for (int link = 0; link < 4; link++)
       queue[link].delete();
+    script_link.delete();
+    script_handle.delete();
+    script_offered = '{1'b0, 1'b0, 1'b0, 1'b0};
     dropped = 1'b1;
   endfunction
 
@@ -150,6 +204,26 @@
       stale_raise = 1'b0;
     if (valid[RELEASE] && ready[RELEASE])
       stale = 1'b0;
+    for (int link = 0; link < 4; link++)
+      if (valid[link] && ready[link])
+        last_transfer[link] = cycle;
+
+    // next scripted step, once the one before has transferred
+    for (int link = RAISE; link <= RELEASE; link++)
+      if (script_offered[link] && valid[link] && ready[link]) begin
+        script_cycles.push_back(cycle);
+        script_offered[link] = 1'b0;
+      end
+    if (!script_busy() && script_link.size() > 0 && queue[RAISE].size() == 0 && queue[RELEASE].size() == 0
+        && (!valid[RAISE] || ready[RAISE]) && (!valid[RELEASE] || ready[RELEASE])) begin
+      for (int link = RAISE; link <= RELEASE; link++)
+        if (script_link[0] == link || script_link[0] == BOTH) begin
+          queue[link].push_back(script_handle[0]);
+          script_offered[link] = 1'b1;
+        end
+      void'(script_link.pop_front());
+      void'(script_handle.pop_front());
+    end
 
     // next payloads
     for (int link = 0; link < 4; link++)
