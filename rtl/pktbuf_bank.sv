// One bank of a slice: 256 lines of 512 data and 64 check bits, with its read pipeline and correction.
module pktbuf_bank (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [1:0]        read_select,        // read port q takes the bank
  input  logic [1:0]        write_select,       // write port p takes the bank
  input  logic              write_source,       // write port 1 supplies the codeword
  input  logic [1:0][7:0]   read_row,
  input  logic [1:0][2:0]   read_tag,
  input  logic [1:0][7:0]   write_row,
  input  logic [1:0][575:0] write_codeword,
  output logic [1:0]        out_valid,          // corrected line for read port q
  output logic [2:0]        out_tag,
  output logic [511:0]      out_data,
  output logic              out_error,
  output logic              out_corrected
);

  localparam int LANES = 8;

  logic             gated_clk;
  logic             clock_enable;

  logic             command_valid;
  logic             command_write;
  logic [1:0]       command_port;
  logic [2:0]       command_tag;
  logic [7:0]       command_row;
  logic [575:0]     command_codeword;
  logic [7:0]       row_next;

  logic [575:0]     macro_word;
  logic [1:0]       access_port;
  logic [2:0]       access_tag;

  logic [575:0]     raw_word;
  logic [1:0]       raw_port;
  logic [2:0]       raw_tag;

  logic [63:0]      raw_syndrome;
  logic [511:0]     check_data;
  logic [63:0]      check_syndrome;
  logic [1:0]       check_port;
  logic [2:0]       check_tag;

  logic [511:0]     corrected_data;
  logic [LANES-1:0] lane_correctable;
  logic [LANES-1:0] lane_uncorrectable;
  logic [LANES-1:0] out_lane_correctable;
  logic [LANES-1:0] out_lane_uncorrectable;

  // COMMAND REGISTER
  always_comb begin
    row_next = '0;
    for (int port = 0; port < 2; port++) begin
      row_next = row_next | (read_row[port] & {8{read_select[port]}});
      row_next = row_next | (write_row[port] & {8{write_select[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_port <= '0;
    end else begin
      command_valid <= |read_select | |write_select;
      command_port <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= |write_select;
    command_row <= row_next;
    command_tag <= read_select[1] ? read_tag[1] : read_tag[0];
    command_codeword <= write_source ? write_codeword[1] : write_codeword[0];
  end

  // CLOCK GATE
  // The macros and the wide pipeline registers run only while a command is in flight in this bank.
  assign clock_enable = command_valid | |access_port | |raw_port | |check_port;

  pktbuf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACROS
  for (genvar macro = 0; macro < 4; macro++) begin : g_data_macro
    pktbuf_sram_256x128 u_sram (
      .clk     (gated_clk),
      .ce_in   (command_valid),
      .we_in   (command_write),
      .addr_in (command_row),
      .wd_in   (command_codeword[128*macro +: 128]),
      .rd_out  (macro_word[128*macro +: 128])
    );
  end

  pktbuf_sram_256x64 u_check_sram (
    .clk     (gated_clk),
    .ce_in   (command_valid),
    .we_in   (command_write),
    .addr_in (command_row),
    .wd_in   (command_codeword[575:512]),
    .rd_out  (macro_word[575:512])
  );

  // READ TRACKING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_port <= '0;
      raw_port <= '0;
      check_port <= '0;
      out_valid <= '0;
    end else begin
      access_port <= command_port;
      raw_port <= access_port;
      check_port <= raw_port;
      out_valid <= check_port;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= command_tag;
    raw_tag <= access_tag;
    check_tag <= raw_tag;
    out_tag <= check_tag;
  end

  // RAW READ DATA
  always_ff @(posedge gated_clk) begin
    raw_word <= macro_word;
  end

  // SYNDROME
  for (genvar lane = 0; lane < LANES; lane++) begin : g_syndrome
    logic [7:0] recomputed_check;

    pktbuf_ecc_encode u_encode (
      .data  (raw_word[64*lane +: 64]),
      .check (recomputed_check)
    );

    assign raw_syndrome[8*lane +: 8] = recomputed_check ^ raw_word[512 + 8*lane +: 8];
  end

  always_ff @(posedge gated_clk) begin
    check_data <= raw_word[511:0];
    check_syndrome <= raw_syndrome;
  end

  // CORRECTION
  for (genvar lane = 0; lane < LANES; lane++) begin : g_correct
    pktbuf_ecc_correct u_correct (
      .data           (check_data[64*lane +: 64]),
      .syndrome       (check_syndrome[8*lane +: 8]),
      .corrected_data (corrected_data[64*lane +: 64]),
      .correctable    (lane_correctable[lane]),
      .uncorrectable  (lane_uncorrectable[lane])
    );
  end

  // CORRECTED REGISTER
  // The lane flags are reduced behind the register, where the return multiplexer leaves time, because
  // the column match fills the cycle before it.
  always_ff @(posedge gated_clk) begin
    out_data <= corrected_data;
    out_lane_uncorrectable <= lane_uncorrectable;
    out_lane_correctable <= lane_correctable;
  end

  assign out_error = |out_lane_uncorrectable;
  assign out_corrected = |out_lane_correctable;

endmodule
