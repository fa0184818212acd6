// Handle table: one row of page count, length and page list per handle.
module pktbuf_handle_table (
  input  logic         clk,
  input  logic         rst_n,

  // ROW WRITES FROM WRITE ENGINES
  input  logic         wr0_row_valid,
  output logic         wr0_row_ready,
  input  logic [8:0]   wr0_row_handle,
  input  logic [4:0]   wr0_row_count,
  input  logic [13:0]  wr0_row_length,
  input  logic [161:0] wr0_row_pages,
  input  logic         wr1_row_valid,
  output logic         wr1_row_ready,
  input  logic [8:0]   wr1_row_handle,
  input  logic [4:0]   wr1_row_count,
  input  logic [13:0]  wr1_row_length,
  input  logic [161:0] wr1_row_pages,

  // ROW READS FROM READ ENGINE 0
  input  logic         rd0_row_req_valid,
  output logic         rd0_row_req_ready,
  input  logic [8:0]   rd0_row_req_handle,
  output logic         rd0_row_resp_valid,
  output logic [4:0]   rd0_row_resp_count,
  output logic [13:0]  rd0_row_resp_length,
  output logic [161:0] rd0_row_resp_pages,

  // ROW READS FROM READ ENGINE 1
  input  logic         rd1_row_req_valid,
  output logic         rd1_row_req_ready,
  input  logic [8:0]   rd1_row_req_handle,
  output logic         rd1_row_resp_valid,
  output logic [4:0]   rd1_row_resp_count,
  output logic [13:0]  rd1_row_resp_length,
  output logic [161:0] rd1_row_resp_pages,

  // ROW READS FROM FREE ENGINE
  input  logic         free_row_req_valid,
  output logic         free_row_req_ready,
  input  logic [8:0]   free_row_req_handle,
  output logic         free_row_resp_valid,
  output logic [4:0]   free_row_resp_count,
  output logic [161:0] free_row_resp_pages
);

  localparam int ROW_BITS = 181;

  localparam int WRITE0 = 0;
  localparam int WRITE1 = 1;
  localparam int READ0 = 2;
  localparam int READ1 = 3;
  localparam int READ_FREE = 4;

  // REQUESTS
  logic [4:0] request_valid;
  logic [4:0] request_bank;
  logic [4:0] grant [2];

  assign request_valid = {free_row_req_valid, rd1_row_req_valid, rd0_row_req_valid, wr1_row_valid, wr0_row_valid};
  assign request_bank = {free_row_req_handle[0], rd1_row_req_handle[0], rd0_row_req_handle[0], wr1_row_handle[0], wr0_row_handle[0]};

  // Ready is the bank grant itself, so a read response always follows its transfer after the same two edges.
  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    pktbuf_round_robin #(
      .WIDTH (5)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request_valid & (b == 0 ? ~request_bank : request_bank)),
      .grant   (grant[b])
    );
  end

  assign wr0_row_ready = grant[0][WRITE0] || grant[1][WRITE0];
  assign wr1_row_ready = grant[0][WRITE1] || grant[1][WRITE1];
  assign rd0_row_req_ready = grant[0][READ0] || grant[1][READ0];
  assign rd1_row_req_ready = grant[0][READ1] || grant[1][READ1];
  assign free_row_req_ready = grant[0][READ_FREE] || grant[1][READ_FREE];

  // BANK COMMANDS
  logic                command_valid [2];
  logic                command_write [2];
  logic [7:0]          command_row [2];
  logic [ROW_BITS-1:0] command_data [2];
  logic [2:0]          command_reader [2];   // one-hot: read engine 0, read engine 1, free engine
  logic [2:0]          data_reader [2];
  logic [255:0]        bank_data [2];

  logic [7:0]          request_row [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      request_row[b] = '0;
      if (grant[b][WRITE0]) begin
        request_row[b] |= wr0_row_handle[8:1];
      end
      if (grant[b][WRITE1]) begin
        request_row[b] |= wr1_row_handle[8:1];
      end
      if (grant[b][READ0]) begin
        request_row[b] |= rd0_row_req_handle[8:1];
      end
      if (grant[b][READ1]) begin
        request_row[b] |= rd1_row_req_handle[8:1];
      end
      if (grant[b][READ_FREE]) begin
        request_row[b] |= free_row_req_handle[8:1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_valid[b] <= 1'b0;
        data_reader[b] <= '0;
      end else begin
        command_valid[b] <= |grant[b];
        data_reader[b] <= command_valid[b] ? command_reader[b] : 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (|grant[b]) begin
        command_write[b] <= grant[b][WRITE0] || grant[b][WRITE1];
        command_reader[b] <= grant[b][4:2];
        command_row[b] <= request_row[b];
      end
      if (grant[b][WRITE0]) begin
        command_data[b] <= {wr0_row_count, wr0_row_length, wr0_row_pages};
      end
      if (grant[b][WRITE1]) begin
        command_data[b] <= {wr1_row_count, wr1_row_length, wr1_row_pages};
      end
    end

    pktbuf_sram_256x128 u_low (
      .clk     (clk),
      .ce_in   (command_valid[b]),
      .we_in   (command_write[b]),
      .addr_in (command_row[b]),
      .wd_in   (command_data[b][127:0]),
      .rd_out  (bank_data[b][127:0])
    );

    pktbuf_sram_256x128 u_high (
      .clk     (clk),
      .ce_in   (command_valid[b]),
      .we_in   (command_write[b]),
      .addr_in (command_row[b]),
      .wd_in   (128'(command_data[b][ROW_BITS-1:128])),
      .rd_out  (bank_data[b][255:128])
    );
  end

  // RESPONSES
  logic [ROW_BITS-1:0] rd0_row;
  logic [ROW_BITS-1:0] rd1_row;
  logic [166:0]        free_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd0_row_resp_valid <= 1'b0;
      rd1_row_resp_valid <= 1'b0;
      free_row_resp_valid <= 1'b0;
    end else begin
      rd0_row_resp_valid <= data_reader[0][0] || data_reader[1][0];
      rd1_row_resp_valid <= data_reader[0][1] || data_reader[1][1];
      free_row_resp_valid <= data_reader[0][2] || data_reader[1][2];
    end
  end

  always_ff @(posedge clk) begin
    if (data_reader[0][0] || data_reader[1][0]) begin
      rd0_row <= data_reader[1][0] ? bank_data[1][ROW_BITS-1:0] : bank_data[0][ROW_BITS-1:0];
    end
    if (data_reader[0][1] || data_reader[1][1]) begin
      rd1_row <= data_reader[1][1] ? bank_data[1][ROW_BITS-1:0] : bank_data[0][ROW_BITS-1:0];
    end
    if (data_reader[0][2] || data_reader[1][2]) begin
      free_row <= data_reader[1][2] ? {bank_data[1][180:176], bank_data[1][161:0]} : {bank_data[0][180:176], bank_data[0][161:0]};
    end
  end

  assign {rd0_row_resp_count, rd0_row_resp_length, rd0_row_resp_pages} = rd0_row;
  assign {rd1_row_resp_count, rd1_row_resp_length, rd1_row_resp_pages} = rd1_row;
  assign {free_row_resp_count, free_row_resp_pages} = free_row;

endmodule
