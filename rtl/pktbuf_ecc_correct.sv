// Single-error correction and error classification of one 64-bit lane from its syndrome.
module pktbuf_ecc_correct
  import pktbuf_ecc_pkg::*;
(
  input  logic [LANE_DATA_BITS-1:0]  data,
  input  logic [LANE_CHECK_BITS-1:0] syndrome,
  output logic [LANE_DATA_BITS-1:0]  corrected_data,
  output logic                       correctable,
  output logic                       uncorrectable
);

  localparam logic [LANE_DATA_BITS*LANE_CHECK_BITS-1:0] COLUMNS = hsiao_columns();

  logic [LANE_DATA_BITS-1:0]  data_match;
  logic [LANE_CHECK_BITS-1:0] check_match;
  logic                       syndrome_zero;
  logic                       column_match;

  // COLUMN MATCH
  always_comb begin
    for (int column = 0; column < LANE_DATA_BITS; column++) begin
      data_match[column] = syndrome == COLUMNS[LANE_CHECK_BITS*column +: LANE_CHECK_BITS];
    end
    for (int row = 0; row < LANE_CHECK_BITS; row++) begin
      check_match[row] = syndrome == LANE_CHECK_BITS'(1 << row);
    end
  end

  assign corrected_data = data ^ data_match;

  // CLASSIFY
  assign syndrome_zero = syndrome == '0;
  assign column_match = |data_match | |check_match;
  assign correctable = column_match;
  assign uncorrectable = !syndrome_zero && !column_match;

endmodule
