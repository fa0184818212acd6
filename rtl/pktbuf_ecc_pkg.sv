// Column codes of the Hsiao (72,64) SEC-DED code that protects every 64-bit lane.
package pktbuf_ecc_pkg;

  localparam int LANE_DATA_BITS = 64;
  localparam int LANE_CHECK_BITS = 8;

  // Data bits 0 to 55 take every weight-3 code in ascending order, and data bits 56 to 63 the weight-5
  // codes of five cyclically adjacent rows. Every check bit then covers exactly 26 data bits.
  function automatic logic [LANE_DATA_BITS*LANE_CHECK_BITS-1:0] hsiao_columns();
    logic [LANE_DATA_BITS*LANE_CHECK_BITS-1:0] columns;
    int found;
    int weight;
    columns = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int row = 0; row < LANE_CHECK_BITS; row++) begin
        weight += (value >> row) & 1;
      end
      if (weight == 3) begin
        columns[LANE_CHECK_BITS*found +: LANE_CHECK_BITS] = LANE_CHECK_BITS'(value);
        found++;
      end
    end
    for (int column = 56; column < LANE_DATA_BITS; column++) begin
      for (int row = 0; row < 5; row++) begin
        columns[LANE_CHECK_BITS*column + (column - 56 + row) % LANE_CHECK_BITS] = 1'b1;
      end
    end
    return columns;
  endfunction

  // Row r of the check matrix, data bit d at position 64r + d
  function automatic logic [LANE_DATA_BITS*LANE_CHECK_BITS-1:0] hsiao_rows();
    logic [LANE_DATA_BITS*LANE_CHECK_BITS-1:0] columns;
    logic [LANE_DATA_BITS*LANE_CHECK_BITS-1:0] rows;
    columns = hsiao_columns();
    for (int row = 0; row < LANE_CHECK_BITS; row++) begin
      for (int column = 0; column < LANE_DATA_BITS; column++) begin
        rows[LANE_DATA_BITS*row + column] = columns[LANE_CHECK_BITS*column + row];
      end
    end
    return rows;
  endfunction

endpackage
