// Four-state check that no control output of pktbuf is unknown once its resets and the refcount clear are done.
module xprop_bench #(
  parameter bit DRIVE_CORE_RESET = 1'b1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD  = 0.7407ns;
  localparam realtime PCLK_PERIOD = 5.0ns;
  localparam int      RESET_CYCLES   = 60;
  localparam int      SETTLE_CYCLES  = 300;
  localparam int      CHECKED_CYCLES = 100;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n_drive;
  wire          rst_n = DRIVE_CORE_RESET ? rst_n_drive : 1'bz;
  logic         apb_presetn;

  logic         wr0_tready;
  logic         wr1_tready;
  logic         rd0_tvalid;
  logic         rd1_tvalid;
  logic [511:0] rd0_tdata;
  logic [511:0] rd1_tdata;
  logic [63:0]  rd0_tkeep;
  logic [63:0]  rd1_tkeep;
  logic         rd0_tlast;
  logic         rd1_tlast;
  logic         rd0_tuser;
  logic         rd1_tuser;
  logic         rd0_credit_ready;
  logic         rd1_credit_ready;
  logic         qm_hnd0_valid;
  logic         qm_hnd1_valid;
  logic [8:0]   qm_hnd0_handle;
  logic [8:0]   qm_hnd1_handle;
  logic [13:0]  qm_hnd0_length;
  logic [13:0]  qm_hnd1_length;
  logic         qm_req0_ready;
  logic         qm_req1_ready;
  logic         qm_raise_ready;
  logic         qm_release_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;

  int unsigned  unknown_count = 0;
  int unsigned  cycle = 0;
  bit           reported [string];

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) apb_pclk = ~apb_pclk;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  // Every input other than the resets is held at zero: no traffic, no APB access, functional mode.
  pktbuf u_pktbuf (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr0_tvalid        (1'b0),
    .wr1_tvalid        (1'b0),
    .wr0_tready        (wr0_tready),
    .wr1_tready        (wr1_tready),
    .wr0_tdata         ('0),
    .wr1_tdata         ('0),
    .wr0_tkeep         ('0),
    .wr1_tkeep         ('0),
    .wr0_tlast         (1'b0),
    .wr1_tlast         (1'b0),
    .wr0_tuser         (1'b0),
    .wr1_tuser         (1'b0),
    .rd0_tvalid        (rd0_tvalid),
    .rd1_tvalid        (rd1_tvalid),
    .rd0_tdata         (rd0_tdata),
    .rd1_tdata         (rd1_tdata),
    .rd0_tkeep         (rd0_tkeep),
    .rd1_tkeep         (rd1_tkeep),
    .rd0_tlast         (rd0_tlast),
    .rd1_tlast         (rd1_tlast),
    .rd0_tuser         (rd0_tuser),
    .rd1_tuser         (rd1_tuser),
    .rd0_credit        (1'b0),
    .rd1_credit        (1'b0),
    .rd0_credit_ready  (rd0_credit_ready),
    .rd1_credit_ready  (rd1_credit_ready),
    .qm_hnd0_valid     (qm_hnd0_valid),
    .qm_hnd1_valid     (qm_hnd1_valid),
    .qm_hnd0_ready     (1'b0),
    .qm_hnd1_ready     (1'b0),
    .qm_hnd0_handle    (qm_hnd0_handle),
    .qm_hnd1_handle    (qm_hnd1_handle),
    .qm_hnd0_length    (qm_hnd0_length),
    .qm_hnd1_length    (qm_hnd1_length),
    .qm_req0_valid     (1'b0),
    .qm_req1_valid     (1'b0),
    .qm_req0_ready     (qm_req0_ready),
    .qm_req1_ready     (qm_req1_ready),
    .qm_req0_handle    ('0),
    .qm_req1_handle    ('0),
    .qm_raise_valid    (1'b0),
    .qm_raise_ready    (qm_raise_ready),
    .qm_raise_handle   ('0),
    .qm_release_valid  (1'b0),
    .qm_release_ready  (qm_release_ready),
    .qm_release_handle ('0),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // CONTROL OUTPUTS
  // The read data, its byte enables and the APB read data may stay unknown. A published handle and its
  // length are the payload of the qm_hnd links and are checked only while their valid is high.
  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("CHECK FAIL xprop: %s is %0b in cycle %0d, %0d cycles after reset", name, value, cycle,
                 cycle - RESET_CYCLES);
      end
    end
  endtask

  task automatic check_outputs();
    expect_known("wr0_tready", 64'(wr0_tready));
    expect_known("wr1_tready", 64'(wr1_tready));
    expect_known("rd0_tvalid", 64'(rd0_tvalid));
    expect_known("rd1_tvalid", 64'(rd1_tvalid));
    expect_known("rd0_tlast", 64'(rd0_tlast));
    expect_known("rd1_tlast", 64'(rd1_tlast));
    expect_known("rd0_tuser", 64'(rd0_tuser));
    expect_known("rd1_tuser", 64'(rd1_tuser));
    expect_known("rd0_credit_ready", 64'(rd0_credit_ready));
    expect_known("rd1_credit_ready", 64'(rd1_credit_ready));
    expect_known("qm_hnd0_valid", 64'(qm_hnd0_valid));
    expect_known("qm_hnd1_valid", 64'(qm_hnd1_valid));
    if (qm_hnd0_valid === 1'b1) begin
      expect_known("qm_hnd0_handle", 64'(qm_hnd0_handle));
      expect_known("qm_hnd0_length", 64'(qm_hnd0_length));
    end
    if (qm_hnd1_valid === 1'b1) begin
      expect_known("qm_hnd1_handle", 64'(qm_hnd1_handle));
      expect_known("qm_hnd1_length", 64'(qm_hnd1_length));
    end
    expect_known("qm_req0_ready", 64'(qm_req0_ready));
    expect_known("qm_req1_ready", 64'(qm_req1_ready));
    expect_known("qm_raise_ready", 64'(qm_raise_ready));
    expect_known("qm_release_ready", 64'(qm_release_ready));
    expect_known("apb_pready", 64'(apb_pready));
    expect_known("apb_pslverr", 64'(apb_pslverr));
    expect_known("scan_out", 64'(scan_out));
  endtask

  // SEQUENCE
  // Both resets are held for several APB cycles and released together. The checks start once the reset
  // synchronizers' hold and the refcount clear are over, and go on for a while to catch late unknowns.
  initial begin
    rst_n_drive = 1'b0;
    apb_presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n_drive = 1'b1;
    apb_presetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end

    if (rd0_credit_ready !== 1'b1 || rd1_credit_ready !== 1'b1) begin
      unknown_count++;
      $display("CHECK FAIL xprop: credit_ready is not high %0d cycles after reset", SETTLE_CYCLES + CHECKED_CYCLES);
    end
    if (unknown_count == 0) begin
      $display("CHECK PASS");
    end else begin
      $error("CHECK FAILED %0d unknown output samples", unknown_count);
    end
    $finish;
  end

endmodule

// Functional run: both resets driven.
module xprop_tb;
  xprop_bench #(.DRIVE_CORE_RESET(1'b1)) u_bench ();
endmodule

// Bad input: the core reset pin floats, so the run must report unknown outputs.
module xprop_undriven_reset_tb;
  xprop_bench #(.DRIVE_CORE_RESET(1'b0)) u_bench ();
endmodule
