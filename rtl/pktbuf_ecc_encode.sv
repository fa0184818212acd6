// Check bits of one 64-bit lane; the bank also uses it to form the syndrome.
module pktbuf_ecc_encode
  import pktbuf_ecc_pkg::*;
(
  input  logic [LANE_DATA_BITS-1:0]  data,
  output logic [LANE_CHECK_BITS-1:0] check
);

  localparam logic [LANE_DATA_BITS*LANE_CHECK_BITS-1:0] ROWS = hsiao_rows();

  always_comb begin
    for (int row = 0; row < LANE_CHECK_BITS; row++) begin
      check[row] = ^(data & ROWS[LANE_DATA_BITS*row +: LANE_DATA_BITS]);
    end
  end

endmodule
