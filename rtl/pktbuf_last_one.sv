// One-hot mark of the highest set bit.
module pktbuf_last_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] last
);

  logic [WIDTH-1:0] above;   // some higher bit is set

  assign above[WIDTH-1] = 1'b0;

  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_above
    assign above[i] = |bits[WIDTH-1:i+1];
  end

  assign last = bits & ~above;

endmodule
