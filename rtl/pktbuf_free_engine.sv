// Free engine: returns the pages of released and dropped packets to the allocator.
module pktbuf_free_engine (
  input  logic         clk,
  input  logic         rst_n,

  // HANDLES TO FREE
  input  logic         zero_valid,
  output logic         zero_ready,
  input  logic [8:0]   zero_handle,
  input  logic         drop0_valid,
  output logic         drop0_ready,
  input  logic [8:0]   drop0_handle,
  input  logic         drop1_valid,
  output logic         drop1_ready,
  input  logic [8:0]   drop1_handle,

  // READ ENGINE BUSY SLOTS
  input  logic [2:0]   rd0_busy_valid,
  input  logic [26:0]  rd0_busy_handle,
  input  logic [2:0]   rd1_busy_valid,
  input  logic [26:0]  rd1_busy_handle,

  // HANDLE TABLE ROW READ
  output logic         row_req_valid,
  input  logic         row_req_ready,
  output logic [8:0]   row_req_handle,
  input  logic         row_resp_valid,
  input  logic [4:0]   row_resp_count,
  input  logic [161:0] row_resp_pages,

  // PAGE RETURN
  output logic         free0_valid,
  output logic [8:0]   free0_page,
  output logic         free1_valid,
  output logic [8:0]   free1_page
);

  // INPUT SELECTION
  // A handle still being read waits in a slot of its own while the handles behind it go on. At most six
  // handles are busy in the read engines, so with seven slots one is always free for the others.
  localparam int SLOTS = 7;

  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_clear;         // no read engine held the handle at the last edge
  logic [SLOTS-1:0][8:0] slot_handle;
  logic [SLOTS-1:0]      slot_open;
  logic [SLOTS-1:0]      slot_fill;
  logic [SLOTS-1:0]      slot_pick;
  logic [SLOTS-1:0]      slot_take;
  logic [2:0]            grant;
  logic [8:0]            grant_handle;

  pktbuf_first_one #(
    .WIDTH (SLOTS)
  ) u_open_slot (
    .bits  (~slot_valid),
    .first (slot_open)
  );

  pktbuf_round_robin #(
    .WIDTH (3)
  ) u_input_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({drop1_valid, drop0_valid, zero_valid} & {3{!(&slot_valid)}}),
    .grant   (grant)
  );

  assign zero_ready = grant[0];
  assign drop0_ready = grant[1];
  assign drop1_ready = grant[2];
  assign slot_fill = slot_open & {SLOTS{|grant}};

  always_comb begin
    grant_handle = zero_handle;
    if (grant[1]) begin
      grant_handle = drop0_handle;
    end
    if (grant[2]) begin
      grant_handle = drop1_handle;
    end
  end

  // BUSY CHECK
  // The slot compare is registered, so a handle waits at least one cycle. A read engine never takes up a
  // handle whose count has reached zero, so a clear result cannot go stale.
  logic [5:0]       busy_valid;
  logic [53:0]      busy_handle;
  logic [SLOTS-1:0] slot_busy;

  assign busy_valid = {rd1_busy_valid, rd0_busy_valid};
  assign busy_handle = {rd1_busy_handle, rd0_busy_handle};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        slot_busy[s] |= busy_valid[i] && (busy_handle[9*i +: 9] == slot_handle[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_clear <= '0;
    end else begin
      slot_valid <= slot_fill | (slot_valid & ~slot_take);
      slot_clear <= slot_valid & ~slot_take & ~slot_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_fill[s]) begin
        slot_handle[s] <= grant_handle;
      end
    end
  end

  // READ SELECTION
  // A clear handle moves to the row read register, which drives the handle table from a flop.
  logic       read_valid;
  logic [8:0] read_handle;
  logic       read_open;
  logic [8:0] pick_handle;
  logic       row_request;
  logic [1:0] row_inflight;
  logic [1:0] row_buffered;

  assign row_request = row_req_valid && row_req_ready;
  assign read_open = !read_valid || row_request;

  pktbuf_round_robin #(
    .WIDTH (SLOTS)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (slot_valid & slot_clear),
    .grant   (slot_pick)
  );

  assign slot_take = slot_pick & {SLOTS{read_open}};

  always_comb begin
    pick_handle = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_handle |= slot_handle[s] & {9{slot_pick[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (|slot_take) || (read_valid && !row_request);
    end
  end

  always_ff @(posedge clk) begin
    if (|slot_take) begin
      read_handle <= pick_handle;
    end
  end

  // ROW READ
  // Reads are limited to what the two-entry row buffer can still take when they return.
  assign row_req_valid = read_valid && ({1'b0, row_inflight} + {1'b0, row_buffered} < 3'd2);
  assign row_req_handle = read_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_inflight <= '0;
    end else begin
      row_inflight <= row_inflight + 2'(row_request) - 2'(row_resp_valid);
    end
  end

  logic         buffer_valid;
  logic [166:0] buffer_row;
  logic         buffer_pop;

  pktbuf_fifo #(
    .WIDTH (167),
    .DEPTH (2)
  ) u_row_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (row_resp_valid),
    .push_data ({row_resp_count, row_resp_pages}),
    .pop       (buffer_pop),
    .pop_valid (buffer_valid),
    .pop_data  (buffer_row),
    .count     (row_buffered)
  );

  // PAGE RETURN
  logic [4:0]   return_count;   // pages still to return
  logic [161:0] return_pages;
  logic         return_last;

  assign return_last = (return_count <= 5'd2);
  assign buffer_pop = buffer_valid && return_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_count <= '0;
    end else if (buffer_pop) begin
      return_count <= buffer_row[166:162];
    end else if (return_last) begin
      return_count <= '0;
    end else begin
      return_count <= return_count - 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      return_pages <= buffer_row[161:0];
    end else if (!return_last) begin
      return_pages <= {18'd0, return_pages[161:18]};
    end
  end

  assign free0_valid = (return_count != 5'd0);
  assign free0_page = return_pages[8:0];
  assign free1_valid = (return_count > 5'd1);
  assign free1_page = return_pages[17:9];

endmodule
