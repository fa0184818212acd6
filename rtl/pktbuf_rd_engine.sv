// Read engine: turns handle requests into one line read per cycle across the four slices.
// credit-to-data latency: 12 cycles
module pktbuf_rd_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  // HANDLE REQUESTS
  input  logic         qm_req_valid,
  output logic         qm_req_ready,
  input  logic [8:0]   qm_req_handle,

  // EGRESS CREDITS
  input  logic         egress_credit,       // pin register output, qualified with credit_ready
  output logic         credit_ready,

  // HANDLE TABLE ROW READ
  output logic         row_req_valid,
  input  logic         row_req_ready,
  output logic [8:0]   row_req_handle,
  input  logic         row_resp_valid,
  input  logic [13:0]  row_resp_length,
  input  logic [161:0] row_resp_pages,

  // SLICE READS
  output logic [3:0]   slice_rd_valid,
  output logic [9:0]   slice_rd_index,
  output logic [2:0]   slice_rd_tag,
  input  logic [3:0]   slice_grant,         // top register output

  // LINES TO READ RETURN
  output logic         line_valid,
  output logic         line_last,
  output logic [6:0]   line_bytes,          // bytes in the last line, 1 to 64
  input  logic         line_delivered,

  // BUSY HANDLES
  output logic [2:0]   busy_valid,
  output logic [26:0]  busy_handle
);

  localparam int READ_CREDITS = 3;              // one per read slot of the slice
  localparam int EGRESS_BITS = 6;
  localparam int LINES_IN_FLIGHT = 16;

  // NEXT REQUEST SLOT
  logic         next_valid;
  logic         next_loaded;
  logic [8:0]   next_handle;

  // PAGE LISTS
  // Two rows are held, one for the current packet and one for the next, and a packet change only flips
  // the active row. The late issue decision then loads a few narrow registers and never a whole page list.
  logic         active;
  logic [161:0] list_pages [2];
  logic [7:0]   list_last_line [2];
  logic [6:0]   list_last_bytes [2];

  // CURRENT PACKET
  logic         current_valid;
  logic [8:0]   current_handle;
  logic [4:0]   page_slot;
  logic [8:0]   current_page;
  logic [2:0]   line_in_page;
  logic [7:0]   lines_left;                 // lines after the current one

  // DRAINING PACKET
  logic         draining_valid;
  logic [8:0]   draining_handle;
  logic [1:0]   drain_count [4];

  // CREDITS
  logic [1:0]               read_credit [4];
  logic [EGRESS_BITS-1:0]   egress_count;
  logic [4:0]               in_flight;

  logic [2:0]   tag_count;

  // ROW RESPONSE DECODE
  logic [7:0]   response_last_line;
  logic [6:0]   response_last_bytes;

  assign response_last_line = 8'((row_resp_length - 14'd1) >> 6);
  assign response_last_bytes = (row_resp_length[5:0] == 6'd0) ? 7'd64 : {1'b0, row_resp_length[5:0]};

  // ISSUE DECISION
  // The realignment buffer itself cannot overflow: a line arrives at most three cycles late and the engine
  // issues at most one line a cycle, so lines waiting for their turn span at most four consecutive tags. The
  // in-flight limit only protects the line information queue of the read return, which has 16 entries.
  logic [1:0]   target_slice;
  logic         is_last;
  logic         issue;
  logic         finish;
  logic         load_current;
  logic         accept;

  assign target_slice = current_page[1:0] + line_in_page[1:0];
  assign is_last = (lines_left == 8'd0);

  // A grant that arrives in this cycle already counts as a read credit, so a slice's credit comes back four
  // cycles after its issue instead of five. A packet's last line waits while the packet before it still has
  // ungranted lines, because that packet holds the one draining slot of the busy handles.
  assign issue = current_valid
              && (egress_count != '0)
              && ((read_credit[target_slice] != 2'd0) || slice_grant[target_slice])
              && (in_flight != 5'(LINES_IN_FLIGHT))
              && !(is_last && draining_valid);

  assign finish = issue && is_last;
  assign load_current = (finish || !current_valid) && (next_loaded || row_resp_valid);
  assign accept = qm_req_valid && qm_req_ready;

  // NEXT SLOT CONTROL
  logic next_valid_next;

  assign next_valid_next = accept || (next_valid && !load_current);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_loaded <= 1'b0;
      row_req_valid <= 1'b0;
      qm_req_ready <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      qm_req_ready <= core_ready && !next_valid_next;
      if (accept) begin
        row_req_valid <= 1'b1;
      end else if (row_req_ready) begin
        row_req_valid <= 1'b0;
      end
      if (load_current) begin
        next_loaded <= 1'b0;
      end else if (row_resp_valid) begin
        next_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      next_handle <= qm_req_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (row_resp_valid) begin
      list_pages[!active] <= row_resp_pages;
      list_last_line[!active] <= response_last_line;
      list_last_bytes[!active] <= response_last_bytes;
    end
  end

  assign row_req_handle = next_handle;

  // CURRENT PACKET CONTROL
  // A row that arrives while the engine waits for it goes straight into the current packet.
  logic [170:0] active_pages;
  logic [8:0]   following_page;

  assign active_pages = {9'd0, list_pages[active]};
  assign following_page = active_pages[9*(page_slot+5'd1) +: 9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      if (load_current) begin
        current_valid <= 1'b1;
        active <= !active;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_handle <= next_handle;
      page_slot <= 5'd0;
      line_in_page <= 3'd0;
      if (next_loaded) begin
        current_page <= list_pages[!active][8:0];
        lines_left <= list_last_line[!active];
      end else begin
        current_page <= row_resp_pages[8:0];
        lines_left <= response_last_line;
      end
    end else if (issue) begin
      line_in_page <= line_in_page + 3'd1;
      lines_left <= lines_left - 8'd1;
      if (line_in_page == 3'd7) begin
        page_slot <= page_slot + 5'd1;
        current_page <= following_page;
      end
    end
  end

  // SLICE READ CREDITS
  // Grants of one read port come back from a slice in issue order, so the first grants after the last line
  // of a packet is issued belong to that packet and the lines before it.
  logic [1:0] read_credit_next [4];
  logic [1:0] drain_count_next [4];
  logic       drain_pending;

  always_comb begin
    drain_pending = 1'b0;
    for (int s = 0; s < 4; s++) begin
      read_credit_next[s] = read_credit[s] - 2'(issue && (target_slice == 2'(s))) + 2'(slice_grant[s]);
      if (finish) begin
        drain_count_next[s] = 2'(READ_CREDITS) - read_credit_next[s];
      end else if (slice_grant[s] && (drain_count[s] != 2'd0)) begin
        drain_count_next[s] = drain_count[s] - 2'd1;
      end else begin
        drain_count_next[s] = drain_count[s];
      end
      drain_pending = drain_pending || (drain_count_next[s] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        read_credit[s] <= 2'(READ_CREDITS);
        drain_count[s] <= 2'd0;
      end
      draining_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        read_credit[s] <= read_credit_next[s];
        drain_count[s] <= drain_count_next[s];
      end
      draining_valid <= (finish || draining_valid) && drain_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      draining_handle <= current_handle;
    end
  end

  // EGRESS CREDITS AND LINES IN FLIGHT
  // Both counts are formed for either outcome of the issue decision, which then only selects one.
  logic [EGRESS_BITS-1:0] egress_held;
  logic [EGRESS_BITS-1:0] egress_spent;
  logic [4:0]             in_flight_held;
  logic [4:0]             in_flight_grown;

  assign egress_held = egress_count + EGRESS_BITS'(egress_credit);
  assign egress_spent = egress_held - 1'b1;
  assign in_flight_held = in_flight - 5'(line_delivered);
  assign in_flight_grown = in_flight_held + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ready <= 1'b0;
      egress_count <= '0;
      in_flight <= '0;
    end else begin
      credit_ready <= core_ready;
      egress_count <= issue ? egress_spent : egress_held;
      in_flight <= issue ? in_flight_grown : in_flight_held;
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rd_valid <= '0;
      line_valid <= 1'b0;
      tag_count <= '0;
    end else begin
      slice_rd_valid <= issue ? (4'd1 << target_slice) : 4'd0;
      line_valid <= issue;
      tag_count <= tag_count + 3'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slice_rd_index <= {current_page, line_in_page[2]};
      slice_rd_tag <= tag_count;
      line_last <= is_last;
      line_bytes <= list_last_bytes[active];
    end
  end

  // BUSY HANDLES
  assign busy_valid = {draining_valid, next_valid, current_valid};
  assign busy_handle = {draining_handle, next_handle, current_handle};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(egress_credit && (egress_count == '1)))
        else $error("egress credit counter overflow");
      assert (!(row_resp_valid && (!next_valid || next_loaded)))
        else $error("row response without an outstanding request");
    end
  end

endmodule
