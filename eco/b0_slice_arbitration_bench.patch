--- a/tb/pktbuf_tb.sv
+++ b/tb/pktbuf_tb.sv
@@ -1836,7 +1836,7 @@
       end
     wait_reads_done(6000);
 
-    // latency under contention
+    // latency under contention, where an aged write can hold a read one cycle more
     release_policy = RELEASE_NONE;
     u_egress0.clear_probe();
     starve_engine(0, 0, held);
@@ -1845,7 +1845,7 @@
     for (int index = 0; index < 12; index++)
       u_qm.request(0, single[(index * 4) % 24].handle);
     wait_cycles(REQUEST_TO_FIRST_LINE + 10);
-    egress_probe(0, 1'b1, CONTENTION_DELAY);
+    egress_probe(0, 1'b1, AGED_CONTENTION_DELAY);
     egress_hold(0, 1'b0);
     wait_reads_done(4000);
     egress_probe(0, 1'b0, 0);
@@ -4067,6 +4067,240 @@
   endtask
 
 
+  // WRITE AGE
+  // Both read ports read a 3-line packet X on a page of residue 2 and then a packet Y on a page of residue 0, so
+  // that line 2 of X and line 0 of Y reach bank 0 of slice 0 on consecutive edges. The credits of one read port
+  // start 0 to 3 edges after those of the other, which gives the bank up to four reads in a row. One-line
+  // writes on pages of residue 0 reach that bank around them. A model of the bank arbitration with the bank
+  // ages gives the publication edge of every write and the latency of every line read. The run starts right
+  // after reset, where the turns and ages are known and pages come in allocation order.
+  localparam int AGE_ROUNDS = 40;
+  localparam int NO_WRITE = 99;
+
+  typedef struct {
+    int follow;                 // edges from the first read port's credits to the other's, -1 if it stays idle
+    int write_delay[2];         // edges from line 2 of X on the first port to the write's arrival
+    string name;
+  } age_case_t;
+
+  function automatic age_case_t age_case(int follow, int first_write, int second_write, string name);
+    age_case_t entry;
+    entry.follow = follow;
+    entry.write_delay[0] = first_write;
+    entry.write_delay[1] = second_write;
+    entry.name = name;
+    return entry;
+  endfunction
+
+  task automatic run_write_age();
+    pktbuf_bank_model model;
+    pktbuf_random random;
+    pktbuf_packet reads[2];
+    pktbuf_packet held[$];
+    pktbuf_packet writes[$];
+    pktbuf_packet packet;
+    bank_access_t access[$];
+    bank_access_t entry;
+    age_case_t cases[$];
+    age_case_t chosen;
+    int next_page[2];
+    int expected_page[$];
+    int send_step[$];
+    int first_access[$];
+    int read_access[2];
+    int burst[2];
+    int credits;
+    int lead;
+    int write_port[2];
+    int fillers;
+    int page;
+    int expected;
+    int delay;
+    int departure;
+    int latency;
+    int most_late;
+    int start;
+    int measured[$];
+    int predicted[$];
+    watchdog_cycles = 20000;
+    normal_settings();
+    release_policy = RELEASE_NONE;
+    auto_read = 1'b0;
+    model = new();
+    random = new(64'(seed) * 64'd7 + 64'd6);
+    most_late = 0;
+
+    // the ages a write can reach against up to four reads in a row
+    cases.push_back(age_case(2, 0, NO_WRITE, "three losses, then a new read"));
+    cases.push_back(age_case(2, 1, NO_WRITE, "two losses, then a new read"));
+    cases.push_back(age_case(0, 0, NO_WRITE, "three losses, then a waiting read"));
+    cases.push_back(age_case(1, 0, NO_WRITE, "three losses, a tie, then a waiting read"));
+    cases.push_back(age_case(2, 0, 0, "both ports three losses, then a new read"));
+    cases.push_back(age_case(2, -1, -1, "a tie written before three losses"));
+    cases.push_back(age_case(2, 0, 1, "an older and a younger write"));
+    cases.push_back(age_case(3, 0, NO_WRITE, "two losses, a free bank"));
+    cases.push_back(age_case(-1, 0, NO_WRITE, "one read port"));
+
+    // X and Y on write port 1, one page each from the top
+    write_on_residue(1, 3 * LINE_BYTES, 2, reads[0], held);
+    write_on_residue(1, PAGE_LINES * LINE_BYTES, 0, reads[1], held);
+    starve_engine(0, 0, held);
+    starve_engine(1, 0, held);
+    credits = reads[0].lines + reads[1].lines;
+    next_page[0] = 0;
+    next_page[1] = PAGES - 1;
+    held = {held, reads[0], reads[1]};
+    foreach (held[index])
+      if (held[index].source_port == 0 && held[index].handle + held[index].pages() > next_page[0])
+        next_page[0] = held[index].handle + held[index].pages();
+      else if (held[index].source_port == 1 && held[index].handle - held[index].pages() < next_page[1])
+        next_page[1] = held[index].handle - held[index].pages();
+
+    for (int round = 0; round < AGE_ROUNDS; round++) begin
+      chosen = cases[round % cases.size()];
+      lead = random.range(0, 1);
+      write_port[0] = random.range(0, 1);
+      write_port[1] = 1 - write_port[0];
+
+      // requests, rows fetched
+      for (int port = 0; port < 2; port++)
+        if (port == lead || chosen.follow >= 0) begin
+          u_qm.request(port, reads[0].handle);
+          u_qm.request(port, reads[1].handle);
+        end
+      wait_cycles(REQUEST_TO_FIRST_LINE + 20);
+
+      // Writes on pages of residue 0 after one-line fillers, sent so that the write reaches slice 0 the given
+      // number of edges after line 2 of X. A write sent at step s is accepted at step s + 1 and reaches a west
+      // slice 9 edges later, and line 2 of X reaches it 12 edges after the first credit.
+      writes.delete();
+      send_step.delete();
+      expected_page.delete();
+      for (int index = 0; index < 2; index++) begin
+        if (chosen.write_delay[index] == NO_WRITE)
+          continue;
+        fillers = write_port[index] == 0 ? (SLICES - next_page[0] % SLICES) % SLICES : next_page[1] % SLICES;
+        for (int count = fillers; count >= 0; count--) begin
+          writes.push_back(new_packet(write_port[index], LINE_BYTES));
+          send_step.push_back(chosen.write_delay[index] + 2 - 6 * count - (count > 0 ? 3 * write_port[index] : 0));
+          expected_page.push_back(next_page[write_port[index]]);
+          next_page[write_port[index]] += write_port[index] == 0 ? 1 : -1;
+        end
+      end
+
+      burst = '{-1, -1};
+      for (int step = -24; step < 12; step++) begin
+        if (step == 0) begin
+          burst[lead] = cycle;
+          start_burst(lead == 0, lead == 1, credits);
+        end
+        if (chosen.follow >= 0 && step == chosen.follow) begin
+          burst[1 - lead] = cycle;
+          start_burst(lead == 1, lead == 0, credits);
+        end
+        foreach (writes[index])
+          if (send_step[index] == step)
+            send(writes[index].source_port, writes[index]);
+        @(posedge clk);
+      end
+      start = cycle;
+      while ((board.awaiting_total() > 0 || board.open_reads() > 0) && cycle - start < 400)
+        @(posedge clk);
+
+      // the model's cycles of every access
+      access.delete();
+      read_access = '{-1, -1};
+      for (int port = 0; port < 2; port++)
+        if (burst[port] >= 0) begin
+          read_access[port] = access.size();
+          for (int position = 0; position < credits; position++) begin
+            packet = position < reads[0].lines ? reads[0] : reads[1];
+            page = packet.handle;
+            entry.write = 1'b0;
+            entry.port = port;
+            entry.slice = line_slice(page, position < reads[0].lines ? position : position - reads[0].lines);
+            entry.bank = line_bank(page, position < reads[0].lines ? position : position - reads[0].lines);
+            entry.arrival = burst[port] + CREDIT_TO_MEETING + position;
+            access.push_back(entry);
+          end
+        end
+      first_access.delete();
+      foreach (writes[index]) begin
+        if (writes[index].handle != expected_page[index])
+          board.error(cycle, $sformatf("write age: wr%0d packet got handle %0d, expected page %0d in allocation order",
+                                       writes[index].source_port, writes[index].handle, expected_page[index]));
+        first_access.push_back(access.size());
+        entry.write = 1'b1;
+        entry.port = writes[index].source_port;
+        entry.slice = line_slice(writes[index].handle, 0);
+        entry.bank = line_bank(writes[index].handle, 0);
+        entry.arrival = writes[index].first_cycle + (entry.slice % 2 == 1 ? WRITE_TO_PUBLISH_EAST : WRITE_TO_PUBLISH_WEST);
+        access.push_back(entry);
+      end
+      model.run(access);
+
+      // publication of every write
+      foreach (writes[index]) begin
+        expected = access[first_access[index]].grant;
+        if (writes[index].publish_cycle != expected)
+          board.error(cycle, $sformatf("write age: round %0d (%s), handle %0d of wr%0d (slice %0d, bank %0d) reached it at cycle %0d and was published at cycle %0d, expected %0d",
+                                       round, chosen.name, writes[index].handle, writes[index].source_port, access[first_access[index]].slice,
+                                       access[first_access[index]].bank, access[first_access[index]].arrival, writes[index].publish_cycle, expected));
+        foreach (board.published[position])
+          if (board.published[position] == writes[index]) begin
+            board.published.delete(position);
+            break;
+          end
+        held.push_back(writes[index]);
+      end
+
+      // latency of every line read, in order on each port
+      for (int port = 0; port < 2; port++) begin
+        if (read_access[port] < 0)
+          continue;
+        measured = port == 0 ? u_egress0.burst_latencies : u_egress1.burst_latencies;
+        predicted.delete();
+        departure = -1;
+        for (int position = 0; position < credits; position++) begin
+          delay = access[read_access[port] + position].grant - access[read_access[port] + position].arrival;
+          if (departure < position + CREDIT_TO_DATA + delay)
+            departure = position + CREDIT_TO_DATA + delay;
+          predicted.push_back(departure - position);
+          departure++;
+        end
+        if (!same_numbers(measured, predicted))
+          board.error(cycle, $sformatf("write age: round %0d (%s), rd%0d latencies %s, expected %s", round, chosen.name, port,
+                                       number_list(measured), number_list(predicted)));
+        foreach (measured[position]) begin
+          latency = measured[position];
+          if (latency > CREDIT_TO_DATA + AGED_CONTENTION_DELAY)
+            board.error(cycle, $sformatf("write age: round %0d, rd%0d line %0d took %0d cycles from its credit, limit %0d", round, port,
+                                         position, latency, CREDIT_TO_DATA + AGED_CONTENTION_DELAY));
+          if (latency - CREDIT_TO_DATA > most_late)
+            most_late = latency - CREDIT_TO_DATA;
+        end
+      end
+      wait_cycles(16);
+    end
+
+    // the cases the model must have seen
+    $display("write age: aged banks taken by a write %0d, by a waiting read %0d, reads held by an aged write %0d, banks of age 2 lost to a new read %0d, most cycles a line was late %0d",
+             model.aged_wins, model.aged_waits, model.held_reads, model.young_losses, most_late);
+    if (model.aged_wins < 8 || model.aged_waits < 4 || model.held_reads < 8 || model.young_losses < 4)
+      board.error(cycle, "write age: too few cases of the age rule");
+
+    // contents intact
+    egress_hold(0, 1'b0);
+    egress_hold(1, 1'b0);
+    foreach (held[index])
+      u_qm.request(index % 2, held[index].handle);
+    wait_reads_done(4000);
+    release_all(held);
+    quiesce(3000);
+    check_free_pages("after the write age run");
+  endtask
+
+
   // MAIN
   // The design's own assertions hold only once a reset has acted, so they are off from time 0
   // until the first reset has been applied and released.
@@ -4096,7 +4330,7 @@
     #(period_ns * 0.3ns);
     rst_n = 1'b1;
     $asserton;
-    if (test_name == "contention") begin
+    if (test_name == "contention" || test_name == "write_age") begin
       egress_hold(0, 1'b1);
       egress_hold(1, 1'b1);
     end
@@ -4114,6 +4348,7 @@
       "apb_reset": run_apb_reset();
       "exhaustion": run_exhaustion();
       "contention": run_contention();
+      "write_age": run_write_age();
       default: run_extra(test_name);
     endcase
     run_follow_on();
--- a/tb/pktbuf_tb_pkg.sv
+++ b/tb/pktbuf_tb_pkg.sv
@@ -29,7 +29,9 @@
   localparam int CREDIT_TO_DATA = 12;
   localparam int FULL_RATE_CREDITS = CREDIT_TO_DATA + 2;  // credits in circulation for a line every cycle
   localparam int MAX_OUTSTANDING = 63;
-  localparam int CONTENTION_DELAY = 2;        // the most a read can lose to bank contention in A0
+  localparam int CONTENTION_DELAY = 2;        // the most a read can lose to other reads
+  localparam int AGED_CONTENTION_DELAY = 3;   // the most a read can lose to reads and an aged write
+  localparam int AGED = 3;                    // bank age at which a write goes before new reads
   localparam int REQUEST_TO_FIRST_LINE = 32;
   localparam int SHORT_PACKET_LINES = 4;      // a packet this short may start late after another
   localparam int SHORT_PACKET_DELAY = 4;
@@ -346,10 +348,15 @@
   // ONE CYCLE OF EVERY BANK
   // Reads and writes of both ports at their slices, in the cycles in which they first compete. Each read
   // port and each write port has its own queue per slice, and only its oldest access competes. A read takes
-  // its bank over any write. Of two reads for one bank the one that has waited longer wins (counted up to 3
-  // cycles), and a tie goes to the read turn of the slice, which then passes. Of two writes for one bank the
-  // one that reached the slice first wins, and a tie goes to the write turn, which passes only when that
-  // bank was free of reads. Both turns start at port 0 after reset.
+  // its bank over any write, except as below. Of two reads for one bank the one that has waited longer wins
+  // (counted up to 3 cycles), and a tie goes to the read turn of the slice, which then passes. Of two writes
+  // for one bank the one that reached the slice first wins, and a tie goes to the write turn, which passes
+  // only when that bank was free of reads. Both turns start at port 0 after reset.
+  //
+  // Each bank has an age, the cycles in which a read took it while a write head asked for it, held at 3. A
+  // write on the bank, or a cycle in which no write head asks for it, sets the age to 0. When a write head
+  // asks for a bank of age 3 and every read for that bank arrived in this cycle, a write takes the bank, the
+  // reads wait and the read turn stays. A read that is already waiting still goes first.
   typedef struct {
     bit write;
     int port;
@@ -366,6 +373,10 @@
     int older_over_turn;          // write pairs that age decided against the turn
     int blocked_writes;           // cycles that writes lost to reads
     int deepest_write;            // most lines of one port queued in one slice
+    int aged_wins;                // aged banks that a write took from new reads
+    int aged_waits;               // aged banks that a waiting read took from a write
+    int held_reads;               // reads that waited a cycle for an aged write
+    int young_losses;             // banks of age 2 that a new read took from a write
 
     function new();
       foreach (read_turn[slice]) begin
@@ -376,6 +387,10 @@
       older_over_turn = 0;
       blocked_writes = 0;
       deepest_write = 0;
+      aged_wins = 0;
+      aged_waits = 0;
+      held_reads = 0;
+      young_losses = 0;
     endfunction
 
     function void run(ref bank_access_t access[$]);
@@ -388,11 +403,19 @@
       int left;
       int start;
       bit read_taken[4];
+      bit written[4];
+      bit asked[4];
+      bit aged_write[4];
+      bit new_only;
+      bit any_read;
+      int age_of[SLICES][4];
       bit present[2];
       bit behind[2];
       bit granted[2];
       if (access.size() == 0)
         return;
+      foreach (age_of[slice, bank])
+        age_of[slice][bank] = 0;
       start = access[0].arrival;
       foreach (access[index]) begin
         access[index].grant = -1;
@@ -411,8 +434,15 @@
           end
 
         for (int slice = 0; slice < SLICES; slice++) begin
-          foreach (read_taken[bank])
+          foreach (read_taken[bank]) begin
             read_taken[bank] = 1'b0;
+            written[bank] = 1'b0;
+            asked[bank] = 1'b0;
+            aged_write[bank] = 1'b0;
+          end
+          for (int port = 0; port < 2; port++)
+            if (write_queue[slice][port].size() > 0)
+              asked[access[write_queue[slice][port][0]].bank] = 1'b1;
 
           // reads
           for (int port = 0; port < 2; port++) begin
@@ -421,7 +451,36 @@
             age[port] = present[port] ? (now - access[head[port]].arrival > 3 ? 3 : now - access[head[port]].arrival) : 0;
             granted[port] = present[port];
           end
-          if (present[0] && present[1] && access[head[0]].bank == access[head[1]].bank) begin
+
+          // an aged bank goes to a write unless a waiting read asks for it
+          foreach (asked[bank]) begin
+            new_only = 1'b1;
+            any_read = 1'b0;
+            for (int port = 0; port < 2; port++)
+              if (present[port] && access[head[port]].bank == bank) begin
+                any_read = 1'b1;
+                if (age[port] > 0)
+                  new_only = 1'b0;
+              end
+            if (asked[bank] && any_read && age_of[slice][bank] == AGED - 1 && new_only)
+              young_losses++;
+            if (asked[bank] && any_read && age_of[slice][bank] == AGED) begin
+              if (new_only) begin
+                aged_write[bank] = 1'b1;
+                aged_wins++;
+                for (int port = 0; port < 2; port++)
+                  if (present[port] && access[head[port]].bank == bank) begin
+                    granted[port] = 1'b0;
+                    held_reads++;
+                  end
+              end
+              else begin
+                aged_waits++;
+              end
+            end
+          end
+
+          if (present[0] && present[1] && access[head[0]].bank == access[head[1]].bank && !aged_write[access[head[0]].bank]) begin
             if (age[0] != age[1]) begin
               winner = age[0] > age[1] ? 0 : 1;
             end
@@ -474,9 +533,17 @@
           for (int port = 0; port < 2; port++)
             if (granted[port]) begin
               access[head[port]].grant = now;
+              written[access[head[port]].bank] = 1'b1;
               void'(write_queue[slice][port].pop_front());
               left--;
             end
+
+          // ages at the next edge
+          for (int bank = 0; bank < 4; bank++)
+            if (written[bank] || !asked[bank])
+              age_of[slice][bank] = 0;
+            else if (read_taken[bank] && age_of[slice][bank] < AGED)
+              age_of[slice][bank]++;
         end
       end
     endfunction
