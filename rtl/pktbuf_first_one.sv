// One-hot mark of the lowest set bit.
module pktbuf_first_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] below;   // some lower bit is set

  assign below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign below[i] = |bits[i-1:0];
  end

  assign first = bits & ~below;

endmodule
