// Reference counts of the handles, one read-modify-write per cycle.
module pktbuf_refcount (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_ready,
  output logic       init_done,

  // COUNT INIT FROM WRITE ENGINES
  input  logic       init0_valid,
  output logic       init0_ready,
  input  logic [8:0] init0_handle,
  input  logic       init1_valid,
  output logic       init1_ready,
  input  logic [8:0] init1_handle,

  // QUEUE MANAGER LINKS
  input  logic       raise_valid,
  output logic       raise_ready,
  input  logic [8:0] raise_handle,
  input  logic       release_valid,
  output logic       release_ready,
  input  logic [8:0] release_handle,

  // ZERO-COUNT HANDLES TO FREE ENGINE
  output logic       zero_valid,
  input  logic       zero_ready,
  output logic [8:0] zero_handle
);

  localparam int ZERO_DEPTH = 4;

  localparam logic [1:0] OP_INIT = 2'd0;
  localparam logic [1:0] OP_RAISE = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;

  // CLEAR AFTER RESET
  logic [6:0] clear_row;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clearing <= 1'b1;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      clearing <= (clear_row != 7'd127);
    end
  end

  assign init_done = !clearing;

  // RAISE AND RELEASE INPUT BUFFERS
  logic       raise_head_valid;
  logic [8:0] raise_head_handle;
  logic       raise_pop;
  logic       release_head_valid;
  logic [8:0] release_head_handle;
  logic       release_pop;

  pktbuf_skid #(
    .WIDTH (9)
  ) u_raise_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (core_ready),
    .in_valid  (raise_valid),
    .in_ready  (raise_ready),
    .in_data   (raise_handle),
    .out_valid (raise_head_valid),
    .out_pop   (raise_pop),
    .out_data  (raise_head_handle)
  );

  pktbuf_skid #(
    .WIDTH (9)
  ) u_release_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (core_ready),
    .in_valid  (release_valid),
    .in_ready  (release_ready),
    .in_data   (release_handle),
    .out_valid (release_head_valid),
    .out_pop   (release_pop),
    .out_data  (release_head_handle)
  );

  // UPDATE ARBITRATION
  logic [2:0] zero_count;
  logic       read_valid;
  logic [1:0] read_op;
  logic [8:0] read_handle;
  logic       update_valid;
  logic [1:0] update_op;
  logic [8:0] update_handle;
  logic       update_bypass;
  logic       zero_push;
  logic [8:0] zero_push_handle;
  logic [3:0] request;
  logic [3:0] grant;
  logic       zero_room;

  // A release is taken only while the zero queue has room for it and for the two releases that can still
  // be in the update and zero test stages, so the test looks at the queue count alone.
  assign zero_room = (zero_count < 3'(ZERO_DEPTH - 2));

  assign request[0] = init0_valid;
  assign request[1] = init1_valid;
  assign request[2] = raise_head_valid;
  // A release waits while a raise waits, so a raise never takes effect after a release of the same cycle.
  assign request[3] = release_head_valid && zero_room && !raise_head_valid;

  pktbuf_round_robin #(
    .WIDTH (4)
  ) u_update_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  assign init0_ready = grant[0];
  assign init1_ready = grant[1];
  assign raise_pop = grant[2];
  assign release_pop = grant[3];

  always_comb begin
    read_valid = |grant;
    read_op = OP_INIT;
    read_handle = init0_handle;
    if (grant[1]) begin
      read_handle = init1_handle;
    end
    if (grant[2]) begin
      read_op = OP_RAISE;
      read_handle = raise_head_handle;
    end
    if (grant[3]) begin
      read_op = OP_RELEASE;
      read_handle = release_head_handle;
    end
  end

  // UPDATE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  // The row read at this edge misses the write of the update ahead, so that update's result is forwarded.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_op <= read_op;
      update_handle <= read_handle;
      update_bypass <= update_valid && (read_handle == update_handle);
    end
  end

  // READ-MODIFY-WRITE
  // Every nibble of the row is stepped at once and the write mask picks the one that lands, so the path from
  // the macro output back to its write pins has no nibble select. Keep 80 ps of setup slack on it for the
  // release guard of revision B0.
  // Bits 16 to 19 of a row mark the handles published since the reset. A raise or release of an unmarked
  // handle, which the queue manager can hold across a reset, leaves its count at 0.
  logic [63:0] row_data;
  logic [3:0]  last_count;   // result of the update ahead
  logic        last_published;
  logic [3:0]  nibble_next [4];
  logic [3:0]  forward_next;
  logic [3:0]  new_count;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        write_enable;
  logic [6:0]  write_row;

  function automatic logic [3:0] step(input logic [3:0] count, input logic published, input logic [1:0] op);
    case (op)
      OP_RAISE: return published ? count + 4'd1 : count;
      OP_RELEASE: return published ? count - 4'd1 : count;
      default: return 4'd1;
    endcase
  endfunction

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      nibble_next[n] = step(row_data[4*n +: 4], row_data[16 + n], update_op);
    end
  end

  assign forward_next = step(last_count, last_published, update_op);
  assign new_count = update_bypass ? forward_next : nibble_next[update_handle[1:0]];

  always_ff @(posedge clk) begin
    if (update_valid) begin
      last_count <= new_count;
      last_published <= (update_op == OP_INIT) || (update_bypass ? last_published : row_data[16 + update_handle[1:0]]);
    end
  end

  // The mask is decoded nibble by nibble instead of written through a variable part-select, because a
  // netlist write-out turns that select into a negative offset that simulators read differently.
  always_comb begin
    write_enable = update_valid;
    write_row = update_handle[8:2];
    write_data = '0;
    write_mask = '0;
    for (int n = 0; n < 4; n++) begin
      write_data[4*n +: 4] = update_bypass ? forward_next : nibble_next[n];
      write_data[16 + n] = (update_op == OP_INIT) || (update_bypass ? last_published : row_data[16 + n]);
      write_mask[4*n +: 4] = {4{update_handle[1:0] == 2'(n)}};
      write_mask[16 + n] = (update_handle[1:0] == 2'(n));
    end
    if (clearing) begin
      write_enable = 1'b1;
      write_row = clear_row;
      write_data = '0;
      write_mask = '1;
    end
  end

  pktbuf_rf_128x64 u_counts (
    .clk       (clk),
    .ren_in    (read_valid),
    .raddr_in  (read_handle[8:2]),
    .rdata_out (row_data),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // ZERO TEST
  // A release reaches zero exactly when the old count is one, which is tested ahead of the subtraction.
  logic old_one;

  assign old_one = update_bypass ? (last_count == 4'd1) : (row_data[4*update_handle[1:0] +: 4] == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_push <= 1'b0;
    end else begin
      zero_push <= update_valid && (update_op == OP_RELEASE) && old_one;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      zero_push_handle <= update_handle;
    end
  end

  pktbuf_fifo #(
    .WIDTH (9),
    .DEPTH (ZERO_DEPTH)
  ) u_zero_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (zero_push),
    .push_data (zero_push_handle),
    .pop       (zero_valid && zero_ready),
    .pop_valid (zero_valid),
    .pop_data  (zero_handle),
    .count     (zero_count)
  );

endmodule
