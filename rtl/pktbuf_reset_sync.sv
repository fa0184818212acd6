// Reset synchronizer that stretches every sampled reset pin assertion to a full reset.
module pktbuf_reset_sync #(
  parameter int HOLD_CYCLES = 16,
  parameter int LEAD_CYCLES = 4
) (
  input  logic clk,
  input  logic pin_reset_n,     // asynchronous, active low
  output logic reset_n,         // synchronous, active low
  output logic lead_reset_n     // asserted with reset_n, released LEAD_CYCLES earlier
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic                  pin_sampled_n;
  logic [COUNT_BITS-1:0] hold_count;

  // PIN SAMPLING
  // The pin is taken as data, so no flop needs an asynchronous reset. One low sample restarts the hold count.
  pktbuf_sync #(
    .WIDTH (1)
  ) u_pin_sync (
    .clk (clk),
    .d   (pin_reset_n),
    .q   (pin_sampled_n)
  );

  // HOLD COUNTER
  always_ff @(posedge clk) begin
    if (!pin_sampled_n) begin
      hold_count <= '0;
    end else if (hold_count != COUNT_BITS'(HOLD_CYCLES)) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= pin_sampled_n && (hold_count == COUNT_BITS'(HOLD_CYCLES));
    lead_reset_n <= pin_sampled_n && (hold_count >= COUNT_BITS'(HOLD_CYCLES - LEAD_CYCLES));
  end

endmodule
