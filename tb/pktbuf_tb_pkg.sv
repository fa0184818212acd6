// Types, line contents and the packet-level reference model of the testbench.
package pktbuf_tb_pkg;

  // SIZES
  localparam int LINE_BYTES = 64;
  localparam int PAGE_LINES = 8;
  localparam int SLICES = 4;
  localparam int PAGES = 512;
  localparam int MAX_LINES = 144;
  localparam int MAX_BYTES = 9216;
  localparam int MAX_REFERENCES = 15;
  localparam int PAGES_AHEAD = 6;             // two taken by each write port and one held for it
  localparam int IDLE_FREE_PAGES = PAGES - PAGES_AHEAD;

  // REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CORRECTED = 12'h010;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] ADDR_OVERSIZE = 12'h018;
  localparam logic [11:0] ADDR_FRAMING = 12'h01C;
  localparam logic [11:0] ADDR_FREE_PAGES = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h504B_A004;
  localparam int APB_ACCESS_MAX = 8;          // access-phase cycles
  localparam int APB_IDLE_RETURN = 3;

  // LATENCY
  localparam int CREDIT_TO_DATA = 12;
  localparam int FULL_RATE_CREDITS = CREDIT_TO_DATA + 2;  // credits in circulation for a line every cycle
  localparam int MAX_OUTSTANDING = 63;
  localparam int CONTENTION_DELAY = 2;        // the most a read can lose to bank contention in A0
  localparam int REQUEST_TO_FIRST_LINE = 32;
  localparam int SHORT_PACKET_LINES = 4;      // a packet this short may start late after another
  localparam int SHORT_PACKET_DELAY = 4;
  localparam int RESET_REACTION = 6;          // cycles from the fall of rst_n to quiet ports
  localparam int READY_MIN = 144;             // cycles from the rise of rst_n to the readies
  localparam int READY_MAX = 200;

  typedef enum int {
    PACKET_GOOD,
    PACKET_OVERSIZE,
    PACKET_FRAMING,
    PACKET_ORPHAN
  } packet_kind_t;

  typedef enum int {
    ECC_NONE,
    ECC_SINGLE,
    ECC_DOUBLE,
    ECC_UNSURE
  } ecc_kind_t;

  // RANDOM NUMBERS
  // Every driver owns a generator seeded from the run's seed, so a run repeats in any simulator
  // whatever order the simulator picks for processes woken by one edge.
  class pktbuf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h6A09_E667_F3BC_C909;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // LINE CONTENTS
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Lane 1 carries the line number and packet number in clear, because lane 0 is undefined on a
  // line with an uncorrectable error.
  function automatic logic [511:0] line_data(int id, int line);
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = mix(32'(id) * 32'h9E37_79B1 + 32'(line) * 32'h85EB_CA77 + 32'(word));
    data[79:64] = 16'(line);
    data[95:80] = 16'(id);
    return data;
  endfunction

  function automatic logic [63:0] tail_keep(int length);
    int bytes;
    bytes = length - LINE_BYTES * ((length - 1) / LINE_BYTES);
    if (bytes == LINE_BYTES)
      return '1;
    return (64'd1 << bytes) - 64'd1;
  endfunction

  function automatic logic [511:0] keep_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int index = 0; index < 64; index++)
      mask[8*index +: 8] = {8{keep[index]}};
    return mask;
  endfunction

  function automatic string number_list(int values[$]);
    string text;
    text = "";
    foreach (values[index])
      text = {text, index == 0 ? "" : " ", $sformatf("%0d", values[index])};
    return text;
  endfunction

  function automatic bit same_numbers(int first[$], int second[$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[index])
      if (first[index] != second[index])
        return 1'b0;
    return 1'b1;
  endfunction

  // PACKET
  class pktbuf_packet;
    int id;
    int source_port;
    int length;
    int lines;                 // lines of the whole packet, from its length
    int send_lines;            // lines put on the write port
    bit first_flag;            // line 0 carries tuser
    packet_kind_t kind;
    ecc_kind_t ecc[];
    int first_cycle;
    int last_cycle;            // edge that took the last line
    int publish_cycle;         // edge of the qm_hnd transfer
    int handle;
    bit release_unread;        // background traffic, freed as soon as it is published
    int pause_line;            // the write port idles before this line, send_lines for after the last
    int pause_cycles;

    function new(int id, int source_port, int length);
      this.id = id;
      this.source_port = source_port;
      this.length = length;
      lines = (length + LINE_BYTES - 1) / LINE_BYTES;
      send_lines = lines;
      first_flag = 1'b1;
      kind = lines > MAX_LINES ? PACKET_OVERSIZE : PACKET_GOOD;
      ecc = new[lines];
      foreach (ecc[line])
        ecc[line] = ECC_NONE;
      first_cycle = -1;
      last_cycle = -1;
      publish_cycle = -1;
      handle = -1;
      release_unread = 1'b0;
      pause_line = -1;
      pause_cycles = 0;
    endfunction

    function int pages();
      return (lines + PAGE_LINES - 1) / PAGE_LINES;
    endfunction

    function logic [63:0] keep(int line);
      if (line == lines - 1)
        return tail_keep(length);
      return '1;
    endfunction

    function bit last(int line);
      return line == lines - 1;
    endfunction

    function bit user(int line);
      return line == 0 && first_flag;
    endfunction
  endclass

  // Slice and bank of line k of page p, at four banks.
  function automatic int line_slice(int page, int line);
    return (page + line) % SLICES;
  endfunction

  function automatic int line_bank(int page, int line);
    return 2 * (page % 2) + (line % PAGE_LINES) / 4;
  endfunction

  // BANK ARBITRATION
  // Reads of both read ports released by credits on consecutive edges, line j of a port reaching its slice
  // j cycles after the first. Each bank serves one read a cycle and the older read first. A tie goes to the
  // port whose turn it is in that slice, and the turn passes to the other port. Both turns start at port 0
  // after reset, but the runs before this check pass them on through ties that the model does not follow,
  // so a slice's turn is taken as unknown until its first tie here has been seen.
  class pktbuf_arbiter_model;
    int turn[SLICES];          // port that wins the next tie, -1 while unknown
    int ties[SLICES];
    int queued_ties[2];        // ties won or lost by a read that had waited behind one of its own port
    int three_held[2];         // cycles with three reads of a port in slice 0, two queued and one arriving

    function new();
      foreach (turn[slice]) begin
        turn[slice] = -1;
        ties[slice] = 0;
      end
      queued_ties = '{0, 0};
      three_held = '{0, 0};
    endfunction

    // Latency of every line from the edge of its credit, for one choice of the turns.
    function void predict(input int slice[2][$], input int bank[2][$], input int turn_in[SLICES],
                          output int latency[2][$], output int turn_out[SLICES], output int tie_count[SLICES],
                          output int queued[2], output int three[2]);
      int waiting[SLICES][2][$];
      bit behind[2][$];
      int delay[2][$];
      int left;
      int head[2];
      bit present[2];
      int age[2];
      int winner;
      int departure;
      turn_out = turn_in;
      queued = '{0, 0};
      three = '{0, 0};
      left = 0;
      foreach (tie_count[index])
        tie_count[index] = 0;
      for (int port = 0; port < 2; port++) begin
        left += slice[port].size();
        foreach (slice[port][line]) begin
          delay[port].push_back(-1);
          behind[port].push_back(1'b0);
        end
      end

      for (int step = 0; step < 64 && left > 0; step++) begin
        // arrivals
        for (int port = 0; port < 2; port++)
          if (step < slice[port].size()) begin
            behind[port][step] = waiting[slice[port][step]][port].size() > 0;
            waiting[slice[port][step]][port].push_back(step);
          end

        // a third read of the port already at the slice pins
        for (int port = 0; port < 2; port++)
          if (step + 1 < slice[port].size() && slice[port][step + 1] == 0 && waiting[0][port].size() >= 2)
            three[port]++;

        // one grant per bank, and per port and slice
        for (int index = 0; index < SLICES; index++) begin
          for (int port = 0; port < 2; port++) begin
            present[port] = waiting[index][port].size() > 0;
            head[port] = present[port] ? waiting[index][port][0] : 0;
            age[port] = present[port] ? (step - head[port] > 3 ? 3 : step - head[port]) : 0;
          end
          winner = -1;
          if (present[0] && present[1] && bank[0][head[0]] == bank[1][head[1]]) begin
            if (age[0] != age[1]) begin
              winner = age[0] > age[1] ? 0 : 1;
            end
            else begin
              winner = turn_out[index] < 0 ? 0 : turn_out[index];
              turn_out[index] = 1 - winner;
              tie_count[index]++;
              for (int port = 0; port < 2; port++)
                if (behind[port][head[port]])
                  queued[port]++;
            end
          end
          for (int port = 0; port < 2; port++)
            if (present[port] && (winner < 0 || winner == port)) begin
              delay[port][head[port]] = step - head[port];
              void'(waiting[index][port].pop_front());
              left--;
            end
        end
      end

      // lines leave each port in order, one a cycle
      for (int port = 0; port < 2; port++) begin
        latency[port].delete();
        departure = -1;
        foreach (delay[port][line]) begin
          if (departure < line + CREDIT_TO_DATA + delay[port][line])
            departure = line + CREDIT_TO_DATA + delay[port][line];
          latency[port].push_back(departure - line);
          departure++;
        end
      end
    endfunction

    // Accept the measured latencies when some choice of the unknown turns explains them, and learn the turns
    // that a tie settled.
    function bit match(input int slice[2][$], input int bank[2][$], input int measured[2][$], output string expected);
      int unknown[$];
      int trial[SLICES];
      int latency[2][$];
      int turn_out[SLICES];
      int tie_count[SLICES];
      int queued[2];
      int three[2];
      expected = "";
      foreach (turn[index])
        if (turn[index] < 0)
          unknown.push_back(index);
      for (int choice = 0; choice < (1 << unknown.size()); choice++) begin
        trial = turn;
        foreach (unknown[index])
          trial[unknown[index]] = (choice >> index) & 1;
        predict(slice, bank, trial, latency, turn_out, tie_count, queued, three);
        if (choice == 0)
          expected = $sformatf("rd0 %s, rd1 %s", number_list(latency[0]), number_list(latency[1]));
        if (same_numbers(latency[0], measured[0]) && same_numbers(latency[1], measured[1])) begin
          foreach (turn[index])
            if (turn[index] >= 0 || tie_count[index] > 0)
              turn[index] = turn_out[index];
          foreach (ties[index])
            ties[index] += tie_count[index];
          queued_ties[0] += queued[0];
          queued_ties[1] += queued[1];
          three_held[0] += three[0];
          three_held[1] += three[1];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // ONE CYCLE OF EVERY BANK
  // Reads and writes of both ports at their slices, in the cycles in which they first compete. Each read
  // port and each write port has its own queue per slice, and only its oldest access competes. A read takes
  // its bank over any write. Of two reads for one bank the one that has waited longer wins (counted up to 3
  // cycles), and a tie goes to the read turn of the slice, which then passes. Of two writes for one bank the
  // one that reached the slice first wins, and a tie goes to the write turn, which passes only when that
  // bank was free of reads. Both turns start at port 0 after reset.
  typedef struct {
    bit write;
    int port;
    int slice;
    int bank;
    int arrival;
    int grant;
  } bank_access_t;

  class pktbuf_bank_model;
    int read_turn[SLICES];
    int write_turn[SLICES];
    int write_ties[2];            // write ties won by each port
    int older_over_turn;          // write pairs that age decided against the turn
    int blocked_writes;           // cycles that writes lost to reads
    int deepest_write;            // most lines of one port queued in one slice

    function new();
      foreach (read_turn[slice]) begin
        read_turn[slice] = 0;
        write_turn[slice] = 0;
      end
      write_ties = '{0, 0};
      older_over_turn = 0;
      blocked_writes = 0;
      deepest_write = 0;
    endfunction

    function void run(ref bank_access_t access[$]);
      int read_queue[SLICES][2][$];
      int write_queue[SLICES][2][$];
      int head[2];
      int age[2];
      int winner;
      int first;
      int left;
      int start;
      bit read_taken[4];
      bit present[2];
      bit behind[2];
      bit granted[2];
      if (access.size() == 0)
        return;
      start = access[0].arrival;
      foreach (access[index]) begin
        access[index].grant = -1;
        if (access[index].arrival < start)
          start = access[index].arrival;
      end
      left = access.size();

      for (int now = start; left > 0 && now < start + 200; now++) begin
        foreach (access[index])
          if (access[index].arrival == now) begin
            if (access[index].write)
              write_queue[access[index].slice][access[index].port].push_back(index);
            else
              read_queue[access[index].slice][access[index].port].push_back(index);
          end

        for (int slice = 0; slice < SLICES; slice++) begin
          foreach (read_taken[bank])
            read_taken[bank] = 1'b0;

          // reads
          for (int port = 0; port < 2; port++) begin
            present[port] = read_queue[slice][port].size() > 0;
            head[port] = present[port] ? read_queue[slice][port][0] : 0;
            age[port] = present[port] ? (now - access[head[port]].arrival > 3 ? 3 : now - access[head[port]].arrival) : 0;
            granted[port] = present[port];
          end
          if (present[0] && present[1] && access[head[0]].bank == access[head[1]].bank) begin
            if (age[0] != age[1]) begin
              winner = age[0] > age[1] ? 0 : 1;
            end
            else begin
              winner = read_turn[slice];
              read_turn[slice] = 1 - winner;
            end
            granted[1 - winner] = 1'b0;
          end
          for (int port = 0; port < 2; port++)
            if (granted[port]) begin
              read_taken[access[head[port]].bank] = 1'b1;
              access[head[port]].grant = now;
              void'(read_queue[slice][port].pop_front());
              left--;
            end

          // writes
          for (int port = 0; port < 2; port++) begin
            present[port] = write_queue[slice][port].size() > 0;
            head[port] = present[port] ? write_queue[slice][port][0] : 0;
            if (write_queue[slice][port].size() > deepest_write)
              deepest_write = write_queue[slice][port].size();
          end
          for (int port = 0; port < 2; port++) begin
            behind[port] = 1'b0;
            if (present[port])
              foreach (write_queue[slice][1 - port][position])
                if (access[write_queue[slice][1 - port][position]].arrival < access[head[port]].arrival)
                  behind[port] = 1'b1;
            granted[port] = present[port] && !read_taken[access[head[port]].bank];
            if (present[port] && read_taken[access[head[port]].bank])
              blocked_writes++;
          end
          if (present[0] && present[1] && access[head[0]].bank == access[head[1]].bank) begin
            if (behind[0] || behind[1]) begin
              first = behind[1] ? 0 : 1;
              if (granted[first] && first != write_turn[slice])
                older_over_turn++;
            end
            else begin
              first = write_turn[slice];
              if (!read_taken[access[head[0]].bank]) begin
                write_turn[slice] = 1 - first;
                write_ties[first]++;
              end
            end
            granted[1 - first] = 1'b0;
          end
          for (int port = 0; port < 2; port++)
            if (granted[port]) begin
              access[head[port]].grant = now;
              void'(write_queue[slice][port].pop_front());
              left--;
            end
        end
      end
    endfunction
  endclass

  class pktbuf_read;
    pktbuf_packet packet;
    int handle;
    int request_cycle;
    int position;

    function new(pktbuf_packet packet, int handle, int request_cycle);
      this.packet = packet;
      this.handle = handle;
      this.request_cycle = request_cycle;
      position = 0;
    endfunction
  endclass

  typedef struct {
    pktbuf_packet packet;
    int line;
    int cycle;
  } accepted_line_t;

  // REFERENCE MODEL
  class pktbuf_scoreboard;
    int errors;
    string first_error;
    int error_limit;

    // write side
    pktbuf_packet awaiting[2][$];
    pktbuf_packet published[$];
    int published_count[2];
    int ready_cycle;
    bit in_reset;

    // buffer contents
    pktbuf_packet live[int];
    int references[int];
    int live_pages;
    int freed_handles;

    // read side
    pktbuf_read reads[2][$];
    pktbuf_read requested[$];
    pktbuf_read finished[$];
    int lines_read[2];
    int last_handle[2];        // line most recently checked on each read port
    int last_position[2];
    int packets_read[2];
    bit check_request_latency;
    int race_offsets[$];

    // raise and release of one handle at one edge, on a count of 1
    int pairs_on_one;
    int pairs_after_raise;     // with a raise at the edge before

    // expected registers
    int oversize_drops;
    int framing_drops;
    int corrected_sure;
    int corrected_unsure;
    int uncorrectable_seen;
    int uncorrectable_unsure;

    // injection state
    ecc_kind_t inject;
    bit sram_faults;           // every slice read carries one error per lane
    accepted_line_t recent[$];
    int unsure_window;

    function new();
      errors = 0;
      first_error = "";
      error_limit = 20;
      ready_cycle = 0;
      in_reset = 1'b1;
      live_pages = 0;
      freed_handles = 0;
      check_request_latency = 1'b0;
      inject = ECC_NONE;
      sram_faults = 1'b0;
      unsure_window = 64;
      pairs_on_one = 0;
      pairs_after_raise = 0;
      clear_counts();
      for (int port = 0; port < 2; port++) begin
        published_count[port] = 0;
        lines_read[port] = 0;
        packets_read[port] = 0;
        last_handle[port] = -1;
        last_position[port] = -1;
      end
    endfunction

    function void clear_counts();
      oversize_drops = 0;
      framing_drops = 0;
      corrected_sure = 0;
      corrected_unsure = 0;
      uncorrectable_seen = 0;
      uncorrectable_unsure = 0;
    endfunction

    function void error(int cycle, string text);
      errors++;
      if (first_error == "")
        first_error = $sformatf("cycle %0d: %s", cycle, text);
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // write side
    function void line_accepted(pktbuf_packet packet, int line, int cycle);
      accepted_line_t entry;
      if (line == 0)
        packet.first_cycle = cycle;
      packet.ecc[line] = inject;
      entry.packet = packet;
      entry.line = line;
      entry.cycle = cycle;
      recent.push_back(entry);
      while (recent.size() > 0 && recent[0].cycle < cycle - unsure_window)
        void'(recent.pop_front());
    endfunction

    // Lines accepted shortly before a change of the injection state may still be on their way to a
    // bank, so they and every line up to the end of the change are marked unsure.
    function void injection_change_begins(int cycle);
      foreach (recent[index])
        if (recent[index].cycle >= cycle - unsure_window)
          recent[index].packet.ecc[recent[index].line] = ECC_UNSURE;
      inject = ECC_UNSURE;
    endfunction

    function void injection_change_ends(ecc_kind_t kind);
      inject = kind;
    endfunction

    function void packet_sent(pktbuf_packet packet, int cycle);
      packet.last_cycle = cycle;
      if (in_reset || packet.first_cycle < ready_cycle)
        return;
      case (packet.kind)
        PACKET_GOOD:
          awaiting[packet.source_port].push_back(packet);
        PACKET_OVERSIZE:
          oversize_drops++;
        PACKET_FRAMING:
          framing_drops++;
        default: ;
      endcase
    endfunction

    function void publish(int port, int handle, int length, int cycle);
      pktbuf_packet packet;
      if (in_reset)
        return;
      if (awaiting[port].size() == 0) begin
        error(cycle, $sformatf("qm_hnd%0d published handle %0d, length %0d, with no packet waiting", port, handle, length));
        return;
      end
      packet = awaiting[port].pop_front();
      if (length != packet.length)
        error(cycle, $sformatf("qm_hnd%0d length %0d, expected %0d (packet %0d)", port, length, packet.length, packet.id));
      if (handle >= PAGES)
        error(cycle, $sformatf("qm_hnd%0d handle %0d out of range", port, handle));
      if (live.exists(handle))
        error(cycle, $sformatf("qm_hnd%0d handle %0d published while packet %0d still holds it", port, handle, live[handle].id));
      packet.handle = handle;
      packet.publish_cycle = cycle;
      live[handle] = packet;
      references[handle] = 1;
      live_pages += packet.pages();
      published.push_back(packet);
      published_count[port]++;
    endfunction

    function int awaiting_total();
      return awaiting[0].size() + awaiting[1].size();
    endfunction

    // queue manager
    function void request(int port, int handle, int cycle);
      pktbuf_read read;
      if (in_reset)
        return;
      if (!live.exists(handle)) begin
        error(cycle, $sformatf("testbench requested handle %0d that holds no reference", handle));
        return;
      end
      read = new(live[handle], handle, cycle);
      reads[port].push_back(read);
      requested.push_back(read);
    endfunction

    function void raise(int handle, int cycle);
      if (in_reset)
        return;
      if (!live.exists(handle)) begin
        error(cycle, $sformatf("testbench raised handle %0d that holds no reference", handle));
        return;
      end
      references[handle] = (references[handle] + 1) % (MAX_REFERENCES + 1);
    endfunction

    function void release_reference(int handle, int cycle);
      if (in_reset)
        return;
      if (!live.exists(handle)) begin
        error(cycle, $sformatf("testbench released handle %0d that holds no reference", handle));
        return;
      end
      references[handle]--;
      if (references[handle] == 0) begin
        for (int port = 0; port < 2; port++)
          for (int index = 0; index < reads[port].size(); index++)
            if (reads[port][index].handle == handle && reads[port][index].packet == live[handle] && reads[port][index].position == 0)
              race_offsets.push_back(cycle - reads[port][index].request_cycle);
        live_pages -= live[handle].pages();
        live.delete(handle);
        references.delete(handle);
        freed_handles++;
      end
    endfunction

    // A release held across a core reset names a handle that no packet has been published under since the
    // reset, so it takes no effect. It must transfer before the handle is published again.
    function void stale_release(int handle, int cycle);
      if (in_reset) begin
        error(cycle, $sformatf("stale release of handle %0d transferred while the core was in reset", handle));
        return;
      end
      if (live.exists(handle))
        error(cycle, $sformatf("stale release of handle %0d transferred after the handle was published again", handle));
    endfunction

    function int reference_count(int handle);
      if (!references.exists(handle))
        return 0;
      return references[handle];
    endfunction

    // A raise held across a core reset names a handle that no packet has been published under since the
    // reset, so it takes no effect. It must transfer before the handle is published again.
    function void stale_raise(int handle, int cycle);
      if (in_reset) begin
        error(cycle, $sformatf("stale raise of handle %0d transferred while the core was in reset", handle));
        return;
      end
      if (live.exists(handle))
        error(cycle, $sformatf("stale raise of handle %0d transferred after the handle was published again", handle));
    endfunction

    // The queue manager calls this ahead of the two updates, which it then passes on raise first, as the
    // buffer takes them whatever update came at the edge before. A count of 1 therefore stays live.
    function void raise_meets_release(int handle, int cycle, bit after_raise);
      if (in_reset || reference_count(handle) != 1)
        return;
      pairs_on_one++;
      if (after_raise) begin
        pairs_after_raise++;
        $display("cycle %0d: raise and release of handle %0d on a count of 1, a raise at the edge before", cycle, handle);
      end
      else begin
        $display("cycle %0d: raise and release of handle %0d on a count of 1", cycle, handle);
      end
    endfunction

    // read side
    function void read_line(int port, logic [511:0] data, logic [63:0] keep, logic last, logic user, int cycle);
      pktbuf_read read;
      pktbuf_packet packet;
      int line;
      logic [511:0] expected;
      logic [511:0] mask;
      ecc_kind_t kind;
      if (reads[port].size() == 0) begin
        error(cycle, $sformatf("rd%0d line (lane 1 %h) with no read request open", port, data[95:64]));
        return;
      end
      read = reads[port][0];
      packet = read.packet;
      line = read.position;
      if (line == 0) begin
        if (check_request_latency && cycle - read.request_cycle > REQUEST_TO_FIRST_LINE + 1)
          error(cycle, $sformatf("rd%0d first line of handle %0d came %0d cycles after its request, limit %0d",
                                 port, read.handle, cycle - read.request_cycle - 1, REQUEST_TO_FIRST_LINE));
      end
      expected = line_data(packet.id, line);
      mask = keep_mask(packet.keep(line));
      kind = packet.ecc[line];
      if (keep !== packet.keep(line))
        error(cycle, $sformatf("rd%0d handle %0d line %0d tkeep %h, expected %h", port, read.handle, line, keep, packet.keep(line)));
      if (last !== packet.last(line))
        error(cycle, $sformatf("rd%0d handle %0d line %0d of %0d tlast %b", port, read.handle, line, packet.lines, last));
      if (user === 1'b1 || kind == ECC_DOUBLE)
        mask[63:0] = '0;
      if ((data & mask) !== (expected & mask))
        error(cycle, $sformatf("rd%0d handle %0d line %0d data differs (packet %0d expected, lane 1 shows packet %0d line %0d)",
                               port, read.handle, line, packet.id, data[95:80], data[79:64]));
      case (kind)
        ECC_NONE, ECC_SINGLE:
          if (user !== 1'b0)
            error(cycle, $sformatf("rd%0d handle %0d line %0d tuser %b, expected 0", port, read.handle, line, user));
        ECC_DOUBLE:
          if (user !== 1'b1)
            error(cycle, $sformatf("rd%0d handle %0d line %0d tuser %b, expected 1 (double error injected)", port, read.handle, line, user));
        default: ;
      endcase
      if (kind == ECC_SINGLE || (kind == ECC_NONE && sram_faults))
        corrected_sure++;
      if (kind == ECC_UNSURE) begin
        corrected_unsure++;
        if (user === 1'b1)
          uncorrectable_unsure++;
      end
      if (user === 1'b1)
        uncorrectable_seen++;
      lines_read[port]++;
      last_handle[port] = read.handle;
      last_position[port] = line;
      read.position++;
      if (read.position == packet.lines) begin
        void'(reads[port].pop_front());
        packets_read[port]++;
        if (!in_reset)
          finished.push_back(read);
      end
    endfunction

    function int open_reads();
      return reads[0].size() + reads[1].size();
    endfunction

    // The egress drops the packet it is receiving, and the queue manager has already dropped every
    // request, when credit_ready falls.
    function void egress_flush(int port);
      reads[port].delete();
    endfunction

    // resets
    function void core_reset(int cycle);
      in_reset = 1'b1;
      for (int port = 0; port < 2; port++)
        awaiting[port].delete();
      published.delete();
      requested.delete();
      finished.delete();
      live.delete();
      references.delete();
      live_pages = 0;
      clear_counts();
      inject = ECC_NONE;
    endfunction

    function void core_ready(int cycle);
      in_reset = 1'b0;
      ready_cycle = cycle;
    endfunction

    function int expected_free_pages();
      return IDLE_FREE_PAGES - live_pages;
    endfunction
  endclass

  pktbuf_scoreboard board;

endpackage
