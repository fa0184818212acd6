// One slice of the packet buffer: write and read queues, the bank arbiter and BANKS banks.
module pktbuf_slice #(
  parameter int BANKS = pktbuf_config_pkg::BANKS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr0_valid,
  input  logic         wr1_valid,
  input  logic [9:0]   wr0_index,
  input  logic [9:0]   wr1_index,
  input  logic [511:0] wr0_data,
  input  logic [511:0] wr1_data,
  output logic         wr0_commit,
  output logic         wr1_commit,

  input  logic         rd0_valid,
  input  logic         rd1_valid,
  input  logic [9:0]   rd0_index,
  input  logic [9:0]   rd1_index,
  input  logic [2:0]   rd0_tag,
  input  logic [2:0]   rd1_tag,
  output logic         rd0_grant,
  output logic         rd1_grant,
  output logic         rd0_out_valid,
  output logic         rd1_out_valid,
  output logic [2:0]   rd0_out_tag,
  output logic [2:0]   rd1_out_tag,
  output logic [511:0] rd0_out_data,
  output logic [511:0] rd1_out_data,
  output logic         rd0_out_error,
  output logic         rd1_out_error,
  output logic         rd0_out_corrected,
  output logic         rd1_out_corrected,

  input  logic         inject_single,
  input  logic         inject_double,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = 8;
  localparam int CODEWORD_BITS = 576;

  logic                              reset_n;

  logic [1:0]                        wr_valid_q;
  logic [1:0][9:0]                   wr_index_q;
  logic [1:0][511:0]                 wr_data_q;
  logic [1:0]                        rd_valid;
  logic [1:0][9:0]                   rd_index;
  logic [1:0][2:0]                   rd_tag;
  logic                              inject_single_q;
  logic                              inject_double_q;

  logic [1:0][BANKS-1:0]             wr_bank;
  logic [1:0][7:0]                   wr_row;
  logic [1:0][CODEWORD_BITS-1:0]     wr_codeword;
  logic [1:0][BANKS-1:0]             rd_bank;
  logic [1:0][7:0]                   rd_row;

  logic [1:0][1:0]                   write_count;
  logic [1:0]                        write_head_valid;
  logic [1:0]                        write_head_behind;
  logic [1:0][BANKS-1:0]             write_head_bank;
  logic [1:0][7:0]                   write_head_row;
  logic [1:0][CODEWORD_BITS-1:0]     write_head_codeword;

  logic [1:0]                        read_candidate_valid;
  logic [1:0][BANKS-1:0]             read_candidate_bank;
  logic [1:0][7:0]                   read_candidate_row;
  logic [1:0][2:0]                   read_candidate_tag;
  logic [1:0][1:0]                   read_candidate_age;

  logic [1:0]                        read_grant;
  logic [1:0]                        write_grant;
  logic [BANKS-1:0][1:0]             bank_read;
  logic [BANKS-1:0][1:0]             bank_write;
  logic [BANKS-1:0]                  bank_write_source;

  logic [BANKS-1:0][1:0]             bank_out_valid;
  logic [BANKS-1:0][2:0]             bank_out_tag;
  logic [BANKS-1:0][511:0]           bank_out_data;
  logic [BANKS-1:0]                  bank_out_error;
  logic [BANKS-1:0]                  bank_out_corrected;

  logic [1:0]                        return_valid;
  logic [1:0][2:0]                   return_tag;
  logic [1:0][511:0]                 return_data;
  logic [1:0]                        return_error;
  logic [1:0]                        return_corrected;

  logic [1:0]                        commit_q;
  logic [1:0]                        grant_q;
  logic [1:0]                        out_valid_q;
  logic [1:0][2:0]                   out_tag_q;
  logic [1:0][511:0]                 out_data_q;
  logic [1:0]                        out_error_q;
  logic [1:0]                        out_corrected_q;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PIN REGISTERS
  // The read ports are registered in the read queue slots. The write data bus is shared by the four
  // slices, so its registers load only with their own valid, which keeps the encoders still.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_q <= '0;
    end else begin
      wr_valid_q <= {wr1_valid, wr0_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (wr0_valid) begin
      wr_index_q[0] <= wr0_index;
      wr_data_q[0] <= wr0_data;
    end
    if (wr1_valid) begin
      wr_index_q[1] <= wr1_index;
      wr_data_q[1] <= wr1_data;
    end
    inject_single_q <= inject_single;
    inject_double_q <= inject_double;
  end

  // BANK AND ROW OF A LINE
  // Reads are decoded ahead of their slot register, writes behind the pin register.
  assign rd_valid = {rd1_valid, rd0_valid};
  assign rd_index = {rd1_index, rd0_index};
  assign rd_tag = {rd1_tag, rd0_tag};

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      wr_bank[port] = BANKS'(1) << (wr_index_q[port] % 10'(BANKS));
      wr_row[port] = 8'(wr_index_q[port] / 10'(BANKS));
      rd_bank[port] = BANKS'(1) << (rd_index[port] % 10'(BANKS));
      rd_row[port] = 8'(rd_index[port] / 10'(BANKS));
    end
  end

  // ENCODE
  // Lines are encoded on their way into the write queue, so that the arbitration cycle carries no
  // check-bit tree. Injected errors flip data bits 0 and 1 of lane 0 after encoding.
  for (genvar port = 0; port < 2; port++) begin : g_encode
    logic [LANES*8-1:0] check;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      pktbuf_ecc_encode u_encode (
        .data  (wr_data_q[port][64*lane +: 64]),
        .check (check[8*lane +: 8])
      );
    end

    assign wr_codeword[port][511:2] = wr_data_q[port][511:2];
    assign wr_codeword[port][1] = wr_data_q[port][1] ^ inject_double_q;
    assign wr_codeword[port][0] = wr_data_q[port][0] ^ (inject_single_q | inject_double_q);
    assign wr_codeword[port][CODEWORD_BITS-1:512] = check;
  end

  // WRITE QUEUES
  for (genvar port = 0; port < 2; port++) begin : g_write_queue
    pktbuf_write_queue #(
      .BANKS         (BANKS),
      .CODEWORD_BITS (CODEWORD_BITS)
    ) u_write_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .push          (wr_valid_q[port]),
      .push_bank     (wr_bank[port]),
      .push_row      (wr_row[port]),
      .push_codeword (wr_codeword[port]),
      .pop           (write_grant[port]),
      .other_pop     (write_grant[1-port]),
      .other_count   (write_count[1-port]),
      .count         (write_count[port]),
      .head_valid    (write_head_valid[port]),
      .head_behind   (write_head_behind[port]),
      .head_bank     (write_head_bank[port]),
      .head_row      (write_head_row[port]),
      .head_codeword (write_head_codeword[port])
    );
  end

  // READ QUEUES
  for (genvar port = 0; port < 2; port++) begin : g_read_queue
    pktbuf_read_queue #(
      .BANKS (BANKS)
    ) u_read_queue (
      .clk             (clk),
      .reset_n         (reset_n),
      .arrival_valid   (rd_valid[port]),
      .arrival_bank    (rd_bank[port]),
      .arrival_row     (rd_row[port]),
      .arrival_tag     (rd_tag[port]),
      .grant           (read_grant[port]),
      .candidate_valid (read_candidate_valid[port]),
      .candidate_bank  (read_candidate_bank[port]),
      .candidate_row   (read_candidate_row[port]),
      .candidate_tag   (read_candidate_tag[port]),
      .candidate_age   (read_candidate_age[port])
    );
  end

  // ARBITER
  pktbuf_bank_arbiter #(
    .BANKS (BANKS)
  ) u_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .read_valid        (read_candidate_valid),
    .read_bank         (read_candidate_bank),
    .read_age          (read_candidate_age),
    .write_valid       (write_head_valid),
    .write_bank        (write_head_bank),
    .write_behind      (write_head_behind),
    .read_grant        (read_grant),
    .write_grant       (write_grant),
    .bank_read         (bank_read),
    .bank_write        (bank_write),
    .bank_write_source (bank_write_source)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pktbuf_bank u_bank (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .read_select    (bank_read[bank]),
      .write_select   (bank_write[bank]),
      .write_source   (bank_write_source[bank]),
      .read_row       (read_candidate_row),
      .read_tag       (read_candidate_tag),
      .write_row      (write_head_row),
      .write_codeword (write_head_codeword),
      .out_valid      (bank_out_valid[bank]),
      .out_tag        (bank_out_tag[bank]),
      .out_data       (bank_out_data[bank]),
      .out_error      (bank_out_error[bank]),
      .out_corrected  (bank_out_corrected[bank])
    );
  end

  // RETURN MULTIPLEXER
  // At most one bank holds a line for a read port in any cycle, because each port is granted at most
  // once per cycle and every bank has the same latency.
  always_comb begin
    return_valid = '0;
    return_tag = '0;
    return_data = '0;
    return_error = '0;
    return_corrected = '0;
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        return_valid[port] = return_valid[port] | bank_out_valid[bank][port];
        return_tag[port] = return_tag[port] | (bank_out_tag[bank] & {3{bank_out_valid[bank][port]}});
        return_data[port] = return_data[port] | (bank_out_data[bank] & {512{bank_out_valid[bank][port]}});
        return_error[port] = return_error[port] | (bank_out_error[bank] & bank_out_valid[bank][port]);
        return_corrected[port] = return_corrected[port]
                               | (bank_out_corrected[bank] & bank_out_valid[bank][port]);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_q <= '0;
      grant_q <= '0;
      out_valid_q <= '0;
    end else begin
      commit_q <= write_grant;
      grant_q <= read_grant;
      out_valid_q <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag_q <= return_tag;
    out_data_q <= return_data;
    out_error_q <= return_error;
    out_corrected_q <= return_corrected;
  end

  assign wr0_commit = commit_q[0];
  assign wr1_commit = commit_q[1];
  assign rd0_grant = grant_q[0];
  assign rd1_grant = grant_q[1];
  assign rd0_out_valid = out_valid_q[0];
  assign rd1_out_valid = out_valid_q[1];
  assign rd0_out_tag = out_tag_q[0];
  assign rd1_out_tag = out_tag_q[1];
  assign rd0_out_data = out_data_q[0];
  assign rd1_out_data = out_data_q[1];
  assign rd0_out_error = out_error_q[0];
  assign rd1_out_error = out_error_q[1];
  assign rd0_out_corrected = out_corrected_q[0];
  assign rd1_out_corrected = out_corrected_q[1];

  // SCAN
  // Chains are stitched in the layout, so the outputs stay low here. scan_en reaches the bank clock gates
  // without a pin register, because such a register would itself shift during scan.
  assign scan_out = '0;

endmodule
