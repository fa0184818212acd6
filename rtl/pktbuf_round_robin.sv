// Round-robin arbiter with a combinational grant and a registered priority mask.
module pktbuf_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;   // requesters above the last winner
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;

  pktbuf_first_one #(
    .WIDTH (WIDTH)
  ) u_masked (
    .bits  (request & above_last),
    .first (masked_first)
  );

  pktbuf_first_one #(
    .WIDTH (WIDTH)
  ) u_plain (
    .bits  (request),
    .first (plain_first)
  );

  assign grant = (|(request & above_last)) ? masked_first : plain_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (|grant) begin
      above_last <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
