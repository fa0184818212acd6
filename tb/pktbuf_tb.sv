// Self-checking top-level testbench of the packet buffer.
module pktbuf_tb;
  import pktbuf_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  real period_ns;
  logic clk;
  logic apb_pclk;
  int cycle;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // The APB clock starts with an offset so that its edges drift against clk.
  initial begin
    apb_pclk = 1'b0;
    #1.3ns;
    forever #2.5ns apb_pclk = ~apb_pclk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN PORTS
  logic         rst_n;
  logic         apb_presetn;

  logic         wr0_tvalid;
  logic         wr0_tready;
  logic [511:0] wr0_tdata;
  logic [63:0]  wr0_tkeep;
  logic         wr0_tlast;
  logic         wr0_tuser;
  logic         wr1_tvalid;
  logic         wr1_tready;
  logic [511:0] wr1_tdata;
  logic [63:0]  wr1_tkeep;
  logic         wr1_tlast;
  logic         wr1_tuser;

  logic         rd0_tvalid;
  logic [511:0] rd0_tdata;
  logic [63:0]  rd0_tkeep;
  logic         rd0_tlast;
  logic         rd0_tuser;
  logic         rd0_credit;
  logic         rd0_credit_ready;
  logic         rd1_tvalid;
  logic [511:0] rd1_tdata;
  logic [63:0]  rd1_tkeep;
  logic         rd1_tlast;
  logic         rd1_tuser;
  logic         rd1_credit;
  logic         rd1_credit_ready;

  logic         qm_hnd0_valid;
  logic         qm_hnd0_ready;
  logic [8:0]   qm_hnd0_handle;
  logic [13:0]  qm_hnd0_length;
  logic         qm_hnd1_valid;
  logic         qm_hnd1_ready;
  logic [8:0]   qm_hnd1_handle;
  logic [13:0]  qm_hnd1_length;
  logic         qm_req0_valid;
  logic         qm_req0_ready;
  logic [8:0]   qm_req0_handle;
  logic         qm_req1_valid;
  logic         qm_req1_ready;
  logic [8:0]   qm_req1_handle;
  logic         qm_raise_valid;
  logic         qm_raise_ready;
  logic [8:0]   qm_raise_handle;
  logic         qm_release_valid;
  logic         qm_release_ready;
  logic [8:0]   qm_release_handle;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  pktbuf dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr0_tvalid        (wr0_tvalid),
    .wr1_tvalid        (wr1_tvalid),
    .wr0_tready        (wr0_tready),
    .wr1_tready        (wr1_tready),
    .wr0_tdata         (wr0_tdata),
    .wr1_tdata         (wr1_tdata),
    .wr0_tkeep         (wr0_tkeep),
    .wr1_tkeep         (wr1_tkeep),
    .wr0_tlast         (wr0_tlast),
    .wr1_tlast         (wr1_tlast),
    .wr0_tuser         (wr0_tuser),
    .wr1_tuser         (wr1_tuser),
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
    .rd0_credit        (rd0_credit),
    .rd1_credit        (rd1_credit),
    .rd0_credit_ready  (rd0_credit_ready),
    .rd1_credit_ready  (rd1_credit_ready),
    .qm_hnd0_valid     (qm_hnd0_valid),
    .qm_hnd1_valid     (qm_hnd1_valid),
    .qm_hnd0_ready     (qm_hnd0_ready),
    .qm_hnd1_ready     (qm_hnd1_ready),
    .qm_hnd0_handle    (qm_hnd0_handle),
    .qm_hnd1_handle    (qm_hnd1_handle),
    .qm_hnd0_length    (qm_hnd0_length),
    .qm_hnd1_length    (qm_hnd1_length),
    .qm_req0_valid     (qm_req0_valid),
    .qm_req1_valid     (qm_req1_valid),
    .qm_req0_ready     (qm_req0_ready),
    .qm_req1_ready     (qm_req1_ready),
    .qm_req0_handle    (qm_req0_handle),
    .qm_req1_handle    (qm_req1_handle),
    .qm_raise_valid    (qm_raise_valid),
    .qm_raise_ready    (qm_raise_ready),
    .qm_raise_handle   (qm_raise_handle),
    .qm_release_valid  (qm_release_valid),
    .qm_release_ready  (qm_release_ready),
    .qm_release_handle (qm_release_handle),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // DRIVERS AND MONITORS
  logic check_outputs;           // X, protocol and line checks, on once the first reset has acted
  logic check_publish;           // hold rule on qm_hnd, off while the core is in reset

  pktbuf_tb_source #(.PORT(0)) u_source0 (
    .clk    (clk),
    .cycle  (cycle),
    .tvalid (wr0_tvalid),
    .tready (wr0_tready),
    .tdata  (wr0_tdata),
    .tkeep  (wr0_tkeep),
    .tlast  (wr0_tlast),
    .tuser  (wr0_tuser)
  );

  pktbuf_tb_source #(.PORT(1)) u_source1 (
    .clk    (clk),
    .cycle  (cycle),
    .tvalid (wr1_tvalid),
    .tready (wr1_tready),
    .tdata  (wr1_tdata),
    .tkeep  (wr1_tkeep),
    .tlast  (wr1_tlast),
    .tuser  (wr1_tuser)
  );

  pktbuf_tb_publish_sink #(.PORT(0)) u_publish0 (
    .clk    (clk),
    .cycle  (cycle),
    .check  (check_publish),
    .valid  (qm_hnd0_valid),
    .ready  (qm_hnd0_ready),
    .handle (qm_hnd0_handle),
    .length (qm_hnd0_length)
  );

  pktbuf_tb_publish_sink #(.PORT(1)) u_publish1 (
    .clk    (clk),
    .cycle  (cycle),
    .check  (check_publish),
    .valid  (qm_hnd1_valid),
    .ready  (qm_hnd1_ready),
    .handle (qm_hnd1_handle),
    .length (qm_hnd1_length)
  );

  pktbuf_tb_queue_manager u_qm (
    .clk            (clk),
    .cycle          (cycle),
    .req0_valid     (qm_req0_valid),
    .req0_ready     (qm_req0_ready),
    .req0_handle    (qm_req0_handle),
    .req1_valid     (qm_req1_valid),
    .req1_ready     (qm_req1_ready),
    .req1_handle    (qm_req1_handle),
    .raise_valid    (qm_raise_valid),
    .raise_ready    (qm_raise_ready),
    .raise_handle   (qm_raise_handle),
    .release_valid  (qm_release_valid),
    .release_ready  (qm_release_ready),
    .release_handle (qm_release_handle)
  );

  pktbuf_tb_egress #(.PORT(0)) u_egress0 (
    .clk          (clk),
    .cycle        (cycle),
    .check        (check_outputs),
    .tvalid       (rd0_tvalid),
    .tdata        (rd0_tdata),
    .tkeep        (rd0_tkeep),
    .tlast        (rd0_tlast),
    .tuser        (rd0_tuser),
    .credit       (rd0_credit),
    .credit_ready (rd0_credit_ready)
  );

  pktbuf_tb_egress #(.PORT(1)) u_egress1 (
    .clk          (clk),
    .cycle        (cycle),
    .check        (check_outputs),
    .tvalid       (rd1_tvalid),
    .tdata        (rd1_tdata),
    .tkeep        (rd1_tkeep),
    .tlast        (rd1_tlast),
    .tuser        (rd1_tuser),
    .credit       (rd1_credit),
    .credit_ready (rd1_credit_ready)
  );

  pktbuf_tb_read_checker #(.PORT(0)) u_order0 (
    .clk          (clk),
    .cycle        (cycle),
    .check        (check_outputs),
    .tvalid       (rd0_tvalid),
    .tdata        (rd0_tdata),
    .tkeep        (rd0_tkeep),
    .tlast        (rd0_tlast),
    .credit_ready (rd0_credit_ready)
  );

  pktbuf_tb_read_checker #(.PORT(1)) u_order1 (
    .clk          (clk),
    .cycle        (cycle),
    .check        (check_outputs),
    .tvalid       (rd1_tvalid),
    .tdata        (rd1_tdata),
    .tkeep        (rd1_tkeep),
    .tlast        (rd1_tlast),
    .credit_ready (rd1_credit_ready)
  );

  pktbuf_tb_apb u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // RUN STATE
  string test_name;
  int seed;
  int sram_mode;                // +sram_faults: read errors from the slice SRAM models
  int watchdog_cycles;
  int run_start;                // first edge of the run that is going
  int next_id;
  pktbuf_random size_random[2];

  initial begin
    board = new();
    if ($value$plusargs("sram_faults=%d", sram_mode))
      board.sram_faults = sram_mode == 1;
    check_outputs = 1'b0;
    check_publish = 1'b0;
    next_id = 1;
    seed = 1;
    watchdog_cycles = 20000;
    run_start = 0;
    size_random[0] = new(64'd2);
    size_random[1] = new(64'd3);
  end

  // CONTROL OUTPUTS
  // Every control output must be known once a reset has acted; payloads are checked with their valid.
  always @(posedge clk) begin
    if (check_outputs) begin
      if ($isunknown({wr0_tready, wr1_tready, qm_hnd0_valid, qm_hnd1_valid, qm_req0_ready, qm_req1_ready,
                      qm_raise_ready, qm_release_ready, rd0_credit_ready, rd1_credit_ready, rd0_tvalid, rd1_tvalid}))
        board.error(cycle, "a control output is unknown");
    end
  end

  always @(posedge apb_pclk) begin
    if (check_outputs && apb_psel && apb_penable) begin
      if ($isunknown(apb_pready))
        board.error(cycle, "apb_pready unknown during an access");
      if (apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata}))
        board.error(cycle, "apb_pslverr or apb_prdata unknown at the end of an access");
    end
  end

  // CORE RESET WATCH
  // Sampled at the falling edge, where the registered outputs have settled; cycle then holds the
  // number of the next rising edge, which is the edge that samples these values.
  bit core_down;
  int reset_fall_edge;
  int reset_rise_edge;
  int ready_edge;
  int resets_seen;

  initial begin
    core_down = 1'b1;
    reset_fall_edge = 0;
    reset_rise_edge = -1;
    ready_edge = -1;
    resets_seen = 0;
  end

  always @(negedge clk) begin
    bit any_ready;
    bit any_valid;
    int delay;
    any_ready = wr0_tready === 1'b1 || wr1_tready === 1'b1 || qm_req0_ready === 1'b1 || qm_req1_ready === 1'b1
                || qm_raise_ready === 1'b1 || qm_release_ready === 1'b1 || rd0_credit_ready === 1'b1 || rd1_credit_ready === 1'b1;
    any_valid = qm_hnd0_valid === 1'b1 || qm_hnd1_valid === 1'b1 || rd0_tvalid === 1'b1 || rd1_tvalid === 1'b1;
    if (rst_n === 1'b0 && !core_down) begin
      core_down = 1'b1;
      reset_fall_edge = cycle;
      reset_rise_edge = -1;
    end
    if (core_down && rst_n === 1'b1 && reset_rise_edge < 0)
      reset_rise_edge = cycle;
    if (core_down && cycle > reset_fall_edge + RESET_REACTION) begin
      if (any_valid)
        board.error(cycle, "qm_hnd*_valid or rd*_tvalid high while the core is in reset or initializing");
      if (any_ready) begin
        if (reset_rise_edge < 0 || rst_n !== 1'b1) begin
          board.error(cycle, "a ready is high while rst_n is low");
        end
        else begin
          delay = cycle - 1 - reset_rise_edge;
          if (delay < READY_MIN - 1 || delay > READY_MAX)
            board.error(cycle, $sformatf("readies rose %0d cycles after rst_n, expected %0d to %0d", delay, READY_MIN, READY_MAX));
          $display("core ready %0d cycles after rst_n rose", delay);
          core_down = 1'b0;
          ready_edge = cycle;
          resets_seen++;
          board.core_ready(cycle);
          check_outputs = 1'b1;
          check_publish = 1'b1;
        end
      end
      else if (reset_rise_edge >= 0 && cycle - 1 - reset_rise_edge > READY_MAX) begin
        board.error(cycle, $sformatf("no ready %0d cycles after rst_n rose", READY_MAX));
        reset_rise_edge = cycle;
      end
    end
  end

  // QUEUE-MANAGER POLICY
  // Published handles are requested on a read port and released as the run asks.
  localparam int RELEASE_NONE = 0;
  localparam int RELEASE_AT_REQUEST = 1;
  localparam int RELEASE_AFTER_READ = 2;
  localparam int PORT_SAME = 0;
  localparam int PORT_RANDOM = 1;
  localparam int PORT_ZERO = 2;

  bit auto_read;
  int read_port_policy;
  int release_policy;
  pktbuf_random policy_random;

  initial begin
    auto_read = 1'b0;
    read_port_policy = PORT_SAME;
    release_policy = RELEASE_AFTER_READ;
    policy_random = new(64'd4);
  end

  always @(posedge clk) begin
    pktbuf_packet packet;
    pktbuf_read read;
    int port;
    int index;
    index = 0;
    while (!board.in_reset && index < board.published.size()) begin
      packet = board.published[index];
      if (packet.release_unread) begin
        u_qm.release_reference(packet.handle);
        board.published.delete(index);
      end
      else if (auto_read) begin
        case (read_port_policy)
          PORT_SAME: port = packet.source_port;
          PORT_ZERO: port = 0;
          default: port = policy_random.range(0, 1);
        endcase
        u_qm.request(port, packet.handle);
        board.published.delete(index);
      end
      else begin
        index++;
      end
    end
    if (release_policy == RELEASE_AT_REQUEST) begin
      while (board.requested.size() > 0) begin
        read = board.requested.pop_front();
        u_qm.release_reference(read.handle);
      end
    end
    else begin
      board.requested.delete();
    end
    if (release_policy == RELEASE_AFTER_READ) begin
      while (board.finished.size() > 0) begin
        read = board.finished.pop_front();
        u_qm.release_reference(read.handle);
      end
    end
    else begin
      board.finished.delete();
    end
  end

  // TRAFFIC
  localparam int SIZES_WORKLOAD = 0;
  localparam int SIZES_MIXED = 1;
  localparam int SIZES_SMALL = 2;
  localparam int SIZES_FIXED = 3;

  bit feeding[2];
  bit feed_unread;
  int size_mode;
  int fixed_length;

  initial begin
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    feed_unread = 1'b0;
    size_mode = SIZES_WORKLOAD;
    fixed_length = 512;
  end

  function automatic int pick_length(int port);
    int pick;
    pick = size_random[port].range(0, 99);
    case (size_mode)
      SIZES_WORKLOAD: begin
        if (pick < 50)
          return size_random[port].range(512, 1518);
        if (pick < 85)
          return size_random[port].range(1519, 4096);
        return size_random[port].range(4097, MAX_BYTES);
      end
      SIZES_MIXED: begin
        if (pick < 30)
          return size_random[port].range(1, 256);
        if (pick < 70)
          return size_random[port].range(257, 2048);
        return size_random[port].range(2049, MAX_BYTES);
      end
      SIZES_SMALL:
        return size_random[port].range(1, 1024);
      default:
        return fixed_length;
    endcase
  endfunction

  function automatic pktbuf_packet new_packet(int port, int length);
    pktbuf_packet packet;
    packet = new(next_id, port, length);
    next_id++;
    return packet;
  endfunction

  function automatic void send(int port, pktbuf_packet packet);
    if (port == 0)
      u_source0.send(packet);
    else
      u_source1.send(packet);
  endfunction

  function automatic int queued(int port);
    return port == 0 ? u_source0.queue.size() : u_source1.queue.size();
  endfunction

  always @(posedge clk) begin
    pktbuf_packet packet;
    for (int port = 0; port < 2; port++)
      if (feeding[port] && queued(port) < 3) begin
        packet = new_packet(port, pick_length(port));
        packet.release_unread = feed_unread;
        send(port, packet);
      end
  end

  function automatic bit sources_idle();
    return u_source0.idle() && u_source1.idle();
  endfunction

  function automatic bit traffic_idle();
    bit unread;
    unread = 1'b0;
    foreach (board.published[index])
      if (auto_read || board.published[index].release_unread)
        unread = 1'b1;
    return sources_idle() && board.awaiting_total() == 0 && u_qm.idle() && board.open_reads() == 0 && !unread
           && (release_policy != RELEASE_AFTER_READ || board.finished.size() == 0)
           && (release_policy != RELEASE_AT_REQUEST || board.requested.size() == 0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    int start;
    start = cycle;
    while (core_down || rst_n !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail_now("the core never became ready");
      end
    end
  endtask

  task automatic quiesce(int limit);
    int start;
    start = cycle;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        board.error(cycle, $sformatf("traffic did not settle within %0d cycles: sources %0d/%0d lines, %0d awaiting publication, reads open %0d/%0d, qm links %0d/%0d/%0d/%0d, egress credits %0d/%0d",
                                     limit, u_source0.pending_lines(), u_source1.pending_lines(), board.awaiting_total(), board.reads[0].size(), board.reads[1].size(),
                                     u_qm.pending(0), u_qm.pending(1), u_qm.pending(2), u_qm.pending(3), u_egress0.outstanding, u_egress1.outstanding));
        foreach (board.reads[port, index])
          $display("  open read on rd%0d: handle %0d, %0d lines, %0d sent, requested at cycle %0d", port, board.reads[port][index].handle,
                   board.reads[port][index].packet.lines, board.reads[port][index].position, board.reads[port][index].request_cycle);
        return;
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_published(int count, int limit);
    int start;
    start = cycle;
    while (board.published_count[0] + board.published_count[1] < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        board.error(cycle, $sformatf("only %0d of %0d packets published within %0d cycles",
                                     board.published_count[0] + board.published_count[1], count, limit));
        return;
      end
    end
  endtask

  task automatic wait_reads_done(int limit);
    int start;
    start = cycle;
    while (board.open_reads() > 0 || !u_qm.idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        board.error(cycle, $sformatf("reads not finished within %0d cycles (%0d open)", limit, board.open_reads()));
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    u_apb.access(write, address, data, read_data, error);
    if (u_apb.timed_out)
      board.error(cycle, $sformatf("APB access to 0x%03h got no pready", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      board.error(cycle, $sformatf("APB read of 0x%03h ended with pslverr %b", address, error));
    if (u_apb.wait_cycles > APB_ACCESS_MAX)
      board.error(cycle, $sformatf("APB read of 0x%03h took %0d cycles of access phase, limit %0d", address, u_apb.wait_cycles, APB_ACCESS_MAX));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      board.error(cycle, $sformatf("APB write of 0x%03h ended with pslverr %b", address, error));
    if (u_apb.wait_cycles > APB_ACCESS_MAX)
      board.error(cycle, $sformatf("APB write of 0x%03h took %0d cycles of access phase, limit %0d", address, u_apb.wait_cycles, APB_ACCESS_MAX));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      board.error(cycle, $sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic expect_slave_error(input bit write, input logic [11:0] address, input string name);
    logic [31:0] data;
    logic error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1)
      board.error(cycle, $sformatf("%s to 0x%03h ended without pslverr", name, address));
    if (!write && data !== 32'd0)
      board.error(cycle, $sformatf("%s of 0x%03h returned 0x%08h, expected 0", name, address, data));
  endtask

  // Accesses with no idle cycle between them. Each step gives the value a read must return and
  // whether the access ends with pslverr.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
  } register_step_t;

  function automatic register_step_t register_step(bit write, logic [11:0] address, logic [31:0] data, bit error = 1'b0);
    register_step_t step;
    step.write = write;
    step.address = address;
    step.data = data;
    step.error = error;
    return step;
  endfunction

  task automatic check_chain(input register_step_t steps[$], input string where);
    bit write[$];
    logic [11:0] address[$];
    logic [31:0] data[$];
    logic [31:0] read_data[$];
    logic error[$];
    int waits[$];
    int limit;
    foreach (steps[index]) begin
      write.push_back(steps[index].write);
      address.push_back(steps[index].address);
      data.push_back(steps[index].data);
    end
    u_apb.access_chain(write, address, data, read_data, error, waits);
    if (read_data.size() != steps.size()) begin
      board.error(cycle, $sformatf("%s: %0d of %0d back-to-back accesses completed", where, read_data.size(), steps.size()));
      return;
    end
    foreach (steps[index]) begin
      if (error[index] !== steps[index].error)
        board.error(cycle, $sformatf("%s: access %0d to 0x%03h ended with pslverr %b", where, index, steps[index].address, error[index]));
      if (!steps[index].write && read_data[index] !== steps[index].data)
        board.error(cycle, $sformatf("%s: read %0d of 0x%03h returned 0x%08h, expected 0x%08h", where, index, steps[index].address,
                                     read_data[index], steps[index].data));
      limit = (steps[index].address == ADDR_ID || steps[index].error) ? 1 + APB_IDLE_RETURN : APB_ACCESS_MAX;
      if (waits[index] > limit)
        board.error(cycle, $sformatf("%s: access %0d to 0x%03h took %0d cycles of access phase, limit %0d", where, index,
                                     steps[index].address, waits[index], limit));
    end
  endtask

  // Frees can trail the last release by a few cycles, so the count is read again before it fails.
  task automatic check_free_pages(input string where);
    logic [31:0] data;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_register(ADDR_FREE_PAGES, data);
      if (data === 32'(board.expected_free_pages()))
        return;
      wait_cycles(100);
    end
    board.error(cycle, $sformatf("%s: FREE_PAGES reads %0d, expected %0d", where, data, board.expected_free_pages()));
  endtask

  task automatic check_counters(input string where);
    logic [31:0] data;
    int corrected_most;
    expect_register(ADDR_OVERSIZE, 32'(board.oversize_drops), {where, ": OVERSIZE_COUNT"});
    expect_register(ADDR_FRAMING, 32'(board.framing_drops), {where, ": FRAMING_COUNT"});
    expect_register(ADDR_UNCORRECTABLE, 32'(board.uncorrectable_seen), {where, ": UNCORRECTABLE_COUNT"});
    read_register(ADDR_CORRECTED, data);
    corrected_most = board.corrected_sure + board.corrected_unsure - board.uncorrectable_unsure;
    if (int'(data) < board.corrected_sure || int'(data) > corrected_most)
      board.error(cycle, $sformatf("%s: CORRECTED_COUNT reads %0d, expected %0d to %0d", where, data, board.corrected_sure, corrected_most));
  endtask

  task automatic set_control(input logic [31:0] value);
    ecc_kind_t kind;
    kind = value[1] ? ECC_DOUBLE : value[0] ? ECC_SINGLE : ECC_NONE;
    if (!sources_idle())
      board.injection_change_begins(cycle);
    write_register(ADDR_CONTROL, value);
    board.injection_change_ends(kind);
  endtask

  // RESETS
  task automatic core_reset(input real low_ns);
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    check_publish = 1'b0;
    board.core_reset(cycle);
    u_qm.drop_all();
    #(low_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int low_cycles);
    @(posedge apb_pclk);
    #1.1ns;
    apb_presetn = 1'b0;
    repeat (low_cycles) @(posedge apb_pclk);
    #0.7ns;
    apb_presetn = 1'b1;
  endtask

  // RUN END
  task automatic finish_run();
    wait_cycles(8);
    $display("run %s seed %0d: %0d cycles, %0d packets published, %0d lines read on rd0 and %0d on rd1",
             test_name, seed, cycle, board.published_count[0] + board.published_count[1], board.lines_read[0], board.lines_read[1]);
    $display("FIGURE cycles %0d", cycle);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors, first at %s", board.errors, board.first_error);
      $error("testbench found %0d errors", board.errors);
    end
    $finish;
  endtask

  task automatic fail_now(input string reason);
    board.error(cycle, reason);
    $display("BENCH FAIL %s (%0d errors, first at %s)", reason, board.errors, board.first_error);
    $error("%s", reason);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle - run_start > watchdog_cycles)
      fail_now($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    if (board.errors >= 50)
      fail_now("too many errors");
  end

  // EGRESS SETTINGS
  function automatic void egress_slots(int port, int capacity, int drain_min, int drain_max);
    if (port == 0) begin
      u_egress0.capacity = capacity;
      u_egress0.drain_min = drain_min;
      u_egress0.drain_max = drain_max;
    end
    else begin
      u_egress1.capacity = capacity;
      u_egress1.drain_min = drain_min;
      u_egress1.drain_max = drain_max;
    end
  endfunction

  function automatic void egress_hold(int port, bit hold);
    if (port == 0)
      u_egress0.hold_credits = hold;
    else
      u_egress1.hold_credits = hold;
  endfunction

  function automatic int egress_outstanding(int port);
    return port == 0 ? u_egress0.outstanding : u_egress1.outstanding;
  endfunction

  function automatic void egress_probe(int port, bit enable, int slack);
    if (port == 0) begin
      u_egress0.probe = enable;
      u_egress0.probe_slack = slack;
      u_egress0.probe_next = cycle;
    end
    else begin
      u_egress1.probe = enable;
      u_egress1.probe_slack = slack;
      u_egress1.probe_next = cycle;
    end
  endfunction

  function automatic void normal_settings();
    for (int port = 0; port < 2; port++) begin
      egress_slots(port, 32, 1, 1);
      egress_hold(port, 1'b0);
      egress_probe(port, 1'b0, 0);
    end
    u_publish0.ready_percent = 100;
    u_publish1.ready_percent = 100;
    u_publish0.hold_low = 1'b0;
    u_publish1.hold_low = 1'b0;
    u_source0.gap_percent = 0;
    u_source1.gap_percent = 0;
    u_qm.gap_percent = 0;
  endfunction

  // Write one packet per length on a port and wait for all of them to be published; the packets
  // are taken off the published list so that no policy reads them.
  task automatic write_and_take(input int port, input int lengths[$], ref pktbuf_packet packets[$]);
    pktbuf_packet packet;
    pktbuf_packet sent[$];
    int start;
    bit reading;
    reading = auto_read;
    auto_read = 1'b0;
    foreach (lengths[index]) begin
      packet = new_packet(port, lengths[index]);
      sent.push_back(packet);
      send(port, packet);
    end
    start = cycle;
    while (sent[$].handle < 0 && cycle - start < 4000)
      @(posedge clk);
    if (sent[$].handle < 0)
      board.error(cycle, $sformatf("packets on write port %0d were not published", port));
    foreach (sent[index]) begin
      packets.push_back(sent[index]);
      foreach (board.published[position])
        if (board.published[position] == sent[index]) begin
          board.published.delete(position);
          break;
        end
    end
    auto_read = reading;
  endtask

  task automatic release_all(ref pktbuf_packet packets[$]);
    foreach (packets[index])
      for (int count = board.reference_count(packets[index].handle); count > 0; count--)
        if (board.live.exists(packets[index].handle) && board.live[packets[index].handle] == packets[index])
          u_qm.release_reference(packets[index].handle);
    packets.delete();
  endtask

  // Leave the read engine of a port with no egress credit and a packet of `extra` lines still to
  // send, so that the next credit releases exactly one line.
  task automatic starve_engine(input int port, input int extra, ref pktbuf_packet held[$]);
    pktbuf_packet packets[$];
    int lengths[$];
    int start;
    egress_hold(port, 1'b1);
    wait_cycles(4);
    if (egress_outstanding(port) + extra == 0)
      return;
    lengths.push_back(LINE_BYTES * (egress_outstanding(port) + extra));
    write_and_take(0, lengths, packets);
    u_qm.request(port, packets[0].handle);
    held.push_back(packets[0]);
    start = cycle;
    while (egress_outstanding(port) > 0 && cycle - start < 2000)
      @(posedge clk);
    if (egress_outstanding(port) > 0)
      board.error(cycle, $sformatf("rd%0d did not use its %0d credits", port, egress_outstanding(port)));
    wait_cycles(REQUEST_TO_FIRST_LINE + 10);
  endtask

  // Probe the credit-to-data latency, one credit at a time, over the rest of a starved packet and
  // the packets that follow it.
  task automatic probe_latency(input int port, input int lines, input int slack, input int lengths[$], ref pktbuf_packet held[$]);
    pktbuf_packet packets[$];
    starve_engine(port, lines, held);
    if (lengths.size() > 0) begin
      write_and_take(1, lengths, packets);
      foreach (packets[index])
        u_qm.request(port, packets[index].handle);
      held = {held, packets};
      wait_cycles(REQUEST_TO_FIRST_LINE + 10);
    end
    egress_probe(port, 1'b1, slack);
    egress_hold(port, 1'b0);
    while (board.reads[port].size() > 0)
      @(posedge clk);
    egress_probe(port, 1'b0, 0);
  endtask

  function automatic string percent(real value);
    return $sformatf("%0.1f", value);
  endfunction

  // WORKLOAD
  task automatic run_workload();
    localparam int WINDOW = 2000;
    real rate[4];
    real busy_rate[2];
    real lowest;
    real window_start_ns;
    real window_end_ns;
    int start;
    watchdog_cycles = 8000;
    normal_settings();
    size_mode = SIZES_WORKLOAD;
    read_port_policy = PORT_SAME;
    release_policy = RELEASE_AT_REQUEST;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;

    // The bench egress frees a slot drain_max edges after the line, so it needs that many credits more
    // than the full-rate figure to keep the measured rate the buffer's own.
    if (u_egress0.capacity < FULL_RATE_CREDITS + u_egress0.drain_max || u_egress0.capacity > MAX_OUTSTANDING
        || u_egress1.capacity < FULL_RATE_CREDITS + u_egress1.drain_max || u_egress1.capacity > MAX_OUTSTANDING)
      board.error(cycle, $sformatf("egress slots %0d and %0d do not lie between %0d credits plus the drain time and %0d",
                                   u_egress0.capacity, u_egress1.capacity, FULL_RATE_CREDITS, MAX_OUTSTANDING));

    // read backlog
    start = cycle;
    while ((board.published_count[0] < 8 || board.published_count[1] < 8) && cycle - start < 3000)
      @(posedge clk);
    auto_read = 1'b1;
    wait_cycles(300);

    // measured window, also for power
    u_source0.clear_window();
    u_source1.clear_window();
    u_egress0.clear_window();
    u_egress1.clear_window();
    u_source0.measuring = 1'b1;
    u_source1.measuring = 1'b1;
    u_egress0.measuring = 1'b1;
    u_egress1.measuring = 1'b1;
    window_start_ns = $realtime / 1ns;
    wait_cycles(WINDOW);
    window_end_ns = $realtime / 1ns;
    u_source0.measuring = 1'b0;
    u_source1.measuring = 1'b0;
    u_egress0.measuring = 1'b0;
    u_egress1.measuring = 1'b0;
    $display("FIGURE window_start_ns %0d", int'(window_start_ns));
    $display("FIGURE window_end_ns %0d", int'(window_end_ns));

    rate[0] = 100.0 * u_source0.transfers / (u_source0.offered_cycles > 0 ? u_source0.offered_cycles : 1);
    rate[1] = 100.0 * u_source1.transfers / (u_source1.offered_cycles > 0 ? u_source1.offered_cycles : 1);
    rate[2] = 100.0 * u_egress0.window_lines / WINDOW;
    rate[3] = 100.0 * u_egress1.window_lines / WINDOW;
    busy_rate[0] = 100.0 * u_egress0.window_lines / (u_egress0.window_busy > 0 ? u_egress0.window_busy : 1);
    busy_rate[1] = 100.0 * u_egress1.window_lines / (u_egress1.window_busy > 0 ? u_egress1.window_busy : 1);
    lowest = rate[0];
    for (int port = 1; port < 4; port++)
      if (rate[port] < lowest)
        lowest = rate[port];
    $display("workload window of %0d cycles: wr0 %s%%, wr1 %s%%, rd0 %s%%, rd1 %s%% (rd0 %s%%, rd1 %s%% of cycles with a read open)",
             WINDOW, percent(rate[0]), percent(rate[1]), percent(rate[2]), percent(rate[3]), percent(busy_rate[0]), percent(busy_rate[1]));
    $display("FIGURE throughput_pct %s", percent($floor(lowest * 10.0) / 10.0));
    if (lowest < 97.0)
      board.error(cycle, $sformatf("lowest port line rate %s%% is below 97%%", percent(lowest)));

    // drain
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    quiesce(5000);
    check_free_pages("after the workload");
    check_counters("after the workload");
  endtask

  // MIXED SIZES
  task automatic run_mixed_sizes();
    int lengths[$] = '{1, 63, 64, 65, 127, 128, 129, 511, 512, 513, 575, 576, 577, 1000, 1500, 2047, 4096, 4097,
                       9152, 9153, 9215, 9216};
    pktbuf_packet packet;
    real rate[4];
    int start;
    watchdog_cycles = 16000;
    normal_settings();
    u_source0.gap_percent = 15;
    u_source1.gap_percent = 15;
    read_port_policy = PORT_RANDOM;
    release_policy = RELEASE_AFTER_READ;
    auto_read = 1'b1;

    // every size class
    foreach (lengths[index]) begin
      send(0, new_packet(0, lengths[index]));
      send(1, new_packet(1, lengths[lengths.size() - 1 - index]));

      // oversize, then orphan lines
      if (lengths[index] == 1500) begin
        send(0, new_packet(0, MAX_BYTES + 1));
        packet = new_packet(0, 3 * LINE_BYTES);
        packet.first_flag = 1'b0;
        packet.kind = PACKET_ORPHAN;
        send(0, packet);
        send(1, new_packet(1, MAX_BYTES + LINE_BYTES));
      end

      // framing drops
      if (lengths[index] == 512) begin
        packet = new_packet(1, 20 * LINE_BYTES);
        packet.send_lines = 5;
        packet.kind = PACKET_FRAMING;
        send(1, packet);
        packet = new_packet(0, 3 * LINE_BYTES);
        packet.send_lines = 1;
        packet.kind = PACKET_FRAMING;
        send(0, packet);
      end

      // Drops after a pause, so that every line of the broken packet has reached its bank and its
      // pages go back as soon as the drop is seen.
      if (lengths[index] == 4096) begin
        packet = new_packet(0, 12 * LINE_BYTES);
        packet.send_lines = 10;
        packet.kind = PACKET_FRAMING;
        packet.pause_line = packet.send_lines;
        packet.pause_cycles = 60;
        send(0, packet);
        packet = new_packet(1, 2 * LINE_BYTES);
        packet.send_lines = 1;
        packet.kind = PACKET_FRAMING;
        packet.pause_line = packet.send_lines;
        packet.pause_cycles = 60;
        send(1, packet);
        packet = new_packet(1, MAX_BYTES + 2 * LINE_BYTES);
        packet.pause_line = MAX_LINES;
        packet.pause_cycles = 60;
        send(1, packet);
      end

      // orphan line after a packet
      if (lengths[index] == 64) begin
        packet = new_packet(1, 10);
        packet.first_flag = 1'b0;
        packet.kind = PACKET_ORPHAN;
        send(1, packet);
      end
    end
    for (int count = 0; count < 10; count++) begin
      size_mode = SIZES_MIXED;
      send(0, new_packet(0, pick_length(0)));
      send(1, new_packet(1, pick_length(1)));
    end
    quiesce(12000);
    check_counters("after mixed sizes");
    if (board.oversize_drops != 3 || board.framing_drops != 4)
      board.error(cycle, $sformatf("model counted %0d oversize and %0d framing drops, expected 3 and 4", board.oversize_drops, board.framing_drops));

    // sticky bits and clearing
    expect_register(ADDR_STATUS, 32'h0000_010C, "STATUS after the drops");
    write_register(ADDR_STATUS, 32'h0000_0000);
    expect_register(ADDR_STATUS, 32'h0000_010C, "STATUS after writing 0");
    write_register(ADDR_STATUS, 32'h0000_0004);
    expect_register(ADDR_STATUS, 32'h0000_0108, "STATUS after clearing bit 2");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0000_0100, "STATUS after clearing all");
    check_counters("after clearing STATUS");
    check_free_pages("after mixed sizes");

    // Drops queued behind publications that qm_hnd holds, so that a drop leaves the queue in the
    // cycle after the publication ahead of it.
    u_publish0.hold_low = 1'b1;
    u_publish1.hold_low = 1'b1;
    for (int port = 0; port < 2; port++) begin
      send(port, new_packet(port, 300 + port));
      packet = new_packet(port, 10 * LINE_BYTES);
      packet.send_lines = 4;
      packet.kind = PACKET_FRAMING;
      send(port, packet);
      send(port, new_packet(port, 700));
      packet = new_packet(port, 2 * LINE_BYTES);
      packet.send_lines = 1;
      packet.kind = PACKET_FRAMING;
      send(port, packet);
      send(port, new_packet(port, 1300 - port));
    end
    wait_cycles(300);
    u_publish0.hold_low = 1'b0;
    u_publish1.hold_low = 1'b0;
    quiesce(3000);
    check_counters("after drops behind held publications");
    check_free_pages("after drops behind held publications");

    // back-to-back 576-byte packets
    u_source0.gap_percent = 0;
    u_source1.gap_percent = 0;
    size_mode = SIZES_FIXED;
    fixed_length = 576;
    read_port_policy = PORT_SAME;
    release_policy = RELEASE_AT_REQUEST;
    auto_read = 1'b0;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;
    start = cycle;
    while ((board.published.size() < 16) && cycle - start < 2000)
      @(posedge clk);
    auto_read = 1'b1;
    wait_cycles(200);
    u_source0.clear_window();
    u_source1.clear_window();
    u_egress0.clear_window();
    u_egress1.clear_window();
    u_source0.measuring = 1'b1;
    u_source1.measuring = 1'b1;
    u_egress0.measuring = 1'b1;
    u_egress1.measuring = 1'b1;
    wait_cycles(900);
    u_source0.measuring = 1'b0;
    u_source1.measuring = 1'b0;
    u_egress0.measuring = 1'b0;
    u_egress1.measuring = 1'b0;
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    rate[0] = 100.0 * u_source0.transfers / (u_source0.offered_cycles > 0 ? u_source0.offered_cycles : 1);
    rate[1] = 100.0 * u_source1.transfers / (u_source1.offered_cycles > 0 ? u_source1.offered_cycles : 1);
    rate[2] = 100.0 * u_egress0.window_lines / 900;
    rate[3] = 100.0 * u_egress1.window_lines / 900;
    $display("576-byte packets: wr0 %s%%, wr1 %s%%, rd0 %s%%, rd1 %s%%", percent(rate[0]), percent(rate[1]), percent(rate[2]), percent(rate[3]));
    for (int port = 0; port < 4; port++)
      if (rate[port] < 97.0)
        board.error(cycle, $sformatf("576-byte packets: port %0d line rate %s%% is below 97%%", port, percent(rate[port])));
    quiesce(3000);
    check_free_pages("after 576-byte packets");
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    pktbuf_packet held[$];
    pktbuf_packet packets[$];
    int lengths[$];
    int accepted;
    watchdog_cycles = 14000;
    normal_settings();
    release_policy = RELEASE_NONE;
    auto_read = 1'b0;

    // latency without contention
    lengths = '{64, 130, 576};
    probe_latency(0, 6, 0, lengths, held);
    lengths = '{200, 64};
    probe_latency(1, 4, 0, lengths, held);
    $display("credit-to-data latency: rd0 %0d to %0d cycles over %0d lines, rd1 %0d to %0d cycles over %0d lines",
             u_egress0.probe_min, u_egress0.probe_max, u_egress0.probe_count, u_egress1.probe_min, u_egress1.probe_max, u_egress1.probe_count);
    $display("FIGURE credit_to_data_cycles %0d", u_egress0.probe_max > u_egress1.probe_max ? u_egress0.probe_max : u_egress1.probe_max);

    // request to first line
    wait_cycles(40);
    board.check_request_latency = 1'b1;
    foreach (held[index]) begin
      u_qm.request(index % 2, held[index].handle);
      wait_reads_done(1000);
      wait_cycles(8);
    end
    board.check_request_latency = 1'b0;
    release_all(held);
    quiesce(2000);

    // random backpressure everywhere
    for (int port = 0; port < 2; port++)
      egress_slots(port, 2 + port * 2, 1, 8);
    u_publish0.ready_percent = 40;
    u_publish1.ready_percent = 60;
    u_source0.gap_percent = 30;
    u_source1.gap_percent = 20;
    u_qm.gap_percent = 30;
    size_mode = SIZES_SMALL;
    read_port_policy = PORT_RANDOM;
    release_policy = RELEASE_AFTER_READ;
    auto_read = 1'b1;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;
    wait_cycles(1200);

    // publication held
    u_publish0.hold_low = 1'b1;
    u_publish1.hold_low = 1'b1;
    wait_cycles(400);
    accepted = u_source0.total_lines + u_source1.total_lines;
    wait_cycles(100);
    $display("qm_hnd held low: %0d lines accepted in the last 100 of 500 cycles", u_source0.total_lines + u_source1.total_lines - accepted);
    u_publish0.hold_low = 1'b0;
    u_publish1.hold_low = 1'b0;
    wait_cycles(300);

    // egress credits held
    egress_hold(0, 1'b1);
    egress_hold(1, 1'b1);
    wait_cycles(300);
    egress_hold(0, 1'b0);
    egress_hold(1, 1'b0);
    size_mode = SIZES_MIXED;
    wait_cycles(800);

    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    normal_settings();
    quiesce(8000);
    check_free_pages("after backpressure");
    check_counters("after backpressure");
    expect_register(ADDR_STATUS, board.sram_faults ? 32'h0000_0101 : 32'h0000_0100, "STATUS after backpressure");
  endtask

  // MULTICAST
  task automatic run_multicast();
    pktbuf_packet row[$];
    pktbuf_packet long_packet[$];
    int lengths[$];
    int handle[4];
    int multicast;
    watchdog_cycles = 12000;
    normal_settings();
    release_policy = RELEASE_NONE;
    auto_read = 1'b0;

    // one count row, one long packet
    lengths = '{64, 300, 512, 100};
    write_and_take(0, lengths, row);
    lengths = '{MAX_BYTES};
    write_and_take(1, lengths, long_packet);
    foreach (row[index]) begin
      handle[index] = row[index].handle;
      if (handle[index] != index)
        board.error(cycle, $sformatf("packet %0d of write port 0 after reset got handle %0d, expected %0d (lowest free page)", index, handle[index], index));
    end
    multicast = long_packet[0].handle;
    if (multicast != PAGES - 1)
      board.error(cycle, $sformatf("first packet of write port 1 after reset got handle %0d, expected %0d (highest free page)", multicast, PAGES - 1));
    if ((handle[0] >> 2) != (handle[3] >> 2))
      board.error(cycle, "the four row packets do not share a count row");
    quiesce(1000);
    check_free_pages("after writing the multicast packets");

    // fifteen references, raised back to back
    for (int count = 1; count < MAX_REFERENCES; count++)
      u_qm.raise(multicast);
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < 4; index++)
        u_qm.raise(handle[index]);
    while (!u_qm.idle())
      @(posedge clk);
    if (board.reference_count(multicast) != MAX_REFERENCES)
      board.error(cycle, "model does not hold fifteen references");

    // reads while referenced
    for (int count = 0; count < 3; count++) begin
      u_qm.request(0, multicast);
      u_qm.request(1, multicast);
    end
    for (int index = 0; index < 4; index++)
      u_qm.request(index % 2, handle[index]);

    // raises and releases together
    for (int index = 0; index < 4; index++) begin
      u_qm.raise(handle[index]);
      u_qm.release_reference(handle[3 - index]);
    end
    u_qm.raise(handle[1]);
    u_qm.release_reference(handle[1]);
    u_qm.raise(handle[2]);
    u_qm.release_reference(handle[2]);

    // fourteen releases during reads
    for (int count = 1; count < MAX_REFERENCES; count++)
      u_qm.release_reference(multicast);
    while (!u_qm.idle())
      @(posedge clk);
    wait_reads_done(4000);
    check_free_pages("with one reference left on each packet");

    // A raise of a full count wraps to 0 in this revision and frees nothing; the next raise and
    // release then free the packet.
    for (int count = 1; count < MAX_REFERENCES; count++)
      u_qm.raise(multicast);
    u_qm.raise(multicast);
    while (!u_qm.idle())
      @(posedge clk);
    if (board.reference_count(multicast) != 0)
      board.error(cycle, "model does not show the count wrapped to 0");
    wait_cycles(40);
    check_free_pages("after a raise that wrapped the count");
    u_qm.raise(multicast);
    while (!u_qm.idle())
      @(posedge clk);
    wait_cycles(4);

    // last releases
    u_qm.release_reference(multicast);
    for (int index = 0; index < 4; index++)
      for (int count = board.reference_count(handle[index]); count > 0; count--)
        u_qm.release_reference(handle[index]);
    quiesce(2000);
    check_free_pages("after the last releases");
    if (board.live.num() != 0)
      board.error(cycle, "model still holds packets");

    // updates that meet in the count pipeline
    check_update_races();
    check_raise_with_release();

    // allocator filled again
    exhaust_and_check();
  endtask

  // Raises and releases on one handle in consecutive cycles, and on two handles of one count row, with
  // counts that change bit 0 on every update. Every count stays at 1 or more until the last releases.
  task automatic check_update_races();
    pktbuf_packet packets[$];
    int lengths[$];
    int single;
    int pair[2];
    int left[2];
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    for (int count = 0; count < 8; count++)
      lengths.push_back(LINE_BYTES * (count + 1));
    write_and_take(0, lengths, packets);
    pair[0] = -1;
    foreach (packets[first])
      for (int second = first + 1; second < packets.size(); second++)
        if (pair[0] < 0 && (packets[first].handle >> 2) == (packets[second].handle >> 2)) begin
          pair[0] = packets[first].handle;
          pair[1] = packets[second].handle;
        end
    single = packets[$].handle;
    if (pair[0] < 0 || single == pair[0] || single == pair[1]) begin
      board.error(cycle, $sformatf("no two packets of one count row among handles %0d to %0d", packets[0].handle, packets[$].handle));
      release_all(packets);
      quiesce(2000);
      return;
    end
    check_free_pages("before the update races");

    // one handle, raise and release links together
    for (int count = 0; count < 8; count++)
      u_qm.raise(single);
    wait_updates();
    for (int count = 0; count < 6; count++) begin
      u_qm.raise(single);
      u_qm.release_reference(single);
    end
    u_qm.release_reference(single);
    wait_updates();

    // one handle, releases back to back
    for (int count = 0; count < 3; count++)
      u_qm.release_reference(single);
    wait_updates();
    for (int count = 0; count < 5; count++)
      u_qm.raise(single);
    wait_updates();
    for (int count = 0; count < 9; count++)
      u_qm.release_reference(single);
    wait_updates();
    check_free_pages("after back-to-back updates of one handle");

    // two handles of one row
    for (int count = 0; count < 6; count++) begin
      u_qm.raise(pair[0]);
      u_qm.raise(pair[1]);
    end
    wait_updates();
    for (int count = 0; count < 5; count++) begin
      u_qm.raise(pair[count % 2]);
      u_qm.release_reference(pair[1 - count % 2]);
      u_qm.release_reference(pair[count % 2]);
    end
    wait_updates();
    check_free_pages("after updates of two handles of one row");

    // contents intact
    foreach (packets[index])
      u_qm.request(index % 2, packets[index].handle);
    wait_reads_done(3000);

    // all but the last reference, back to back, then the last ones
    left[0] = board.reference_count(pair[0]) - 1;
    left[1] = board.reference_count(pair[1]) - 1;
    while (left[0] > 0 || left[1] > 0)
      for (int index = 0; index < 2; index++)
        if (left[index] > 0) begin
          u_qm.release_reference(pair[index]);
          left[index]--;
        end
    for (int count = board.reference_count(single); count > 1; count--)
      u_qm.release_reference(single);
    wait_updates();
    check_free_pages("with one reference left on each raced handle");
    u_qm.release_reference(pair[1]);
    u_qm.release_reference(pair[0]);
    u_qm.release_reference(single);
    wait_updates();
    check_free_pages("after the last releases of the raced handles");
    wait_cycles(200);
    check_free_pages("200 cycles after the last releases of the raced handles");
    release_all(packets);
    quiesce(2000);
    check_free_pages("after the update races");
  endtask

  task automatic wait_updates();
    while (!u_qm.idle())
      @(posedge clk);
    wait_cycles(8);
  endtask

  // RAISE AND RELEASE IN ONE CYCLE
  // A raise and a release of one handle transfer at one edge on a count of 1: with no update at the edge
  // before, after a raise of a handle in another count row, after a raise of a handle in the same row, and
  // twice back to back after a raise. The raise goes first, so every such handle keeps one reference and
  // its pages.
  task automatic check_raise_with_release();
    pktbuf_packet low[$];
    pktbuf_packet high[$];
    pktbuf_packet rest[$];
    pktbuf_packet refill[$];
    pktbuf_packet target[4];
    pktbuf_packet mate;
    pktbuf_packet other;
    int lengths[$];
    int on_one;
    int after_raise;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;

    // Write port 0 takes the lowest free pages and port 1 the highest, so the two groups share no count row.
    lengths = '{1100, 64, 512, 300, 64, 700};
    write_and_take(0, lengths, low);
    lengths = '{900};
    write_and_take(1, lengths, high);
    other = high[0];
    mate = null;
    foreach (low[first])
      for (int second = first + 1; second < low.size(); second++)
        if (mate == null && (low[first].handle >> 2) == (low[second].handle >> 2)) begin
          target[2] = low[first];
          mate = low[second];
        end
    foreach (low[index])
      if (low[index] != target[2] && low[index] != mate)
        rest.push_back(low[index]);
    if (mate == null || (other.handle >> 2) == (rest[1].handle >> 2) || (other.handle >> 2) == (rest[2].handle >> 2)) begin
      board.error(cycle, $sformatf("no two handles of one count row among handles %0d to %0d, or handle %0d shares a row with them",
                                   low[0].handle, low[$].handle, other.handle));
      release_all(low);
      release_all(high);
      quiesce(2000);
      return;
    end
    target[0] = rest[0];
    target[1] = rest[1];
    target[3] = rest[2];
    quiesce(2000);
    check_free_pages("before raises and releases in one cycle");
    on_one = board.pairs_on_one;
    after_raise = board.pairs_after_raise;

    // no update at the edge before
    u_qm.raise_with_release(target[0].handle);
    wait_updates();

    // a raise of another count row at the edge before
    u_qm.raise(other.handle);
    u_qm.raise_with_release(target[1].handle);
    wait_updates();

    // a raise of the same count row at the edge before
    u_qm.raise(mate.handle);
    u_qm.raise_with_release(target[2].handle);
    wait_updates();

    // back from a count of 4, then twice in a row after a raise
    for (int count = 0; count < 3; count++)
      u_qm.raise(target[3].handle);
    wait_updates();
    for (int count = 0; count < 3; count++)
      u_qm.release_reference(target[3].handle);
    wait_updates();
    u_qm.raise(other.handle);
    u_qm.raise_with_release(target[3].handle);
    u_qm.raise_with_release(target[3].handle);
    wait_updates();

    // A pair that the readies split did not make the case, and is reported here.
    if (board.pairs_on_one - on_one != 5 || board.pairs_after_raise - after_raise != 4)
      board.error(cycle, $sformatf("raise and release in one cycle on a count of 1: %0d cases, %0d after a raise, expected 5 and 4",
                                   board.pairs_on_one - on_one, board.pairs_after_raise - after_raise));
    check_free_pages("after raises and releases of one handle in one cycle");

    // A page freed by mistake goes to a later packet of write port 0, whose handle then clashes.
    lengths = '{64, 64, 64, 64, 64, 64};
    write_and_take(0, lengths, refill);

    // contents intact
    foreach (target[index]) begin
      u_qm.request(0, target[index].handle);
      u_qm.request(1, target[index].handle);
    end
    wait_reads_done(3000);

    // counts still 1, each freed once
    foreach (target[index]) begin
      u_qm.raise(target[index].handle);
      u_qm.raise(target[index].handle);
    end
    wait_updates();
    foreach (target[index]) begin
      u_qm.release_reference(target[index].handle);
      u_qm.release_reference(target[index].handle);
    end
    wait_updates();
    check_free_pages("after raises and releases on the one-cycle handles");
    foreach (target[index])
      u_qm.release_reference(target[index].handle);
    wait_updates();
    check_free_pages("after the last releases of the one-cycle handles");
    wait_cycles(200);
    check_free_pages("200 cycles after the last releases of the one-cycle handles");

    release_all(low);
    release_all(high);
    release_all(refill);
    quiesce(2000);
    check_free_pages("after the one-cycle updates");
  endtask


  // Fill the buffer with one-page packets until both write ports stall, check the count, then read
  // everything back and free it.
  task automatic exhaust_and_check();
    logic [31:0] free_pages;
    int last_count;
    int quiet;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    size_mode = SIZES_FIXED;
    fixed_length = LINE_BYTES;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;
    quiet = 0;
    last_count = 0;
    while (quiet < 150) begin
      @(posedge clk);
      if (board.live.num() != last_count) begin
        last_count = board.live.num();
        quiet = 0;
      end
      else begin
        quiet++;
      end
    end
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    if (board.live_pages != PAGES)
      board.error(cycle, $sformatf("buffer stalled with %0d pages in packets, expected all %0d", board.live_pages, PAGES));
    if (!wr0_tvalid || !wr1_tvalid)
      board.error(cycle, "a write port is not waiting while the buffer is full");
    read_register(ADDR_FREE_PAGES, free_pages);
    if (free_pages !== 32'd0)
      board.error(cycle, $sformatf("FREE_PAGES reads %0d with every page in a packet", free_pages));
    $display("buffer full: %0d packets, %0d on write port 0", board.live.num(), board.published_count[0]);

    read_port_policy = PORT_RANDOM;
    release_policy = RELEASE_AFTER_READ;
    auto_read = 1'b1;
    quiesce(8000);
    check_free_pages("after reading the full buffer back");
  endtask

  // READ RACE
  task automatic run_read_race();
    pktbuf_packet race[$];
    pktbuf_packet packets[$];
    int lengths[$];
    int offsets[4] = '{0, 1, 3, 7};
    int port;
    watchdog_cycles = 14000;
    normal_settings();
    release_policy = RELEASE_NONE;
    auto_read = 1'b0;
    lengths = '{MAX_BYTES, 4096, 600, 64, 2048};
    write_and_take(0, lengths, race);
    lengths = '{1500, 9000, 128, 3000, 700};
    write_and_take(1, lengths, race);

    // Slow egress so that each read lasts long, and writes of packets that are released unread so
    // that a page freed early is written over at once.
    for (int index = 0; index < 2; index++)
      egress_slots(index, 2, 3, 8);
    size_mode = SIZES_MIXED;
    feed_unread = 1'b1;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;

    foreach (race[index]) begin
      port = index % 2;
      while (board.reads[port].size() > 0 || u_qm.pending(port) > 0 || u_qm.pending(3) > 0)
        @(posedge clk);
      u_qm.request(port, race[index].handle);
      if (offsets[index % 4] == 0) begin
        u_qm.release_reference(race[index].handle);
      end
      else begin
        while (board.reads[port].size() == 0)
          @(posedge clk);
        wait_cycles(offsets[index % 4] - 1);
        u_qm.release_reference(race[index].handle);
      end
      while (u_qm.pending(3) > 0 || qm_release_valid)
        @(posedge clk);
    end

    // one handle read three times
    lengths = '{2000, 900};
    write_and_take(0, lengths, packets);
    u_qm.request(0, packets[0].handle);
    u_qm.request(1, packets[0].handle);
    u_qm.request(1, packets[1].handle);
    u_qm.request(1, packets[1].handle);
    while (u_qm.pending(0) > 0 || u_qm.pending(1) > 0 || qm_req0_valid || qm_req1_valid)
      @(posedge clk);
    u_qm.release_reference(packets[0].handle);
    u_qm.release_reference(packets[1].handle);
    wait_reads_done(6000);

    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    quiesce(6000);
    feed_unread = 1'b0;
    normal_settings();
    check_free_pages("after the races");
    $display("releases that freed a handle before its read sent a line, cycles after the request: %s", number_list(board.race_offsets));
    if (board.race_offsets.size() < 4)
      board.error(cycle, $sformatf("only %0d releases raced a read", board.race_offsets.size()));
  endtask

  // Credits on consecutive edges from one or both egresses, starting on the same edge.
  function automatic void start_burst(bit port0, bit port1, int count);
    if (port0) begin
      u_egress0.burst_edges.delete();
      u_egress0.burst_latencies.delete();
      u_egress0.burst_left = count;
    end
    if (port1) begin
      u_egress1.burst_edges.delete();
      u_egress1.burst_latencies.delete();
      u_egress1.burst_left = count;
    end
  endfunction

  function automatic void continue_burst(bit port0, bit port1, int count);
    if (port0)
      u_egress0.burst_left = count;
    if (port1)
      u_egress1.burst_left = count;
  endfunction

  // BANK CONFLICT
  task automatic run_bank_conflict();
    pktbuf_packet single[$];
    pktbuf_packet page[$];
    pktbuf_packet held[$];
    int lengths[$];
    pktbuf_packet eleven[$];
    pktbuf_packet by_handle[int];
    int first[2][$];
    int second[2][$];
    int alone[2][$];
    int together[2][$];
    int credits;
    int most_late;
    int slack;
    int pairs[$];
    localparam int SPARE_CREDITS = 4;
    watchdog_cycles = 14000;
    most_late = 0;
    normal_settings();
    release_policy = RELEASE_NONE;
    auto_read = 1'b0;

    // Port 0 after reset takes pages in rising order: 11-line packets on pages 0 to 7, then one-line
    // packets on pages 8 to 31. Port 1 takes one-page packets from the top.
    lengths = '{704, 704, 704, 704};
    write_and_take(0, lengths, eleven);
    lengths.delete();
    for (int count = 0; count < 24; count++)
      lengths.push_back(LINE_BYTES);
    write_and_take(0, lengths, single);
    lengths.delete();
    for (int count = 0; count < 16; count++)
      lengths.push_back(512);
    write_and_take(1, lengths, page);
    foreach (eleven[index]) begin
      by_handle[eleven[index].handle] = eleven[index];
      if (eleven[index].handle != 2 * index)
        board.error(cycle, $sformatf("11-line packet %0d got handle %0d, expected page %0d", index, eleven[index].handle, 2 * index));
    end
    foreach (single[index]) begin
      by_handle[single[index].handle] = single[index];
      if (single[index].handle != 8 + index)
        board.error(cycle, $sformatf("one-line packet %0d got handle %0d, expected page %0d", index, single[index].handle, 8 + index));
    end

    // A read that loses its bank twice. Both engines end a packet on one bank in one cycle, so one
    // of them waits, and both start the next packet on that bank in the next cycle, behind the
    // waiting read. The last line of an 11-line packet on pages p and p + 1 is line 2 of page p + 1,
    // in slice (p + 3) mod 4 and bank 2 of it, where line 0 of page p + 3 + 4n lies too. The
    // second packets are one-page packets from the top pages, and in the last two rounds one-line
    // packets.
    foreach (page[index])
      by_handle[page[index].handle] = page[index];
    first[0] = '{0, 2, 0, 8};
    second[0] = '{511, 509, 19, 16};
    first[1] = '{4, 6, 4, 12};
    second[1] = '{507, 505, 23, 20};
    for (int round = 0; round < 4; round++) begin
      credits = by_handle[first[0][round]].lines + by_handle[second[0][round]].lines;

      // Each port alone first, for the latency without contention. One credit starts the first
      // packet, the second request follows so that the engine fetches its row during the first
      // packet, and the other credits come on consecutive edges with a few to spare, so that the
      // engine can run on into the second packet without waiting.
      for (int port = 0; port < 2; port++) begin
        starve_engine(port, 0, held);
        u_qm.request(port, first[port][round]);
        wait_cycles(REQUEST_TO_FIRST_LINE + 20);
        start_burst(port == 0, port == 1, 1);
        wait_cycles(10);
        u_qm.request(port, second[port][round]);
        wait_cycles(REQUEST_TO_FIRST_LINE + 20);
        continue_burst(port == 0, port == 1, credits - 1 + SPARE_CREDITS);
        wait_reads_done(500);
      end
      alone[0] = u_egress0.burst_latencies;
      alone[1] = u_egress1.burst_latencies;

      // both ports together
      starve_engine(0, 0, held);
      starve_engine(1, 0, held);
      for (int port = 0; port < 2; port++)
        u_qm.request(port, first[port][round]);
      wait_cycles(REQUEST_TO_FIRST_LINE + 20);
      start_burst(1'b1, 1'b1, 1);
      wait_cycles(10);
      for (int port = 0; port < 2; port++)
        u_qm.request(port, second[port][round]);
      wait_cycles(REQUEST_TO_FIRST_LINE + 20);
      continue_burst(1'b1, 1'b1, credits - 1 + SPARE_CREDITS);
      wait_reads_done(500);
      together[0] = u_egress0.burst_latencies;
      together[1] = u_egress1.burst_latencies;
      $display("handles %0d, %0d on rd0 and %0d, %0d on rd1: latencies alone %s and %s, together %s and %s",
               first[0][round], second[0][round], first[1][round], second[1][round], number_list(alone[0]), number_list(alone[1]),
               number_list(together[0]), number_list(together[1]));
      for (int port = 0; port < 2; port++) begin
        if (alone[port].size() != credits || together[port].size() != credits) begin
          board.error(cycle, $sformatf("rd%0d bursts of %0d credits gave %0d and %0d lines", port, credits, alone[port].size(), together[port].size()));
        end
        else begin
          for (int line = 0; line < credits; line++) begin
            slack = line >= by_handle[first[port][round]].lines && by_handle[second[port][round]].lines <= SHORT_PACKET_LINES ? SHORT_PACKET_DELAY : 0;
            if (alone[port][line] < CREDIT_TO_DATA || alone[port][line] > CREDIT_TO_DATA + slack)
              board.error(cycle, $sformatf("rd%0d line %0d of a burst (handles %0d then %0d) took %0d cycles from its credit without contention, expected %0d%s",
                                           port, line, first[port][round], second[port][round], alone[port][line], CREDIT_TO_DATA,
                                           slack > 0 ? $sformatf(" to %0d", CREDIT_TO_DATA + slack) : ""));
            if (together[port][line] > alone[port][line] + CONTENTION_DELAY)
              board.error(cycle, $sformatf("rd%0d line %0d of a burst took %0d cycles under contention against %0d alone, limit %0d more",
                                           port, line, together[port][line], alone[port][line], CONTENTION_DELAY));
            if (together[port][line] - alone[port][line] > most_late)
              most_late = together[port][line] - alone[port][line];
          end
        end
      end
    end
    $display("most cycles a line lost to bank contention: %0d", most_late);

    // back-to-back packets on one port
    pairs = '{8, 16, 8, 9, 10, 14, 10, 11, 0, 2, 4, 6};
    for (int pair = 0; pair < pairs.size(); pair += 2) begin
      credits = by_handle[pairs[pair]].lines + by_handle[pairs[pair + 1]].lines;
      starve_engine(0, 0, held);
      u_qm.request(0, pairs[pair]);
      u_qm.request(0, pairs[pair + 1]);
      wait_cycles(REQUEST_TO_FIRST_LINE + 40);
      start_burst(1'b1, 1'b0, credits);
      wait_reads_done(500);
      $display("packets %0d then %0d on rd0: latencies %s", pairs[pair], pairs[pair + 1], number_list(u_egress0.burst_latencies));
      foreach (u_egress0.burst_latencies[line]) begin
        slack = line >= by_handle[pairs[pair]].lines && by_handle[pairs[pair + 1]].lines <= SHORT_PACKET_LINES ? SHORT_PACKET_DELAY : 0;
        if (u_egress0.burst_latencies[line] < CREDIT_TO_DATA || u_egress0.burst_latencies[line] > CREDIT_TO_DATA + slack)
          board.error(cycle, $sformatf("rd0 packets %0d then %0d back to back: line %0d took %0d cycles from its credit, expected %0d%s",
                                       pairs[pair], pairs[pair + 1], line, u_egress0.burst_latencies[line], CREDIT_TO_DATA,
                                       slack > 0 ? $sformatf(" to %0d", CREDIT_TO_DATA + slack) : ""));
      end
    end
    release_all(eleven);

    egress_hold(0, 1'b0);
    egress_hold(1, 1'b0);
    release_all(held);

    // Packets that end and start in one slice (line 7 of page p and line 0 of page p - 1), read on
    // both ports in full flow with writes going on.
    size_mode = SIZES_SMALL;
    feed_unread = 1'b1;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;
    for (int repeat_count = 0; repeat_count < 3; repeat_count++)
      for (int index = 0; index < 16; index++) begin
        u_qm.request(0, page[index].handle);
        u_qm.request(1, page[(index + 5 + repeat_count) % 16].handle);
        u_qm.request(repeat_count % 2, single[(index * 2) % 24].handle);
        u_qm.request(1 - repeat_count % 2, single[(index * 2 + 8) % 24].handle);
      end
    wait_reads_done(6000);

    // latency under contention
    release_policy = RELEASE_NONE;
    u_egress0.clear_probe();
    starve_engine(0, 0, held);
    for (int index = 0; index < 16; index++)
      u_qm.request(1, page[index].handle);
    for (int index = 0; index < 12; index++)
      u_qm.request(0, single[(index * 4) % 24].handle);
    wait_cycles(REQUEST_TO_FIRST_LINE + 10);
    egress_probe(0, 1'b1, CONTENTION_DELAY);
    egress_hold(0, 1'b0);
    wait_reads_done(4000);
    egress_probe(0, 1'b0, 0);
    $display("credit-to-data under contention: rd0 %0d to %0d cycles over %0d lines", u_egress0.probe_min, u_egress0.probe_max, u_egress0.probe_count);

    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    release_all(held);
    release_all(single);
    release_all(page);
    quiesce(6000);
    feed_unread = 1'b0;
    check_free_pages("after the bank conflicts");
  endtask

  // ECC
  task automatic run_ecc();
    pktbuf_packet clean[$];
    pktbuf_packet single[$];
    pktbuf_packet double[$];
    pktbuf_packet both[$];
    pktbuf_packet after[$];
    int lengths[$];
    logic [31:0] status;
    register_step_t steps[$];
    watchdog_cycles = 20000;
    normal_settings();
    release_policy = RELEASE_NONE;
    auto_read = 1'b0;

    // Register map. ID and unused addresses answer in the first access-phase cycle, or up to three
    // cycles later right after a core-register access, whose handshake is still returning to idle.
    expect_register(ADDR_ID, ID_VALUE, "ID");
    if (u_apb.wait_cycles != 1)
      board.error(cycle, $sformatf("ID read took %0d cycles of access phase, expected 1", u_apb.wait_cycles));
    expect_slave_error(1'b0, 12'h00C, "read of an unused address");
    if (u_apb.wait_cycles != 1)
      board.error(cycle, $sformatf("unused address after ID took %0d cycles of access phase, expected 1", u_apb.wait_cycles));
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after reset");
    expect_register(ADDR_STATUS, 32'h0000_0100, "STATUS after reset");
    expect_slave_error(1'b0, 12'h00C, "read of an unused address");
    if (u_apb.wait_cycles > 1 + APB_IDLE_RETURN)
      board.error(cycle, $sformatf("unused address after STATUS took %0d cycles of access phase, limit %0d", u_apb.wait_cycles, 1 + APB_IDLE_RETURN));
    expect_register(ADDR_ID, ID_VALUE, "ID");
    if (u_apb.wait_cycles > 1 + APB_IDLE_RETURN)
      board.error(cycle, $sformatf("ID after an unused address took %0d cycles of access phase, limit %0d", u_apb.wait_cycles, 1 + APB_IDLE_RETURN));
    expect_slave_error(1'b0, 12'h024, "read of an unused address");
    expect_slave_error(1'b0, 12'h006, "read of an unaligned address");
    expect_slave_error(1'b1, 12'hFFC, "write to an unused address");
    expect_slave_error(1'b1, 12'h005, "write to an unaligned address");
    write_register(ADDR_FREE_PAGES, 32'd7);
    write_register(ADDR_ID, 32'd0);
    write_register(ADDR_CORRECTED, 32'd5);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_free_pages("after a write to FREE_PAGES");
    check_counters("after writes to the counters");
    set_control(32'hFFFF_FFFC);
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after writing the unused bits");

    // back-to-back accesses
    // Neighbouring reads return different values, so a response left over from the access before
    // shows.
    steps.push_back(register_step(1'b0, ADDR_FREE_PAGES, 32'(board.expected_free_pages())));
    steps.push_back(register_step(1'b0, ADDR_STATUS, 32'h0000_0100));
    steps.push_back(register_step(1'b0, ADDR_CONTROL, 32'd0));
    steps.push_back(register_step(1'b0, ADDR_FREE_PAGES, 32'(board.expected_free_pages())));
    steps.push_back(register_step(1'b0, ADDR_ID, ID_VALUE));
    steps.push_back(register_step(1'b0, ADDR_STATUS, 32'h0000_0100));
    steps.push_back(register_step(1'b1, ADDR_CONTROL, 32'd1));
    steps.push_back(register_step(1'b0, ADDR_CONTROL, 32'd1));
    steps.push_back(register_step(1'b0, ADDR_FREE_PAGES, 32'(board.expected_free_pages())));
    steps.push_back(register_step(1'b1, ADDR_CONTROL, 32'd2));
    steps.push_back(register_step(1'b0, 12'h00C, 32'd0, 1'b1));
    steps.push_back(register_step(1'b0, ADDR_CONTROL, 32'd2));
    steps.push_back(register_step(1'b0, ADDR_OVERSIZE, 32'd0));
    steps.push_back(register_step(1'b0, ADDR_STATUS, 32'h0000_0100));
    steps.push_back(register_step(1'b1, ADDR_STATUS, 32'h0000_000F));
    steps.push_back(register_step(1'b1, ADDR_CONTROL, 32'd0));
    steps.push_back(register_step(1'b0, ADDR_FREE_PAGES, 32'(board.expected_free_pages())));
    steps.push_back(register_step(1'b0, ADDR_UNCORRECTABLE, 32'd0));
    steps.push_back(register_step(1'b0, ADDR_ID, ID_VALUE));
    steps.push_back(register_step(1'b0, ADDR_CORRECTED, 32'd0));
    steps.push_back(register_step(1'b0, ADDR_STATUS, 32'h0000_0100));
    steps.push_back(register_step(1'b0, ADDR_FRAMING, 32'd0));
    steps.push_back(register_step(1'b0, ADDR_FREE_PAGES, 32'(board.expected_free_pages())));
    check_chain(steps, "register map");

    // packets per injection setting
    lengths = '{640, 64, 1000};
    write_and_take(0, lengths, clean);
    set_control(32'd1);
    expect_register(ADDR_CONTROL, 32'd1, "CONTROL");
    lengths = '{576, 100, 1280};
    write_and_take(0, lengths, single);
    lengths = '{200};
    write_and_take(1, lengths, single);
    set_control(32'd2);
    expect_register(ADDR_CONTROL, 32'd2, "CONTROL");
    lengths = '{512, 70};
    write_and_take(1, lengths, double);
    lengths = '{1500};
    write_and_take(0, lengths, double);
    set_control(32'd3);
    lengths = '{300, 64};
    write_and_take(0, lengths, both);
    set_control(32'd0);
    lengths = '{800, 64};
    write_and_take(1, lengths, after);

    // nothing counted before reads
    check_counters("before any read");
    expect_register(ADDR_STATUS, 32'h0000_0100, "STATUS before any read");

    // corrected lines
    foreach (single[index])
      u_qm.request(index % 2, single[index].handle);
    u_qm.request(1, single[0].handle);
    foreach (clean[index])
      u_qm.request(index % 2, clean[index].handle);
    wait_reads_done(3000);
    check_counters("after reading corrected lines");
    expect_register(ADDR_STATUS, 32'h0000_0101, "STATUS after corrected lines");
    write_register(ADDR_STATUS, 32'h0000_0001);
    expect_register(ADDR_STATUS, 32'h0000_0100, "STATUS after clearing bit 0");

    // uncorrectable lines
    foreach (double[index])
      u_qm.request(index % 2, double[index].handle);
    foreach (both[index])
      u_qm.request(1 - index % 2, both[index].handle);
    foreach (after[index])
      u_qm.request(index % 2, after[index].handle);
    wait_reads_done(3000);
    check_counters("after reading uncorrectable lines");
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0000_0102)
      board.error(cycle, $sformatf("STATUS reads 0x%08h after uncorrectable lines, expected 0x00000102", status));
    write_register(ADDR_STATUS, 32'h0000_0003);
    expect_register(ADDR_STATUS, 32'h0000_0100, "STATUS after clearing bits 0 and 1");
    $display("ecc: %0d corrected and %0d uncorrectable lines read", board.corrected_sure, board.uncorrectable_seen);
    if (board.corrected_sure == 0 || board.uncorrectable_seen == 0)
      board.error(cycle, "the run read no corrected or no uncorrectable line");

    release_all(clean);
    release_all(single);
    release_all(double);
    release_all(both);
    release_all(after);
    quiesce(2000);
    check_free_pages("after the ECC run");

    // STATUS bit 0 cleared as corrected lines leave
    check_status_race();
  endtask

  // A write of 1 to STATUS bit 0 while single corrected lines leave rd0 at swept times. The write takes
  // effect at some core cycle inside the access, and an event in that same cycle wins. A line that left
  // well before the access began must be cleared by it, and one that left after it completed must show.
  task automatic check_status_race();
    localparam int EARLY_MARGIN = 8;
    pktbuf_packet held[$];
    pktbuf_packet packets[$];
    int lengths[$];
    logic [31:0] status;
    int cleared;
    int kept;
    int first_kept;
    int last_cleared;
    int access_start;
    int access_end;
    int departure;
    int base;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    starve_engine(0, 0, held);
    set_control(32'd1);
    lengths = '{MAX_LINES * LINE_BYTES};
    write_and_take(0, lengths, packets);
    set_control(32'd0);
    u_qm.request(0, packets[0].handle);
    wait_cycles(REQUEST_TO_FIRST_LINE + 10);
    send_single_line(departure);
    cleared = 0;
    kept = 0;
    first_kept = -1;
    last_cleared = -1;

    for (int delay = 16; delay < 52; delay++) begin
      expect_register(ADDR_STATUS, 32'h0000_0101, "STATUS before a clear of bit 0");
      @(posedge clk);
      base = cycle;
      access_start = -1;
      fork
        begin
          while (cycle < base + delay)
            @(posedge clk);
          send_single_line(departure);
        end
        begin
          wait_cycles(30);
          fork
            write_register(ADDR_STATUS, 32'h0000_0001);
            begin
              @(posedge apb_pclk);
              access_start = cycle;
            end
          join
          access_end = cycle;
        end
      join
      wait_cycles(20);
      read_register(ADDR_STATUS, status);
      if (status[0] !== 1'b1 && departure > access_end)
        board.error(cycle, $sformatf("STATUS bit 0 cleared by a write that completed at cycle %0d before the line left at %0d", access_end, departure));
      if (status[0] !== 1'b0 && departure < access_start - EARLY_MARGIN)
        board.error(cycle, $sformatf("STATUS bit 0 still set after a write that began at cycle %0d, line left at %0d", access_start, departure));
      if (status[0] === 1'b1) begin
        kept++;
        if (first_kept < 0)
          first_kept = departure - access_start;
      end
      else begin
        cleared++;
        last_cleared = departure - access_start;
        send_single_line(departure);
      end
    end
    $display("STATUS race: bit 0 cleared %0d times, kept %0d times; kept first with the line %0d cycles after the access began, cleared last at %0d",
             cleared, kept, first_kept, last_cleared);
    if (cleared == 0 || kept == 0)
      board.error(cycle, "the sweep of corrected lines did not cross the clear of STATUS bit 0");

    egress_hold(0, 1'b0);
    wait_reads_done(3000);
    check_counters("after the STATUS race");
    release_all(held);
    release_all(packets);
    quiesce(2000);
    check_free_pages("after the STATUS race");
  endtask

  // One egress credit to rd0, and the cycle at which the line it releases leaves.
  task automatic send_single_line(output int departure);
    int lines;
    int start;
    lines = board.lines_read[0];
    start = cycle;
    start_burst(1'b1, 1'b0, 1);
    while (board.lines_read[0] == lines && cycle - start < 100)
      @(posedge clk);
    departure = cycle;
    if (board.lines_read[0] == lines)
      board.error(cycle, "rd0 sent no line for a single credit");
  endtask

  // CORE RESET
  task automatic run_core_reset();
    pktbuf_packet packets[$];
    int lengths[$];
    int start;
    logic [31:0] data;
    logic error;
    int status_phase;
    int completions;
    bit completed;
    watchdog_cycles = 20000;
    normal_settings();
    egress_slots(0, 32, 1, 4);
    egress_slots(1, 32, 1, 4);
    u_source0.gap_percent = 5;
    size_mode = SIZES_MIXED;
    read_port_policy = PORT_RANDOM;
    release_policy = RELEASE_AFTER_READ;
    auto_read = 1'b1;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;
    wait_cycles(500);

    // long reset mid-packet
    start = cycle;
    while (!(u_source0.active && u_source0.line > 2 && u_source0.line + 4 < u_source0.current.send_lines) && cycle - start < 2000)
      @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    check_publish = 1'b0;
    board.core_reset(cycle);
    u_qm.drop_all();
    wait_cycles(40);
    apb_access(1'b0, ADDR_FREE_PAGES, 32'd0, data, error);
    if (error !== 1'b1 || data !== 32'd0)
      board.error(cycle, $sformatf("read of FREE_PAGES during core reset gave 0x%08h, pslverr %b; expected 0 with pslverr", data, error));
    apb_access(1'b1, ADDR_CONTROL, 32'd3, data, error);
    if (error !== 1'b1)
      board.error(cycle, "write of CONTROL during core reset ended without pslverr");
    expect_register(ADDR_ID, ID_VALUE, "ID during core reset");
    @(posedge clk);
    #(period_ns * 0.6ns);
    rst_n = 1'b1;
    wait_core_ready();

    // first cycles after the readies rise
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0000_0100)
      board.error(cycle, $sformatf("STATUS reads 0x%08h right after the core became ready, expected 0x00000100", data));
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after core reset");
    wait_cycles(600);

    // Two-cycle pulse. Write port 1 holds the first line of a packet through it, so that the line
    // is offered in the first cycle with tready high.
    u_source1.pause = 1'b1;
    start = cycle;
    while (u_source1.active && cycle - start < 2000)
      @(posedge clk);
    wait_cycles(20);
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    check_publish = 1'b0;
    board.core_reset(cycle);
    u_qm.drop_all();
    #(period_ns * 2ns);
    rst_n = 1'b1;
    u_source1.pause = 1'b0;
    wait_core_ready();
    wait_cycles(600);

    // reset with the egress idle
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    quiesce(6000);
    // STATUS through the reset: pslverr while the core is in reset, then bit 8 low while it
    // initializes, then high once the readies have risen
    core_reset(period_ns * 20.0);
    status_phase = 0;
    while (status_phase < 2) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error);
      if (error === 1'b1) begin
        if (status_phase != 0 || data !== 32'd0)
          board.error(cycle, $sformatf("STATUS read ended with pslverr and 0x%08h after the core had answered", data));
      end
      else if (data === 32'h0000_0000 && (core_down || cycle - ready_edge < 80)) begin
        status_phase = 1;
      end
      else if (data === 32'h0000_0100 && !core_down) begin
        status_phase = 2;
      end
      else begin
        board.error(cycle, $sformatf("STATUS reads 0x%08h %s the readies rose", data, core_down ? "before" : "after"));
        status_phase = 2;
      end
    end
    wait_core_ready();
    wait_cycles(20);
    check_free_pages("after a core reset");
    check_counters("after a core reset");
    expect_register(ADDR_STATUS, 32'h0000_0100, "STATUS after a core reset");
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    lengths = '{64, 1000, 4000};
    write_and_take(0, lengths, packets);
    foreach (packets[index])
      u_qm.request(index % 2, packets[index].handle);
    wait_reads_done(2000);
    release_all(packets);
    quiesce(2000);
    check_free_pages("after reading past a core reset");

    // a release held on its link through a reset
    check_stale_release();

    // APB accesses waiting on the handshake as the core enters reset
    completions = 0;
    for (int trial = 0; trial < 10; trial++) begin
      reset_during_access(trial % 2 == 1, 3 * trial, completed);
      completions += completed;
    end
    $display("accesses met by a core reset: %0d ended with pslverr, %0d completed", 10 - completions, completions);
    if (resets_seen != 15)
      board.error(cycle, $sformatf("saw %0d core resets end, expected 15", resets_seen));
  endtask

  // Reset with the release of a handle offered on its link and not taken. The link rule keeps it there,
  // so the buffer takes it once the core is ready, from a count that the reset cleared. The count wraps
  // and frees nothing, and the packets written after the reset, one of them on the same page, are kept
  // whole.
  task automatic check_stale_release();
    pktbuf_packet packets[$];
    int lengths[$];
    int handle;
    int start;
    bit reused;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    lengths = '{3 * LINE_BYTES};
    write_and_take(0, lengths, packets);
    handle = packets[0].handle;
    packets.delete();

    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    check_publish = 1'b0;
    board.core_reset(cycle);
    u_qm.drop_all();
    wait_cycles(RESET_REACTION + 2);
    #(period_ns * 0.3ns);
    u_qm.hold_release(handle);
    wait_cycles(20);
    #(period_ns * 0.3ns);
    rst_n = 1'b1;
    wait_core_ready();
    start = cycle;
    while (u_qm.stale && cycle - start < 20)
      @(posedge clk);
    if (u_qm.stale)
      board.error(cycle, $sformatf("release of handle %0d held through the reset not taken 20 cycles after the core became ready", handle));
    wait_cycles(40);
    check_free_pages("after a release held through a reset");

    // Write port 0 starts again from page 0, so one of these packets takes the page of the handle.
    lengths.delete();
    for (int count = 0; count <= handle + 3 && count < 64; count++)
      lengths.push_back(LINE_BYTES * (1 + count % PAGE_LINES));
    write_and_take(0, lengths, packets);
    reused = 1'b0;
    foreach (packets[index])
      if (packets[index].handle == handle)
        reused = 1'b1;
    if (!reused)
      board.error(cycle, $sformatf("no packet after the reset was written on page %0d", handle));
    foreach (packets[index])
      u_qm.request(index % 2, packets[index].handle);
    wait_reads_done(3000);
    check_free_pages("with the page of the held release in use again");
    release_all(packets);
    quiesce(2000);
    check_free_pages("after releasing the packets written over the held release");
  endtask

  // An access that is waiting on the handshake when the core enters reset ends with pslverr and no
  // effect, or completes normally when it started just before the reset. A write that completes takes
  // effect before the reset clears it.
  task automatic reset_during_access(input bit write, input int delay, output bit completed);
    logic [31:0] data;
    logic error;
    logic [31:0] free_pages;
    string name;
    free_pages = 32'(board.expected_free_pages());
    name = write ? "write of CONTROL" : "read of FREE_PAGES";
    fork
      apb_access(write, write ? ADDR_CONTROL : ADDR_FREE_PAGES, 32'd3, data, error);
      begin
        @(posedge apb_pclk);
        #(period_ns * (delay + 0.3) * 1ns);
        rst_n = 1'b0;
        check_publish = 1'b0;
        board.core_reset(cycle);
        u_qm.drop_all();
      end
    join
    if (u_apb.wait_cycles > APB_ACCESS_MAX)
      board.error(cycle, $sformatf("%s met by a core reset took %0d cycles of access phase, limit %0d", name, u_apb.wait_cycles, APB_ACCESS_MAX));
    completed = error !== 1'b1;
    if (error === 1'b1) begin
      if (!write && data !== 32'd0)
        board.error(cycle, $sformatf("%s ended with pslverr and returned 0x%08h", name, data));
    end
    else begin
      if (error !== 1'b0)
        board.error(cycle, $sformatf("%s met by a core reset ended with pslverr %b", name, error));
      if (!write && data !== free_pages)
        board.error(cycle, $sformatf("%s met by a core reset returned %0d, expected %0d", name, data, free_pages));
    end
    wait_cycles(12);
    #(period_ns * 0.3ns);
    rst_n = 1'b1;
    wait_core_ready();
    expect_register(ADDR_CONTROL, 32'd0, {"CONTROL after a reset that met a ", name});
    expect_register(ADDR_STATUS, 32'h0000_0100, {"STATUS after a reset that met a ", name});
  endtask

  // APB RESET
  task automatic run_apb_reset();
    logic [31:0] data;
    logic error;
    int reset_start;
    int lines_before;
    watchdog_cycles = 12000;
    normal_settings();
    size_mode = SIZES_MIXED;
    read_port_policy = PORT_RANDOM;
    release_policy = RELEASE_AT_REQUEST;
    auto_read = 1'b1;
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;
    wait_cycles(300);

    // double errors armed
    set_control(32'd2);
    wait_cycles(400);

    // APB reset during an access
    lines_before = board.lines_read[0] + board.lines_read[1] + u_source0.total_lines + u_source1.total_lines;
    fork
      apb_access(1'b0, ADDR_FREE_PAGES, 32'd0, data, error);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        board.injection_change_begins(cycle);
        reset_start = cycle;
        apb_reset(3);
      end
    join
    if (!u_apb.abandoned)
      board.error(cycle, "the access in progress was not cut short by the APB reset");

    // access during APB reset
    apb_access(1'b0, ADDR_CONTROL, 32'd0, data, error);
    if (error !== 1'b0 || data !== 32'd0)
      board.error(cycle, $sformatf("CONTROL reads 0x%08h with pslverr %b after an APB reset, expected 0 without", data, error));
    if (u_apb.wait_cycles > 30)
      board.error(cycle, $sformatf("first access after the APB reset took %0d cycles", u_apb.wait_cycles));
    while (cycle < reset_start + 32)
      @(posedge clk);
    board.injection_change_ends(ECC_NONE);
    expect_register(ADDR_ID, ID_VALUE, "ID after an APB reset");
    read_register(ADDR_STATUS, data);
    if (data[8] !== 1'b1 || data[1] !== 1'b1)
      board.error(cycle, $sformatf("STATUS reads 0x%08h after an APB reset, expected bits 1 and 8 kept", data));
    if (board.lines_read[0] + board.lines_read[1] + u_source0.total_lines + u_source1.total_lines == lines_before)
      board.error(cycle, "traffic stopped during the APB reset");

    // later lines clean
    wait_cycles(1000);
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    quiesce(6000);
    check_counters("after the APB reset");
    check_free_pages("after the APB reset");
    $display("apb reset: %0d uncorrectable lines read, %0d of them around the changes", board.uncorrectable_seen, board.uncorrectable_unsure);
  endtask

  // APB RESET TIMING
  localparam int APB_RESET_HOLD = 16;          // apb_pclk cycles in reset after apb_presetn rises, at least
  localparam int APB_RESET_EXIT = 20;          // and at most
  localparam realtime EDGE_GUARD = 0.02ns;     // pulse edges keep this far from every clock edge

  realtime clk_rise_time;
  realtime clk_period_time;

  initial begin
    clk_rise_time = 0.0;
    clk_period_time = 0.0;
  end

  always @(posedge clk) begin
    clk_period_time = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // Number of clk rising edges from `from` to `to`, both ahead of now, so that a pulse can be placed
  // before it is driven.
  function automatic int clk_rises_between(realtime from, realtime to);
    int first;
    int last;
    first = int'($ceil((from - clk_rise_time) / clk_period_time));
    last = int'($floor((to - clk_rise_time) / clk_period_time));
    return last < first ? 0 : last - first + 1;
  endfunction

  // Last apb_pclk edge after the rise of apb_presetn at which an access to ID or to an unused address,
  // set up on edge `setup_after_rise`, may get pready. The APB side answers these in the first cycle of
  // the access phase once it has left reset.
  function automatic int at_once_limit(int setup_after_rise);
    return (setup_after_rise > APB_RESET_EXIT ? setup_after_rise : APB_RESET_EXIT) + 1;
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_CORRECTED: return "CORRECTED_COUNT";
      ADDR_UNCORRECTABLE: return "UNCORRECTABLE_COUNT";
      ADDR_OVERSIZE: return "OVERSIZE_COUNT";
      ADDR_FRAMING: return "FRAMING_COUNT";
      ADDR_FREE_PAGES: return "FREE_PAGES";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // APB RESET ABANDON
  // A read of CORRECTED_COUNT waits on the handshake when apb_presetn falls for 10 apb_pclk cycles.
  // The requester drops it at the fall and starts a read whose setup phase is sampled on edge
  // `start_edge` after the fall. That read must wait until the APB side has left reset.
  task automatic abandon_trial(input int abandon_cycle, input real offset_ns, input int start_edge, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    logic [31:0] unused;
    logic unused_error;
    bit abandoned;
    int fall_edge;
    int rise_edge;
    int after_rise;
    string name;
    name = $sformatf("read of %s set up on edge %0d after the fall of apb_presetn, with the abandoned read %0.1f ns into access cycle %0d",
                     register_name(address), start_edge, offset_ns, abandon_cycle);

    @(posedge apb_pclk);
    fork
      begin
        u_apb.access(1'b0, ADDR_CORRECTED, 32'd0, unused, unused_error);
        abandoned = u_apb.abandoned;
      end
      begin
        repeat (2) @(posedge apb_pclk);
        #((abandon_cycle - 1) * 5ns + offset_ns * 1ns);
        fall_edge = u_apb.edge_count;
        apb_presetn = 1'b0;
        #50ns;
        rise_edge = u_apb.edge_count;
        apb_presetn = 1'b1;
      end
      begin
        @(negedge apb_presetn);
        repeat (start_edge - 1) @(posedge apb_pclk);
        #1ns;
        u_apb.access_held(1'b0, address, 32'd0, data, error);
      end
    join
    after_rise = u_apb.end_edge - rise_edge + 1;
    $display("apb reset abandon: %s: setup on edge %0d and pready on edge %0d after the fall, apb_presetn rose before edge %0d, prdata 0x%08h, pslverr %b",
             name, u_apb.setup_edge - fall_edge + 1, u_apb.end_edge - fall_edge + 1, rise_edge - fall_edge + 1, data, error);

    // the new read
    if (!abandoned)
      board.error(cycle, $sformatf("%s: the read of CORRECTED_COUNT completed before apb_presetn fell, so nothing was abandoned", name));
    if (u_apb.setup_edge - fall_edge + 1 != start_edge)
      board.error(cycle, $sformatf("%s: setup phase sampled on edge %0d after the fall instead", name, u_apb.setup_edge - fall_edge + 1));
    if (u_apb.timed_out) begin
      board.error(cycle, $sformatf("APB reset alone: %s got no pready in %0d apb_pclk cycles", name, u_apb.wait_cycles));
    end
    else if (u_apb.end_edge < rise_edge) begin
      board.error(cycle, $sformatf("APB reset alone: %s got pready in access cycle %0d, with apb_presetn low (prdata 0x%08h, pslverr %b); an access started in reset must wait with pready low until the APB side has left reset",
                                   name, u_apb.wait_cycles, data, error));
    end
    else if (after_rise < APB_RESET_HOLD + 1) begin
      board.error(cycle, $sformatf("APB reset alone: %s got pready %0d apb_pclk cycles after apb_presetn rose, while the APB side is still held in reset (%0d cycles at least)",
                                   name, after_rise, APB_RESET_HOLD));
    end
    else if (after_rise > at_once_limit(u_apb.setup_edge - rise_edge + 1)) begin
      board.error(cycle, $sformatf("APB reset alone: %s got pready %0d apb_pclk cycles after apb_presetn rose, limit %0d (%0d to leave reset and the first access cycle)",
                                   name, after_rise, at_once_limit(u_apb.setup_edge - rise_edge + 1), APB_RESET_EXIT));
    end
    if (!u_apb.timed_out) begin
      if (address == ADDR_ID && (error !== 1'b0 || data !== ID_VALUE))
        board.error(cycle, $sformatf("APB registers: %s returned 0x%08h with pslverr %b, expected 0x%08h without", name, data, error, ID_VALUE));
      if (address != ADDR_ID && (error !== 1'b1 || data !== 32'd0))
        board.error(cycle, $sformatf("APB registers: %s returned 0x%08h with pslverr %b, expected 0 with pslverr for an unknown address", name, data, error));
    end

    // the next access, within the bound after the APB side leaves reset
    u_apb.access(1'b0, ADDR_ID, 32'd0, data, error);
    after_rise = u_apb.end_edge - rise_edge + 1;
    if (u_apb.timed_out || after_rise > at_once_limit(u_apb.setup_edge - rise_edge + 1))
      board.error(cycle, $sformatf("APB reset alone: read of ID after the %s got pready %0d apb_pclk cycles after apb_presetn rose, limit %0d",
                                   name, after_rise, at_once_limit(u_apb.setup_edge - rise_edge + 1)));
    else if (error !== 1'b0 || data !== ID_VALUE)
      board.error(cycle, $sformatf("APB registers: read of ID after the %s returned 0x%08h with pslverr %b", name, data, error));
    expect_register(ADDR_CONTROL, 32'd0, {"CONTROL after the ", name});
    repeat (4) @(posedge apb_pclk);
  endtask

  task automatic run_apb_reset_abandon();
    real offsets[2] = '{1.2, 3.4};
    logic [31:0] status;
    watchdog_cycles = cycle + 20000;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    read_register(ADDR_STATUS, status);
    u_apb.drop_at_reset = 1'b1;

    // edges 2 and 3 after the fall
    for (int abandon_cycle = 1; abandon_cycle <= 2; abandon_cycle++)
      foreach (offsets[index])
        for (int start_edge = 2; start_edge <= 3; start_edge++) begin
          abandon_trial(abandon_cycle, offsets[index], start_edge, ADDR_ID);
          abandon_trial(abandon_cycle, offsets[index], start_edge, 12'h00C);
        end

    // later starts
    abandon_trial(1, 1.4, 4, ADDR_ID);
    abandon_trial(2, 1.4, 4, 12'h00C);
    abandon_trial(1, 1.4, 6, 12'h00C);
    abandon_trial(2, 1.4, 5, ADDR_ID);

    u_apb.drop_at_reset = 1'b0;
    expect_register(ADDR_STATUS, status, "STATUS after the APB resets");
    check_free_pages("after the APB resets");
  endtask

  // APB RESET RELEASE
  // With no access in progress, apb_presetn falls `fall_ns` after an apb_pclk edge, stays low over
  // `low_edges` edges and rises `rise_ns` after the last of them. A read of ID set up on the fourth edge
  // after the fall waits in its access phase. Returns the edge after the rise at which pready was sampled.
  localparam int RELEASE_SETUP_EDGE = 4;

  task automatic release_trial(input int low_edges, input real fall_ns, input real rise_ns, output int after_rise);
    logic [31:0] data;
    logic error;
    int fall_edge;
    int rise_edge;
    int setup_after_fall;
    string name;
    name = $sformatf("read of ID set up on edge %0d after the fall of apb_presetn, which stayed low over %0d edges, falling %0.1f ns and rising %0.1f ns after an edge",
                     RELEASE_SETUP_EDGE, low_edges, fall_ns, rise_ns);

    @(posedge apb_pclk);
    fork
      begin
        #(fall_ns * 1ns);
        fall_edge = u_apb.edge_count;
        apb_presetn = 1'b0;
        repeat (low_edges) @(posedge apb_pclk);
        #(rise_ns * 1ns);
        rise_edge = u_apb.edge_count;
        apb_presetn = 1'b1;
      end
      begin
        @(negedge apb_presetn);
        repeat (RELEASE_SETUP_EDGE - 1) @(posedge apb_pclk);
        #1ns;
        u_apb.access_held(1'b0, ADDR_ID, 32'd0, data, error);
      end
    join
    setup_after_fall = u_apb.setup_edge - fall_edge + 1;
    after_rise = u_apb.end_edge - rise_edge + 1;
    $display("apb reset release: %s: pready on edge %0d after the rise, prdata 0x%08h, pslverr %b",
             name, after_rise, data, error);

    if (setup_after_fall != RELEASE_SETUP_EDGE)
      board.error(cycle, $sformatf("%s: setup phase sampled on edge %0d after the fall instead", name, setup_after_fall));
    if (u_apb.timed_out)
      board.error(cycle, $sformatf("APB reset alone: the read of ID waiting in reset got no pready in %0d apb_pclk cycles; %s",
                                   u_apb.wait_cycles, name));
    else if (u_apb.end_edge < rise_edge)
      board.error(cycle, $sformatf("APB reset alone: the read of ID waiting in reset got pready with apb_presetn low, in access cycle %0d; %s",
                                   u_apb.wait_cycles, name));
    else if (after_rise < APB_RESET_HOLD + 1)
      board.error(cycle, $sformatf("APB reset alone: the read of ID waiting in reset got pready on edge %0d after apb_presetn rose, while the APB side is still held in reset (%0d cycles at least); %s",
                                   after_rise, APB_RESET_HOLD, name));
    else if (after_rise > at_once_limit(u_apb.setup_edge - rise_edge + 1))
      board.error(cycle, $sformatf("APB reset alone: the read of ID waiting in reset must get pready by edge %0d after apb_presetn rises (%0d cycles to leave reset), and got it on edge %0d; %s",
                                   at_once_limit(u_apb.setup_edge - rise_edge + 1), APB_RESET_EXIT, after_rise, name));
    if (!u_apb.timed_out && (error !== 1'b0 || data !== ID_VALUE))
      board.error(cycle, $sformatf("APB reset alone: the read of ID waiting in reset returned 0x%08h with pslverr %b, expected 0x%08h without; %s",
                                   data, error, ID_VALUE, name));
    repeat (4) @(posedge apb_pclk);
  endtask

  task automatic run_apb_reset_release();
    real fall_offsets[4] = '{0.2, 1.6, 3.1, 4.8};
    real rise_offsets[3] = '{0.3, 2.4, 4.7};
    int after_rise;
    int edges[$];
    int earliest;
    int latest;
    watchdog_cycles = cycle + 20000;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;

    // eight edges low, every pair of offsets
    foreach (fall_offsets[fall])
      foreach (rise_offsets[rise]) begin
        release_trial(8, fall_offsets[fall], rise_offsets[rise], after_rise);
        edges.push_back(after_rise);
      end

    // shorter and longer pulses
    foreach (rise_offsets[rise]) begin
      release_trial(4, fall_offsets[rise], rise_offsets[rise], after_rise);
      edges.push_back(after_rise);
      release_trial(17, fall_offsets[rise + 1], rise_offsets[rise], after_rise);
      edges.push_back(after_rise);
    end

    earliest = edges[0];
    latest = edges[0];
    foreach (edges[index]) begin
      earliest = edges[index] < earliest ? edges[index] : earliest;
      latest = edges[index] > latest ? edges[index] : latest;
    end
    $display("apb reset release: %0d trials, pready on edges %0d to %0d after the rise of apb_presetn, limit %0d",
             edges.size(), earliest, latest, APB_RESET_EXIT + 1);
  endtask

  // APB RESET SHORT PULSE
  logic [31:0] kept_values[5];               // read before the pulses, and kept by any APB reset
  localparam logic [11:0] KEPT_ADDRESSES[5] = '{ADDR_STATUS, ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_OVERSIZE, ADDR_FRAMING};

  // A pulse on apb_presetn that falls `offset_ns` after the edge that samples the setup phase of a
  // read, which the requester drops at the fall. The read starts at a later edge when a clk edge
  // would come too close to the pulse edges, or would fall inside a pulse that must hold none.
  task automatic short_pulse(input real offset_ns, input real width_ns, input bit clk_inside, input bit with_read,
                             input logic [11:0] address, output int rise_edge, output string name);
    logic [31:0] unused;
    logic unused_error;
    realtime fall_time;
    realtime rise_time;
    int fall_cycle;
    int fall_edge;
    int clk_rises;
    int pclk_rises;
    bit placed;
    placed = 1'b0;
    for (int attempt = 0; attempt < 16 && !placed; attempt++) begin
      @(posedge apb_pclk);
      fall_time = $realtime + 10ns + offset_ns * 1ns;
      rise_time = fall_time + width_ns * 1ns;
      if (clk_inside)
        placed = clk_rises_between(fall_time - EDGE_GUARD, fall_time + EDGE_GUARD) == 0
                 && clk_rises_between(rise_time - EDGE_GUARD, rise_time + EDGE_GUARD) == 0;
      else
        placed = clk_rises_between(fall_time - EDGE_GUARD, rise_time + EDGE_GUARD) == 0;
    end
    if (!placed)
      fail_now($sformatf("no place found for an apb_presetn pulse of %0.2f ns", width_ns));

    fork
      begin
        if (with_read)
          u_apb.access(1'b0, address, 32'd0, unused, unused_error);
      end
      begin
        #(fall_time - $realtime);
        fall_cycle = cycle;
        fall_edge = u_apb.edge_count;
        apb_presetn = 1'b0;
        #(rise_time - $realtime);
        clk_rises = cycle - fall_cycle;
        pclk_rises = u_apb.edge_count - fall_edge;
        rise_edge = u_apb.edge_count;
        apb_presetn = 1'b1;
      end
    join
    name = $sformatf("apb_presetn pulse %0.3f to %0.3f ns after %s (%0d clk and %0d apb_pclk rising edges inside)",
                     offset_ns, offset_ns + width_ns, with_read ? {"the edge that sampled the setup phase of a read of ", register_name(address)}
                                                                : "an apb_pclk edge, the APB side idle", clk_rises, pclk_rises);
    $display("apb reset short pulse: %0.3f to %0.3f ns, last clk edge at %0.3f ns, %s", fall_time, rise_time, clk_rise_time, name);
    if (with_read && !u_apb.abandoned)
      board.error(cycle, $sformatf("%s: the read completed before the pulse", name));
    if (clk_inside ? clk_rises == 0 || pclk_rises != 0 : clk_rises != 0 || pclk_rises != 1)
      board.error(cycle, $sformatf("%s: the pulse was not placed as planned", name));
  endtask

  // After a pulse the APB side has reset in full (the read of ID waits until it leaves reset, and
  // CONTROL reads 0) or nothing happened (ID answers at once and CONTROL keeps its value). STATUS
  // and the counters keep their values either way.
  task automatic check_after_pulse(input int rise_edge, input logic [31:0] control_before, input string name, output bit hung);
    logic [31:0] data;
    logic error;
    int after_rise;
    int limit;
    bit reset_seen;
    wait_cycles(40);
    u_apb.access(1'b0, ADDR_ID, 32'd0, data, error);
    after_rise = u_apb.end_edge - rise_edge + 1;
    limit = at_once_limit(u_apb.setup_edge - rise_edge + 1);
    hung = u_apb.timed_out || after_rise > limit;
    if (hung) begin
      board.error(cycle, $sformatf("Resets: following an %s, the read of ID 40 clk cycles later got %s; the pulse must give a full APB reset or nothing, and the access must complete within %0d apb_pclk cycles (%0d cycles after apb_presetn rises if the APB side reset)",
                                   name, u_apb.timed_out ? $sformatf("no pready in %0d apb_pclk cycles", u_apb.wait_cycles)
                                                         : $sformatf("pready %0d apb_pclk cycles after apb_presetn rose", after_rise),
                                   APB_ACCESS_MAX, limit));
      return;
    end
    if (error !== 1'b0 || data !== ID_VALUE)
      board.error(cycle, $sformatf("APB registers: read of ID following an %s returned 0x%08h with pslverr %b", name, data, error));

    // full reset or nothing
    reset_seen = after_rise > APB_RESET_HOLD;
    if (!reset_seen && u_apb.wait_cycles > 1 + APB_IDLE_RETURN)
      board.error(cycle, $sformatf("Resets: following an %s, the read of ID took %0d cycles of access phase and ended %0d apb_pclk cycles after apb_presetn rose, which is neither an answer at once nor the end of an APB reset",
                                   name, u_apb.wait_cycles, after_rise));
    read_register(ADDR_CONTROL, data);
    if (reset_seen && data !== 32'd0)
      board.error(cycle, $sformatf("APB reset alone: an %s reset the APB side (ID waited until %0d apb_pclk cycles after the rise) but CONTROL reads 0x%08h; an APB reset returns CONTROL to 0 in the core as well, so the pulse gave neither a full reset nor nothing",
                                   name, after_rise, data));
    if (!reset_seen && data !== control_before)
      board.error(cycle, $sformatf("Resets: an %s was missed by the APB side (ID answered in %0d cycles) but CONTROL reads 0x%08h, not 0x%08h; a missed pulse must leave everything as it was, and a full reset would have reset the APB side too",
                                   name, u_apb.wait_cycles, data, control_before));
    if (reset_seen)
      $display("apb reset short pulse: full APB reset, CONTROL 0x%08h before and 0x%08h after", control_before, data);
    else
      $display("apb reset short pulse: APB side untouched, CONTROL 0x%08h before and 0x%08h after", control_before, data);
    foreach (KEPT_ADDRESSES[index]) begin
      read_register(KEPT_ADDRESSES[index], data);
      if (data !== kept_values[index])
        board.error(cycle, $sformatf("APB reset alone: %s reads 0x%08h following an %s, expected 0x%08h as before", register_name(KEPT_ADDRESSES[index]), data, name, kept_values[index]));
    end
  endtask

  // A full APB reset ends a hang, so the sweep can go on.
  task automatic recover_apb();
    logic [31:0] data;
    logic error;
    apb_reset(3);
    u_apb.access(1'b0, ADDR_ID, 32'd0, data, error);
    if (u_apb.timed_out || data !== ID_VALUE)
      fail_now("the APB side did not recover after a full APB reset");
  endtask

  task automatic run_apb_reset_short_pulse();
    pktbuf_packet packets[$];
    int lengths[$];
    real main_pulses[8][2];
    real mirror_pulses[3][2];
    logic [31:0] control;
    logic [11:0] address;
    int rise_edge;
    string name;
    bit hung;
    int hangs;
    watchdog_cycles = cycle + 30000;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;

    // corrected lines, so that STATUS and a counter are not 0
    write_register(ADDR_STATUS, 32'h0000_000F);
    set_control(32'd1);
    lengths = '{192, 64};
    write_and_take(0, lengths, packets);
    set_control(32'd0);
    foreach (packets[index])
      u_qm.request(index % 2, packets[index].handle);
    wait_reads_done(2000);
    release_all(packets);
    quiesce(2000);
    check_counters("before the pulses");
    foreach (KEPT_ADDRESSES[index])
      read_register(KEPT_ADDRESSES[index], kept_values[index]);
    if (kept_values[0] !== 32'h0000_0101)
      board.error(cycle, $sformatf("STATUS reads 0x%08h after corrected lines, expected 0x00000101", kept_values[0]));

    // pulses that hold a clk edge and no apb_pclk edge
    main_pulses = '{'{0.1, 1.6}, '{0.1, 4.4}, '{0.5, 3.0}, '{1.0, 2.2}, '{1.6, 3.3}, '{2.2, 1.6}, '{2.6, 2.3}, '{3.3, 1.6}};
    u_apb.drop_at_reset = 1'b1;
    hangs = 0;
    foreach (main_pulses[index]) begin
      control = 32'(1 + index % 3);
      set_control(control);
      address = index % 2 == 0 ? ADDR_OVERSIZE : ADDR_FREE_PAGES;
      short_pulse(main_pulses[index][0], main_pulses[index][1], 1'b1, 1'b1, address, rise_edge, name);
      check_after_pulse(rise_edge, control, name, hung);
      if (hung) begin
        hangs++;
        recover_apb();
      end
    end

    // pulses of 250 ps around an apb_pclk edge, between two clk edges, in the first access cycle of a
    // read and with the APB side idle
    mirror_pulses = '{'{4.875, 0.25}, '{4.9, 0.2}, '{4.85, 0.25}};
    foreach (mirror_pulses[index]) begin
      control = 32'(3 - index % 3);
      set_control(control);
      short_pulse(mirror_pulses[index][0], mirror_pulses[index][1], 1'b0, index != 1, ADDR_FREE_PAGES, rise_edge, name);
      check_after_pulse(rise_edge, control, name, hung);
      if (hung) begin
        hangs++;
        recover_apb();
      end
    end
    u_apb.drop_at_reset = 1'b0;
    $display("apb reset short pulse: %0d of %0d pulses hung the APB side", hangs, $size(main_pulses) + $size(mirror_pulses));

    // back to normal
    set_control(32'd0);
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after the pulses");
    check_counters("after the pulses");
    check_free_pages("after the pulses");
  endtask

  // EXHAUSTION
  task automatic run_exhaustion();
    pktbuf_packet held[$];
    logic [31:0] free_pages;
    int last_port;
    int count;
    int expected_handle;
    int low_handle;
    int high_handle;
    int index;
    int start;
    int quiet;
    int last_count;
    watchdog_cycles = 12000;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    size_mode = SIZES_FIXED;
    fixed_length = LINE_BYTES;

    // fill the buffer
    feeding[0] = 1'b1;
    feeding[1] = 1'b1;
    quiet = 0;
    last_count = 0;
    while (quiet < 150) begin
      @(posedge clk);
      if (board.live.num() != last_count) begin
        last_count = board.live.num();
        quiet = 0;
      end
      else begin
        quiet++;
      end
    end
    if (board.live_pages != PAGES)
      board.error(cycle, $sformatf("buffer stalled with %0d pages in packets, expected %0d", board.live_pages, PAGES));
    if (!wr0_tvalid || !wr1_tvalid)
      board.error(cycle, "a write port is not waiting while the buffer is full");
    read_register(ADDR_FREE_PAGES, free_pages);
    if (free_pages !== 32'd0)
      board.error(cycle, $sformatf("FREE_PAGES reads %0d with the buffer full", free_pages));
    while (board.published.size() > 0)
      held.push_back(board.published.pop_front());

    // one free page at a time
    last_port = -1;
    for (int round = 0; round < 12; round++) begin
      index = (round * 37) % held.size();
      expected_handle = held[index].handle;
      held.delete(index);
      count = board.published_count[0] + board.published_count[1];
      u_qm.release_reference(expected_handle);
      start = cycle;
      while (board.published_count[0] + board.published_count[1] == count && cycle - start < 300)
        @(posedge clk);
      wait_cycles(40);
      if (board.published_count[0] + board.published_count[1] != count + 1) begin
        board.error(cycle, $sformatf("one freed page gave %0d publications, expected 1",
                                     board.published_count[0] + board.published_count[1] - count));
      end
      else begin
        held.push_back(board.published.pop_front());
        if (held[$].handle != expected_handle)
          board.error(cycle, $sformatf("the only free page was %0d but handle %0d was published", expected_handle, held[$].handle));
        if (held[$].source_port == last_port)
          board.error(cycle, $sformatf("write port %0d got the single free page twice in a row", last_port));
        last_port = held[$].source_port;
      end
    end

    // two free pages at once
    count = board.published_count[0] + board.published_count[1];
    low_handle = held[3].handle < held[200].handle ? held[3].handle : held[200].handle;
    high_handle = held[3].handle < held[200].handle ? held[200].handle : held[3].handle;
    u_qm.release_reference(held[3].handle);
    u_qm.release_reference(held[200].handle);
    held.delete(200);
    held.delete(3);
    wait_cycles(200);
    if (board.published_count[0] + board.published_count[1] != count + 2) begin
      board.error(cycle, "two freed pages did not give two publications");
    end
    else begin
      foreach (board.published[position])
        if (board.published[position].handle != (board.published[position].source_port == 0 ? low_handle : high_handle))
          board.error(cycle, $sformatf("write port %0d got page %0d of the free pages %0d and %0d", board.published[position].source_port,
                                       board.published[position].handle, low_handle, high_handle));
    end

    // read back and free
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    read_port_policy = PORT_RANDOM;
    release_policy = RELEASE_AFTER_READ;
    auto_read = 1'b1;
    foreach (held[index])
      if (board.live.exists(held[index].handle) && board.live[held[index].handle] == held[index])
        board.published.push_back(held[index]);
    held.delete();
    quiesce(9000);
    check_free_pages("after the exhaustion");

    // allocation order from known free pages
    check_allocation_order();
  endtask

  // With every page in a packet or taken ahead by a write port, the free pages are exactly the ones
  // released. A port first uses the three pages it took ahead, then port 1 gets the free pages from the
  // top down and port 0 from the bottom up. The released pages put the highest free page of a word at
  // bit 31, 30 or 29 with lower pages free in the same word, in several words.
  task automatic check_allocation_order();
    localparam int LOW_PAGES = 3;
    int wanted[$] = '{479, 471, 460, 413, 412, 319, 318, 297, 191, 183, 160, 93, 87, 70, 31, 23, 5, 2, 1};
    pktbuf_packet fill[$];
    pktbuf_packet by_page[int];
    pktbuf_packet packets[$];
    int lengths[$];
    int released[$];
    int expected;
    int port1_packets;
    int port0_packets;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;

    // every free page into a one-line packet
    for (int count = 0; count < IDLE_FREE_PAGES; count++)
      lengths.push_back(LINE_BYTES);
    write_and_take(0, lengths, fill);
    quiesce(2000);
    check_free_pages("with the buffer filled by write port 0");
    foreach (fill[index])
      by_page[fill[index].handle] = fill[index];

    // release the chosen pages
    foreach (wanted[index])
      if (by_page.exists(wanted[index])) begin
        released.push_back(wanted[index]);
        u_qm.release_reference(wanted[index]);
        by_page.delete(wanted[index]);
      end
    quiesce(2000);
    check_free_pages("with the chosen pages released");
    released.rsort();
    $display("allocation order: free pages %s", number_list(released));

    // port 1 down to word 2, one packet at a time, leaving the lowest pages to port 0
    port1_packets = released.size() - LOW_PAGES;
    for (int index = 0; index < port1_packets; index++) begin
      packets.delete();
      lengths = '{LINE_BYTES};
      write_and_take(1, lengths, packets);
      fill.push_back(packets[0]);
      expected = index < 3 ? -1 : released[index - 3];
      if (expected >= 0 && packets[0].handle != expected)
        board.error(cycle, $sformatf("write port 1 packet %0d after the releases got page %0d, expected %0d (highest free)", index, packets[0].handle, expected));
      if (expected < 0 && packets[0].handle inside {released})
        board.error(cycle, $sformatf("write port 1 packet %0d used freed page %0d before its three pages taken ahead", index, packets[0].handle));
    end

    // port 0 from the bottom, after port 1 has taken three more ahead
    port0_packets = 3 + LOW_PAGES;
    released = released[port1_packets:$];
    released.sort();
    for (int index = 0; index < port0_packets; index++) begin
      packets.delete();
      lengths = '{LINE_BYTES};
      write_and_take(0, lengths, packets);
      fill.push_back(packets[0]);
      expected = index < 3 ? -1 : released[index - 3];
      if (expected >= 0 && packets[0].handle != expected)
        board.error(cycle, $sformatf("write port 0 packet %0d after the releases got page %0d, expected %0d (lowest free)", index, packets[0].handle, expected));
      if (expected < 0 && packets[0].handle inside {released})
        board.error(cycle, $sformatf("write port 0 packet %0d used freed page %0d before its three pages taken ahead", index, packets[0].handle));
    end
    quiesce(2000);
    expect_register(ADDR_FREE_PAGES, 32'd0, "FREE_PAGES with every released page taken again");

    // read back and free
    foreach (fill[index])
      if (board.live.exists(fill[index].handle) && board.live[fill[index].handle] == fill[index])
        board.published.push_back(fill[index]);
    read_port_policy = PORT_RANDOM;
    release_policy = RELEASE_AFTER_READ;
    auto_read = 1'b1;
    quiesce(9000);
    check_free_pages("after the allocation order");
  endtask

  // CONTENTION
  // Lines of one continuous read stream per port, and the cycles of its first and last line.
  bit stream_watch;
  int stream_first[2];
  int stream_last[2];
  int stream_lines[2];

  initial stream_watch = 1'b0;

  always @(posedge clk) begin
    if (stream_watch) begin
      if (rd0_tvalid === 1'b1) begin
        if (stream_lines[0] == 0)
          stream_first[0] = cycle;
        stream_last[0] = cycle;
        stream_lines[0]++;
      end
      if (rd1_tvalid === 1'b1) begin
        if (stream_lines[1] == 0)
          stream_first[1] = cycle;
        stream_last[1] = cycle;
        stream_lines[1]++;
      end
    end
  end

  // Both read ports read the same 19-line packets, starting on the same edge, so every line meets the
  // other port's copy on its bank. A 19-line packet on pages p to p + 2 ends with line 2 of page p + 2,
  // in slice p mod 4, on the bank where the next packet starts when that one begins on a page equal to
  // p modulo 4. Each port then has two lines in a row on one bank at every such packet boundary, and one
  // of the four reads loses twice. The lines behind it wait in the realignment buffers. One group of
  // packets for each slice.
  task automatic run_contention();
    localparam int GROUP = 4;
    pktbuf_packet chain[4][$];
    pktbuf_packet long_packets[$];
    pktbuf_packet spacers[$];
    pktbuf_packet packets[$];
    pktbuf_packet written[$];
    pktbuf_packet held[$];
    int lengths[$];
    int page;
    watchdog_cycles = 24000;
    normal_settings();
    egress_hold(0, 1'b1);
    egress_hold(1, 1'b1);
    release_policy = RELEASE_NONE;
    auto_read = 1'b0;

    check_bank_order(held);

    // 19-line packets on pages 4n + s to 4n + s + 2 with one-page packets between them
    page = 0;
    foreach (held[index])
      if (held[index].source_port == 0)
        page++;
    for (int slice = 0; slice < 4; slice++) begin
      if (slice > 0) begin
        lengths = '{LINE_BYTES};
        packets.delete();
        write_and_take(0, lengths, packets);
        spacers.push_back(packets[0]);
        page++;
      end
      for (int index = 0; index < GROUP; index++) begin
        lengths = '{19 * LINE_BYTES - 4 * (GROUP * slice + index), PAGE_LINES * LINE_BYTES - index};
        packets.delete();
        write_and_take(0, lengths, packets);
        chain[slice].push_back(packets[0]);
        long_packets.push_back(packets[0]);
        spacers.push_back(packets[1]);
        if (packets[0].handle != page || packets[1].handle != page + 3)
          board.error(cycle, $sformatf("packets of write port 0 after reset got handles %0d and %0d, expected %0d and %0d (lowest free pages)",
                                       packets[0].handle, packets[1].handle, page, page + 3));
        page += 4;
      end
    end

    // The egresses have held their credits since reset, so both engines start on the first credit.
    for (int slice = 0; slice < 4; slice++)
      for (int round = 0; round < 2; round++)
        foreach (chain[slice][index]) begin
          u_qm.request(0, chain[slice][index].handle);
          u_qm.request(1, chain[slice][index].handle);
        end
    wait_cycles(REQUEST_TO_FIRST_LINE + 20);
    stream_lines = '{0, 0};
    stream_watch = 1'b1;
    egress_hold(0, 1'b0);
    egress_hold(1, 1'b0);
    wait_reads_done(4000);
    stream_watch = 1'b0;

    // Issue runs at one line per cycle, and a line leaves at most two cycles later than it would
    // without contention, so each stream has at most that many idle cycles in all.
    for (int port = 0; port < 2; port++) begin
      $display("rd%0d stream under contention: %0d lines in %0d cycles", port, stream_lines[port], stream_last[port] - stream_first[port] + 1);
      if (stream_last[port] - stream_first[port] + 1 - stream_lines[port] > CONTENTION_DELAY)
        board.error(cycle, $sformatf("rd%0d stream of %0d lines took %0d cycles, more than %0d over one line per cycle", port,
                                     stream_lines[port], stream_last[port] - stream_first[port] + 1, CONTENTION_DELAY));
    end

    // the same reads with both write ports writing
    starve_engine(0, 0, held);
    starve_engine(1, 0, held);
    foreach (chain[slice, index]) begin
      u_qm.request(0, chain[slice][index].handle);
      u_qm.request(1, chain[slice][index].handle);
    end
    wait_cycles(REQUEST_TO_FIRST_LINE + 20);
    for (int index = 0; index < 8; index++) begin
      written.push_back(new_packet(0, 19 * LINE_BYTES));
      send(0, written[$]);
      written.push_back(new_packet(1, 9 * LINE_BYTES + index));
      send(1, written[$]);
    end
    egress_hold(0, 1'b0);
    egress_hold(1, 1'b0);
    wait_reads_done(4000);
    while (!sources_idle() || board.awaiting_total() > 0)
      @(posedge clk);
    foreach (written[index]) begin
      foreach (board.published[position])
        if (board.published[position] == written[index]) begin
          board.published.delete(position);
          break;
        end
      u_qm.request(index % 2, written[index].handle);
    end
    wait_reads_done(4000);

    // tie order, with a model of the bank arbitration
    check_read_order(held);

    release_all(long_packets);
    release_all(spacers);
    release_all(held);
    release_all(written);
    quiesce(4000);
    check_free_pages("after the contention run");

    check_full_write_queue();
    check_slice_room();
  endtask

  // Write a packet until one lands on a page of the given residue modulo 4 (any for -1). The packets
  // that miss are kept until the end of the run. A packet of an even number of pages is followed by a
  // one-line packet after a miss, so that the next try lands on the other parity.
  task automatic write_on_residue(input int port, input int length, input int residue, output pktbuf_packet packet,
                                  ref pktbuf_packet spare[$]);
    pktbuf_packet packets[$];
    int lengths[$];
    for (int attempt = 0; attempt < 8; attempt++) begin
      packets.delete();
      lengths = '{length};
      write_and_take(port, lengths, packets);
      packet = packets[0];
      if (residue < 0 || packet.handle % SLICES == residue)
        return;
      spare.push_back(packet);
      if (packet.pages() % 2 == 0) begin
        packets.delete();
        lengths = '{LINE_BYTES};
        write_and_take(port, lengths, packets);
        spare.push_back(packets[0]);
      end
    end
    board.error(cycle, $sformatf("no packet of %0d bytes landed on a page of residue %0d modulo 4", length, residue));
  endtask

  // BANK ORDER
  // One-line writes of both write ports meet on one bank, alone or behind a burst of reads that takes the
  // bank for one or two cycles, so that the writes go by the write turn or by age. A write that waits at its
  // bank is published that many cycles later, and a model of the bank arbitration gives the waits. The run
  // starts right after reset, where both turns of every slice are at port 0 and pages come in allocation
  // order (port 0 from page 0 up, port 1 from the top down), so the bench can aim each write at a slice.
  localparam int WRITE_TO_PUBLISH_WEST = 9;   // edge of the line to publication, bank free
  localparam int WRITE_TO_PUBLISH_EAST = 10;
  localparam int CREDIT_TO_MEETING = 10;      // burst start to the publication of an east write meeting line 0
  localparam int ORDER_ROUNDS = 48;

  task automatic check_bank_order(ref pktbuf_packet held[$]);
    pktbuf_bank_model model;
    pktbuf_random random;
    pktbuf_packet targets[$];
    pktbuf_packet writes[$];
    bank_access_t access[$];
    bank_access_t entry;
    int lengths[$];
    int send_step[$];
    int next_page[2];
    int expected_page[$];
    int readers[2];
    int kind;
    int slice;
    int line;
    int target;
    int older;
    int fillers[2];
    int meet[2];
    int first_access[$];
    int page;
    int burst;
    int expected;
    int start;
    model = new();
    random = new(64'(seed) * 64'd7 + 64'd5);

    // one page to read of each residue
    lengths = '{512, 512, 512, 512};
    write_and_take(1, lengths, targets);
    next_page = '{0, PAGES - 1 - targets.size()};

    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      // Kind 0 is a tie on a free bank and kind 1 a tie behind reads. In kinds 2 and 3 the older write
      // waits behind reads and the younger one comes 1 or 2 cycles later, with the turn on its side. In
      // kind 4 a 9-line packet of write port 1 puts line 7 of its first page and line 0 of the page below
      // into one slice. Reads hold line 7 at its bank, so line 8 queues behind it, and a write of port 0
      // reaches that slice as line 8 becomes the head.
      // Three rounds in four meet in slice 0, the others in a slice drawn at random.
      kind = random.range(0, 4);
      slice = random.chance(75) ? 0 : random.range(0, SLICES - 1);
      fillers[0] = (slice - next_page[0] % SLICES + SLICES) % SLICES;
      if (kind < 4) begin
        fillers[1] = (next_page[1] - slice + SLICES) % SLICES;
        line = 2 * random.range(0, 1);
      end
      else begin
        fillers[1] = (next_page[1] + 3 - slice + SLICES) % SLICES;
        line = 5 + 2 * random.range(0, 1);
      end
      target = 0;
      foreach (targets[index])
        if (line_slice(targets[index].handle, line) == slice)
          target = index;
      readers = '{-1, -1};
      if (kind > 0) begin
        readers[0] = random.chance(75) ? target : -1;
        readers[1] = readers[0] < 0 || random.chance(67) ? target : -1;
      end
      older = kind == 2 || kind == 3 ? 1 - model.write_turn[slice] : 0;
      meet[older] = line + (slice % 2 == 1 ? 0 : 1);
      meet[1 - older] = meet[older] + (kind == 2 || kind == 3 ? kind - 1 : 0);
      if (kind == 4) begin
        meet[1] = line + (slice % 2 == 1 ? 0 : 1) - 7;
        meet[0] = meet[1] + 7 + (readers[0] >= 0 && readers[1] >= 0 ? 3 : 2);
      end

      for (int port = 0; port < 2; port++)
        if (readers[port] >= 0)
          u_qm.request(port, targets[readers[port]].handle);
      wait_cycles(REQUEST_TO_FIRST_LINE + 20);

      // fillers first, far enough apart that neither publication nor credits hold a write back
      writes.delete();
      send_step.delete();
      expected_page.delete();
      for (int port = 0; port < 2; port++) begin
        for (int count = fillers[port]; count >= 0; count--) begin
          writes.push_back(new_packet(port, kind == 4 && port == 1 ? (PAGE_LINES + 1) * LINE_BYTES : LINE_BYTES));
          send_step.push_back(meet[port] - 1 - 6 * count - (count > 0 ? 3 * port : 0));
          expected_page.push_back(next_page[port]);
          next_page[port] += (port == 0 ? 1 : -1) * writes[$].pages();
        end
      end

      burst = 0;
      for (int step = -24; step < 12; step++) begin
        if (step == 0) begin
          burst = cycle;
          start_burst(readers[0] >= 0, readers[1] >= 0, PAGE_LINES);
        end
        foreach (writes[index])
          if (send_step[index] == step)
            send(writes[index].source_port, writes[index]);
        @(posedge clk);
      end
      start = cycle;
      while ((board.awaiting_total() > 0 || board.open_reads() > 0) && cycle - start < 400)
        @(posedge clk);

      // the model's cycles of every access
      access.delete();
      for (int port = 0; port < 2; port++)
        if (readers[port] >= 0)
          for (int position = 0; position < PAGE_LINES; position++) begin
            entry.write = 1'b0;
            entry.port = port;
            entry.slice = line_slice(targets[readers[port]].handle, position);
            entry.bank = line_bank(targets[readers[port]].handle, position);
            entry.arrival = burst + CREDIT_TO_MEETING + position;
            access.push_back(entry);
          end
      first_access.delete();
      foreach (writes[index]) begin
        if (writes[index].handle != expected_page[index])
          board.error(cycle, $sformatf("bank order: wr%0d packet got handle %0d, expected page %0d in allocation order",
                                       writes[index].source_port, writes[index].handle, expected_page[index]));
        if (writes[index].last_cycle - writes[index].first_cycle != writes[index].lines - 1)
          board.error(cycle, $sformatf("bank order: wr%0d took the %0d lines of handle %0d in %0d cycles", writes[index].source_port,
                                       writes[index].lines, writes[index].handle, writes[index].last_cycle - writes[index].first_cycle + 1));
        first_access.push_back(access.size());
        for (int position = 0; position < writes[index].lines; position++) begin
          page = writes[index].handle - (writes[index].source_port == 0 ? -1 : 1) * (position / PAGE_LINES);
          entry.write = 1'b1;
          entry.port = writes[index].source_port;
          entry.slice = line_slice(page, position);
          entry.bank = line_bank(page, position);
          entry.arrival = writes[index].first_cycle + position
                        + (entry.slice % 2 == 1 ? WRITE_TO_PUBLISH_EAST : WRITE_TO_PUBLISH_WEST);
          access.push_back(entry);
        end
      end
      model.run(access);
      foreach (writes[index]) begin
        expected = 0;
        for (int position = 0; position < writes[index].lines; position++)
          if (access[first_access[index] + position].grant > expected)
            expected = access[first_access[index] + position].grant;
        if (writes[index].publish_cycle != expected)
          board.error(cycle, $sformatf("bank order: round %0d, handle %0d of wr%0d (slice %0d, bank %0d) published at cycle %0d, expected %0d",
                                       round, writes[index].handle, writes[index].source_port, line_slice(writes[index].handle, 0),
                                       line_bank(writes[index].handle, 0), writes[index].publish_cycle, expected));
        foreach (board.published[position])
          if (board.published[position] == writes[index]) begin
            board.published.delete(position);
            break;
          end
        held.push_back(writes[index]);
      end
      wait_cycles(16);
    end

    $display("bank order: write ties won by wr0 %0d and wr1 %0d, older writes first against the turn %0d, cycles writes lost to reads %0d, deepest write queue %0d",
             model.write_ties[0], model.write_ties[1], model.older_over_turn, model.blocked_writes, model.deepest_write);
    if (model.write_ties[0] < 4 || model.write_ties[1] < 4 || model.older_over_turn < 4 || model.deepest_write < 2)
      board.error(cycle, "bank order: too few ties or age decisions to see the rule");
    held = {held, targets};
  endtask

  // FULL WRITE QUEUE
  // Both write ports send one-line packets that land on bank 0 of slice 0 while both read ports take that
  // bank for four cycles in a row, so both write queues of the slice fill. The reads are a 3-line packet on
  // a page of residue 2 and a packet on a page of residue 0, whose lines 2 and 0 meet on that bank. One-line
  // packets are written first and those on pages of residue 0 released, which leaves such pages as the ones
  // each port takes next once the three pages it holds ahead are used. Every packet is then read back.
  localparam int FILL_PACKETS = 40;
  localparam int STREAM_PACKETS = 8;
  localparam int STREAM_SEND_STEP = 2;       // first line of the stream at the bank with line 2 of the reads

  task automatic check_full_write_queue();
    pktbuf_bank_model model;
    pktbuf_packet fill[$];
    pktbuf_packet kept[$];
    pktbuf_packet freed[$];
    pktbuf_packet stream[$];
    pktbuf_packet reads[$];
    pktbuf_packet packet;
    bank_access_t access[$];
    bank_access_t entry;
    int lengths[$];
    int start;
    int burst;
    model = new();
    normal_settings();

    // reads waiting for their credits
    write_on_residue(0, 3 * LINE_BYTES, 2, packet, kept);
    reads.push_back(packet);
    write_on_residue(0, PAGE_LINES * LINE_BYTES, 0, packet, kept);
    reads.push_back(packet);
    starve_engine(0, 0, kept);
    starve_engine(1, 0, kept);
    for (int port = 0; port < 2; port++)
      foreach (reads[index])
        u_qm.request(port, reads[index].handle);

    // pages of residue 0 between held pages
    for (int index = 0; index < FILL_PACKETS; index++)
      lengths.push_back(LINE_BYTES);
    write_and_take(0, lengths, fill);
    write_and_take(1, lengths, fill);
    foreach (fill[index])
      if (fill[index].handle % SLICES == 0)
        freed.push_back(fill[index]);
      else
        kept.push_back(fill[index]);
    release_all(freed);
    while (!u_qm.idle())
      @(posedge clk);
    wait_cycles(100);
    check_free_pages("full write queue, after freeing pages of residue 0");

    // the pages held ahead first, then both streams from one edge against the reads
    for (int index = 0; index < PAGES_AHEAD + 2 * STREAM_PACKETS; index++)
      stream.push_back(new_packet(index % 2, LINE_BYTES));
    for (int index = 0; index < PAGES_AHEAD; index++)
      send(stream[index].source_port, stream[index]);
    while (!sources_idle() || board.awaiting_total() > 0)
      @(posedge clk);
    wait_cycles(16);
    burst = cycle;
    start_burst(1'b1, 1'b1, reads[0].lines + reads[1].lines);
    wait_cycles(STREAM_SEND_STEP);
    for (int index = PAGES_AHEAD; index < stream.size(); index++)
      send(stream[index].source_port, stream[index]);
    start = cycle;
    while (!sources_idle() || board.awaiting_total() > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        board.error(cycle, "full write queue: stream not published");
        break;
      end
    end

    // steering and depth, with the model on the measured arrivals
    foreach (stream[index]) begin
      if (index >= PAGES_AHEAD && stream[index].handle % SLICES != 0)
        board.error(cycle, $sformatf("full write queue: wr%0d packet %0d got page %0d, expected one of residue 0",
                                     stream[index].source_port, index / 2, stream[index].handle));
      entry.write = 1'b1;
      entry.port = stream[index].source_port;
      entry.slice = line_slice(stream[index].handle, 0);
      entry.bank = line_bank(stream[index].handle, 0);
      entry.arrival = stream[index].first_cycle + (entry.slice % 2 == 1 ? WRITE_TO_PUBLISH_EAST : WRITE_TO_PUBLISH_WEST);
      if (index >= PAGES_AHEAD)
        access.push_back(entry);
      foreach (board.published[position])
        if (board.published[position] == stream[index]) begin
          board.published.delete(position);
          break;
        end
    end
    for (int port = 0; port < 2; port++)
      foreach (reads[index])
        for (int position = 0; position < reads[index].lines; position++) begin
          entry.write = 1'b0;
          entry.port = port;
          entry.slice = line_slice(reads[index].handle, position);
          entry.bank = line_bank(reads[index].handle, position);
          entry.arrival = burst + CREDIT_TO_MEETING + (index == 0 ? 0 : reads[0].lines) + position;
          access.push_back(entry);
        end
    model.run(access);
    $display("full write queue: %0d one-line packets per port against reads, deepest write queue %0d", STREAM_PACKETS, model.deepest_write);
    if (model.deepest_write < 3)
      board.error(cycle, "full write queue: no write queue of slice 0 was full");

    // every line as written
    wait_reads_done(1000);
    normal_settings();
    foreach (stream[index])
      u_qm.request(index % 2, stream[index].handle);
    wait_reads_done(2000);
    release_all(reads);
    release_all(stream);
    release_all(kept);
    quiesce(2000);
    check_free_pages("after the full write queue");
  endtask

  // ROOM OF ONE SLICE
  // A write port waits only for room in the slice that its head line goes to. Write port 0 sends a 6-line
  // packet on a page of residue 3 and a 4-line packet on the next page, so that lines 1 and 5 of the first and
  // line 0 of the second take all three of its places in slice 0, and line 1 of the second goes to slice 1.
  // Both read ports read a 4-line packet on a page of residue 1 and then a packet on a page of residue 3. Their
  // lines 3 and 1 take bank 2 of slice 0 for four cycles, and line 1 of the first packet reaches that bank in
  // the second of them, so slice 0 has no room for write port 0 when the second packet's line 1 comes up. No
  // line waits for room in its own slice or for a page, so the port takes all ten lines in ten cycles. Send
  // steps 2, 3 and 4 hold that line for 4, 3 and 2 cycles, and the middle one leaves a cycle either way.
  localparam int ROOM_SEND_STEP = 3;
  localparam int ROOM_MIN_WAIT = 2;          // cycles that line must wait for slice 0 to be full at line 1

  task automatic check_slice_room();
    pktbuf_bank_model model;
    pktbuf_packet kept[$];
    pktbuf_packet reads[$];
    pktbuf_packet writes[$];
    pktbuf_packet packet;
    bank_access_t access[$];
    bank_access_t entry;
    int lengths[$];
    int burst;
    int start;
    int page;
    int held_line;
    int waited;
    model = new();
    normal_settings();

    // reads waiting for their credits
    write_on_residue(1, 4 * LINE_BYTES, 1, packet, kept);
    reads.push_back(packet);
    write_on_residue(1, PAGE_LINES * LINE_BYTES, 3, packet, kept);
    reads.push_back(packet);
    starve_engine(0, 0, kept);
    starve_engine(1, 0, kept);
    for (int port = 0; port < 2; port++)
      foreach (reads[index])
        u_qm.request(port, reads[index].handle);
    wait_cycles(REQUEST_TO_FIRST_LINE + 20);

    // one-line packets until the next page of write port 0 has residue 3
    lengths = '{LINE_BYTES};
    for (int attempt = 0; attempt < SLICES; attempt++) begin
      write_and_take(0, lengths, kept);
      if (kept[$].handle % SLICES == 2)
        break;
    end
    wait_cycles(16);

    writes.push_back(new_packet(0, 6 * LINE_BYTES));
    writes.push_back(new_packet(0, 4 * LINE_BYTES));
    burst = cycle;
    start_burst(1'b1, 1'b1, reads[0].lines + reads[1].lines);
    wait_cycles(ROOM_SEND_STEP);
    foreach (writes[index])
      send(0, writes[index]);
    start = cycle;
    while (!sources_idle() || board.awaiting_total() > 0) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        board.error(cycle, "room of one slice: packets not published");
        break;
      end
    end

    // pages, waits from the bank model on the measured arrivals, and the lines taken
    if (writes[0].handle % SLICES != 3 || writes[1].handle != writes[0].handle + 1)
      board.error(cycle, $sformatf("room of one slice: wr0 packets got pages %0d and %0d, expected 4n + 3 and the page after it",
                                   writes[0].handle, writes[1].handle));
    for (int port = 0; port < 2; port++)
      foreach (reads[index])
        for (int position = 0; position < reads[index].lines; position++) begin
          entry.write = 1'b0;
          entry.port = port;
          entry.slice = line_slice(reads[index].handle, position);
          entry.bank = line_bank(reads[index].handle, position);
          entry.arrival = burst + CREDIT_TO_MEETING + (index == 0 ? 0 : reads[0].lines) + position;
          access.push_back(entry);
        end
    held_line = access.size() + 1;
    foreach (writes[index])
      for (int position = 0; position < writes[index].lines; position++) begin
        page = writes[index].handle + position / PAGE_LINES;
        entry.write = 1'b1;
        entry.port = 0;
        entry.slice = line_slice(page, position);
        entry.bank = line_bank(page, position);
        entry.arrival = writes[index].first_cycle + position
                      + (entry.slice % 2 == 1 ? WRITE_TO_PUBLISH_EAST : WRITE_TO_PUBLISH_WEST);
        access.push_back(entry);
      end
    model.run(access);
    waited = access[held_line].grant - access[held_line].arrival;
    $display("room of one slice: wr0 took %0d lines in %0d cycles, line 1 of the first packet waited %0d cycles at its bank",
             writes[0].lines + writes[1].lines, writes[1].last_cycle - writes[0].first_cycle + 1, waited);
    if (waited < ROOM_MIN_WAIT)
      board.error(cycle, $sformatf("room of one slice: line 1 of handle %0d waited %0d cycles at its bank, fewer than %0d",
                                   writes[0].handle, waited, ROOM_MIN_WAIT));
    if (writes[0].last_cycle - writes[0].first_cycle != writes[0].lines - 1 || writes[1].first_cycle != writes[0].last_cycle + 1
        || writes[1].last_cycle - writes[1].first_cycle != writes[1].lines - 1)
      board.error(cycle, $sformatf("room of one slice: wr0 took the lines of handles %0d and %0d in cycles %0d to %0d and %0d to %0d, expected one line per cycle",
                                   writes[0].handle, writes[1].handle, writes[0].first_cycle, writes[0].last_cycle,
                                   writes[1].first_cycle, writes[1].last_cycle));

    // every line as written
    wait_reads_done(1000);
    normal_settings();
    foreach (writes[index]) begin
      foreach (board.published[position])
        if (board.published[position] == writes[index]) begin
          board.published.delete(position);
          break;
        end
      u_qm.request(0, writes[index].handle);
    end
    wait_reads_done(1000);
    release_all(reads);
    release_all(writes);
    release_all(kept);
    quiesce(2000);
    check_free_pages("after the room of one slice");
  endtask

  // READ ORDER
  // Both read ports read the same packets and get their credits on the same edges, so every line meets the
  // other port's copy on its bank. Most steps release one line on each port, a plain tie. A 3-line packet X
  // on a page of residue 2 and a packet Y on a page of residue 0 put the last line of X and the first of Y
  // on one bank of slice 0, and a step of two credits there makes one read lose twice. Each such pair is
  // read twice, and line 4 of Y passes the turn on in between, so each port is once the one whose second
  // read waits behind its first.
  //
  // A 9-line packet that write port 1 puts on pages 4n + 1 and 4n has lines 7 and 8 in slice 0, and a packet
  // on a page of residue 0 after it starts there too. A step of three credits over these lines gives the
  // port that loses the tie on line 7 three reads in slice 0 at once, all its read credits for the slice.
  // A one-line read in slice 0 between the two reads of the pair passes the turn, so each port loses once.
  task automatic check_read_order(ref pktbuf_packet held[$]);
    localparam int STEP_GAP = REQUEST_TO_FIRST_LINE + 16;
    pktbuf_arbiter_model model;
    pktbuf_packet spare[$];
    pktbuf_packet order[$];
    pktbuf_packet tie_packet;
    pktbuf_packet first[2];
    pktbuf_packet second[2];
    pktbuf_packet crossing;
    pktbuf_packet after_crossing;
    pktbuf_packet turn_packet;
    int steps[$];
    int slice[$];
    int bank[$];
    int step_slice[2][$];
    int step_bank[2][$];
    int measured[2][$];
    int line;
    int page;
    int start;
    string expected;
    model = new();

    // packets and pages
    write_on_residue(0, PAGE_LINES * LINE_BYTES, -1, tie_packet, spare);
    order.push_back(tie_packet);
    for (int count = 0; count < PAGE_LINES; count++)
      steps.push_back(1);
    for (int pair = 0; pair < 2; pair++) begin
      write_on_residue(0, 3 * LINE_BYTES, 2, first[pair], spare);
      write_on_residue(0, PAGE_LINES * LINE_BYTES, 0, second[pair], spare);
      for (int round = 0; round < 2; round++) begin
        order.push_back(first[pair]);
        order.push_back(second[pair]);
        steps = {steps, 1, 1, 2, 1, 1, 1, 1, 1, 1, 1};
      end
    end
    write_on_residue(1, (PAGE_LINES + 1) * LINE_BYTES, 1, crossing, spare);
    write_on_residue(0, PAGE_LINES * LINE_BYTES, 0, after_crossing, spare);
    write_on_residue(0, LINE_BYTES, 0, turn_packet, spare);
    for (int round = 0; round < 2; round++) begin
      order.push_back(crossing);
      order.push_back(after_crossing);
      steps = {steps, 1, 1, 1, 1, 1, 1, 1, 3, 1, 1, 1, 1, 1, 1, 1};
      if (round == 0) begin
        order.push_back(turn_packet);
        steps.push_back(1);
      end
    end
    // Pages of a packet follow in allocation order, upwards for write port 0 and downwards for port 1.
    foreach (order[index])
      for (int position = 0; position < order[index].lines; position++) begin
        page = order[index].handle + (order[index].source_port == 0 ? 1 : -1) * (position / PAGE_LINES);
        slice.push_back(line_slice(page, position));
        bank.push_back(line_bank(page, position));
      end

    // both engines wait for credits with every request taken
    starve_engine(0, 0, held);
    starve_engine(1, 0, held);
    foreach (order[index]) begin
      u_qm.request(0, order[index].handle);
      u_qm.request(1, order[index].handle);
    end
    wait_cycles(REQUEST_TO_FIRST_LINE + 20);

    line = 0;
    foreach (steps[index]) begin
      for (int port = 0; port < 2; port++) begin
        step_slice[port].delete();
        step_bank[port].delete();
        for (int offset = 0; offset < steps[index]; offset++) begin
          step_slice[port].push_back(slice[line + offset]);
          step_bank[port].push_back(bank[line + offset]);
        end
      end
      start_burst(1'b1, 1'b1, steps[index]);
      start = cycle;
      while ((u_egress0.burst_latencies.size() < steps[index] || u_egress1.burst_latencies.size() < steps[index])
             && cycle - start < 200)
        @(posedge clk);
      measured[0] = u_egress0.burst_latencies;
      measured[1] = u_egress1.burst_latencies;
      if (!model.match(step_slice, step_bank, measured, expected))
        board.error(cycle, $sformatf("read order: step %0d (slices %s, banks %s) gave latencies rd0 %s, rd1 %s, expected %s",
                                     index, number_list(step_slice[0]), number_list(step_bank[0]),
                                     number_list(measured[0]), number_list(measured[1]), expected));
      line += steps[index];
      wait_cycles(STEP_GAP);
    end
    wait_reads_done(1000);

    // the steps must have reached every case
    $display("read order: ties per slice %0d %0d %0d %0d, ties of a read queued behind its own port rd0 %0d, rd1 %0d, three reads of a port in slice 0 rd0 %0d, rd1 %0d",
             model.ties[0], model.ties[1], model.ties[2], model.ties[3], model.queued_ties[0], model.queued_ties[1],
             model.three_held[0], model.three_held[1]);
    foreach (model.ties[index])
      if (model.ties[index] < 2)
        board.error(cycle, $sformatf("read order: slice %0d had %0d ties, too few to see the turn pass", index, model.ties[index]));
    if (model.queued_ties[0] == 0 || model.queued_ties[1] == 0)
      board.error(cycle, "read order: no tie of a read queued behind its own port on each port");
    if (model.three_held[0] == 0 || model.three_held[1] == 0)
      board.error(cycle, "read order: no port held three reads in slice 0 at once");
    held = {held, spare, tie_packet, first[0], second[0], first[1], second[1], crossing, after_crossing, turn_packet};
  endtask

  // CREDIT AT THE RISE OF CREDIT_READY
  // Only an edge that samples rd0_credit_ready high counts a credit, and the edge at which the ready rises
  // samples it low. The pulses are placed on edges counted from the rise of rst_n, with the delay to the
  // rise of rd0_credit_ready taken from a first reset of the same timing, and each trial checks that the
  // ready rose on the edge predicted.
  localparam int CREDIT_RESET_CYCLES = 8;

  task automatic credit_reset(input int rise_delay, input int offsets[$], output int rise);
    int first_high;
    egress_hold(0, 1'b1);
    u_egress0.sampled_edges.delete();
    u_egress0.ready_rise = -1;
    core_reset(period_ns * CREDIT_RESET_CYCLES);
    wait_cycles(2);
    first_high = reset_rise_edge;
    foreach (offsets[index])
      u_egress0.script_edges.push_back(first_high + rise_delay + offsets[index]);
    wait_core_ready();
    while (u_egress0.script_edges.size() > 0)
      @(posedge clk);
    wait_cycles(2);
    rise = u_egress0.ready_rise;
    if (offsets.size() > 0 && rise != first_high + rise_delay)
      board.error(cycle, $sformatf("credit_edge: rd0_credit_ready rose at edge %0d, not at edge %0d as after the first reset, so the credit pulses missed their edges",
                                   rise, first_high + rise_delay));
  endtask

  // A single pulse at an offset from the rise, then a 20-line packet requested on rd0. No line may leave
  // before the egress gives credits, and then the whole packet.
  task automatic credit_pulse_trial(input int rise_delay, input int offset);
    pktbuf_packet packets[$];
    int lengths[$];
    int offsets[$];
    int expected[$];
    int rise;
    int lines;
    int start;
    string where;
    offsets.push_back(offset);
    credit_reset(rise_delay, offsets, rise);
    where = offset == 0 ? "at the edge at which rd0_credit_ready rose" : $sformatf("%0d edges before rd0_credit_ready rose", -offset);
    expected.push_back(rise + offset);
    if (!same_numbers(u_egress0.sampled_edges, expected))
      board.error(cycle, $sformatf("credit_edge: rd0_credit sampled high at edges %s, expected %0d only",
                                   number_list(u_egress0.sampled_edges), rise + offset));

    lines = board.lines_read[0];
    lengths = '{20 * LINE_BYTES};
    write_and_take(0, lengths, packets);
    u_qm.request(0, packets[0].handle);
    start = cycle;
    while (board.reads[0].size() == 0 && cycle - start < 100)
      @(posedge clk);
    wait_cycles(REQUEST_TO_FIRST_LINE + CREDIT_TO_DATA + 40);
    if (board.lines_read[0] != lines)
      board.error(cycle, $sformatf("credit_edge: rd0 sent %0d line(s) of handle %0d for one credit pulse sampled %s; a credit sampled while rd0_credit_ready is low must be ignored",
                                   board.lines_read[0] - lines, packets[0].handle, where));

    // credits from the egress release the whole packet
    egress_hold(0, 1'b0);
    wait_reads_done(500);
    release_all(packets);
    quiesce(1000);
  endtask

  // An egress with 63 free slots holds rd0_credit high from two edges before the rise until 63 edges have
  // sampled rd0_credit_ready high. Exactly 63 lines may leave for them, and the packet goes on once the
  // egress gives more.
  task automatic credit_fill_trial(input int rise_delay);
    localparam int LINES = 100;
    pktbuf_packet packets[$];
    int lengths[$];
    int offsets[$];
    int rise;
    int lines;
    int start;
    for (int offset = -2; offset <= MAX_OUTSTANDING; offset++)
      offsets.push_back(offset);
    credit_reset(rise_delay, offsets, rise);
    if (u_egress0.outstanding != MAX_OUTSTANDING)
      board.error(cycle, $sformatf("credit_edge: the egress counted %0d credits, expected %0d", u_egress0.outstanding, MAX_OUTSTANDING));

    lines = board.lines_read[0];
    lengths = '{LINES * LINE_BYTES};
    write_and_take(0, lengths, packets);
    u_qm.request(0, packets[0].handle);
    start = cycle;
    while (board.lines_read[0] - lines < MAX_OUTSTANDING && cycle - start < 400)
      @(posedge clk);
    wait_cycles(CREDIT_TO_DATA + 40);
    if (board.lines_read[0] - lines != MAX_OUTSTANDING)
      board.error(cycle, $sformatf("credit_edge: rd0 sent %0d lines of handle %0d for the %0d credits of an egress that held rd0_credit high from before rd0_credit_ready rose, expected exactly %0d",
                                   board.lines_read[0] - lines, packets[0].handle, MAX_OUTSTANDING, MAX_OUTSTANDING));

    egress_hold(0, 1'b0);
    wait_reads_done(1000);
    release_all(packets);
    quiesce(1000);
  endtask

  task automatic run_credit_edge();
    int none[$];
    int rise;
    int rise_delay;
    watchdog_cycles = 8000;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;

    credit_reset(0, none, rise);
    rise_delay = rise - reset_rise_edge;
    $display("credit_edge: rd0_credit_ready rises %0d edges after the first edge that samples rst_n high", rise_delay);
    for (int offset = -4; offset <= 0; offset++)
      credit_pulse_trial(rise_delay, offset);
    credit_fill_trial(rise_delay);
    check_free_pages("after the credit_edge run");
  endtask

  // UPDATES HELD THROUGH A RESET
  // Handle 0 holds two references when the core is reset, and a raise and a release of it wait on their
  // links through the reset. No packet has been published as handle 0 since the reset, so they free
  // nothing, and the pages that write port 0 has taken ahead again are granted once.
  task automatic run_reset_held_updates();
    pktbuf_packet packets[$];
    int lengths[$];
    int start;
    watchdog_cycles = 8000;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    lengths = '{24 * LINE_BYTES};
    write_and_take(0, lengths, packets);
    if (packets[0].handle != 0)
      board.error(cycle, $sformatf("reset_held_updates: the first packet of write port 0 got handle %0d, expected 0", packets[0].handle));
    u_qm.raise(packets[0].handle);
    wait_updates();
    check_free_pages("reset_held_updates: with handle 0 raised");
    packets.delete();

    // reset, with both updates offered once the readies are low
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    check_publish = 1'b0;
    board.core_reset(cycle);
    u_qm.drop_all();
    wait_cycles(RESET_REACTION + 2);
    #(period_ns * 0.3ns);
    u_qm.hold_raise(0);
    u_qm.hold_release(0);
    wait_cycles(4);
    #(period_ns * 0.3ns);
    rst_n = 1'b1;
    wait_core_ready();
    start = cycle;
    while ((u_qm.stale_raise || u_qm.stale) && cycle - start < 20)
      @(posedge clk);
    if (u_qm.stale_raise || u_qm.stale)
      board.error(cycle, "reset_held_updates: the raise and release of handle 0 held through the reset were not both taken 20 cycles after the core became ready");
    $display("reset_held_updates: held raise taken at edge %0d, held release at edge %0d, readies first sampled high at edge %0d",
             u_qm.stale_edges[0], u_qm.stale_edges[1], ready_edge);
    wait_cycles(40);
    check_free_pages("reset_held_updates: updates of a handle not published since the reset must free nothing");

    // Write port 0 starts again from page 0. The packets are held until all are read, so a page granted
    // twice shows as a handle published twice or as a line overwritten.
    lengths = '{64, 24 * LINE_BYTES, 512, 1000, 64, 4096, 300, MAX_BYTES};
    write_and_take(0, lengths, packets);
    if (packets[0].handle != 0)
      board.error(cycle, $sformatf("reset_held_updates: the first packet after the reset got handle %0d, expected 0", packets[0].handle));
    foreach (packets[index])
      u_qm.request(index % 2, packets[index].handle);
    wait_reads_done(3000);
    check_free_pages("reset_held_updates: with the packets written after the reset held");
    release_all(packets);
    quiesce(2000);
    check_free_pages("after the reset_held_updates run");
  endtask

  // FREEING BEHIND A STALLED READ
  // Read port 0 gets no credit, so its engine holds handle A, which the queue manager has already released.
  // Handles that reach 0 after it must not wait for it: a one-page handle released later returns its page
  // at once, and write port 1 with read port 1, and write port 0 with packets released unread, run on for
  // more than one pool of pages.
  task automatic run_free_behind_read();
    localparam int WINDOW = 6000;
    localparam int LEAST_PACKETS = 80;          // a pool of 512 pages holds 64 of them
    localparam int PACKET_LINES = 64;
    pktbuf_packet stalled[$];
    pktbuf_packet single[$];
    pktbuf_packet packet;
    int lengths[$];
    int start;
    int expected;
    int lines_before;
    int packets_before;
    int accepted[2];
    int delivered;
    logic [31:0] free_pages;
    logic [31:0] later;
    watchdog_cycles = 12000;
    normal_settings();
    auto_read = 1'b0;
    release_policy = RELEASE_NONE;
    egress_hold(0, 1'b1);
    lengths = '{40 * LINE_BYTES};
    write_and_take(0, lengths, stalled);
    lengths = '{PAGE_LINES * LINE_BYTES};
    write_and_take(0, lengths, single);
    check_free_pages("free_behind_read: with both handles written");
    lines_before = board.lines_read[0];

    // the stalled handle released once its request has transferred, the one-page handle twenty cycles later
    u_qm.request(0, stalled[0].handle);
    start = cycle;
    while (board.reads[0].size() == 0 && cycle - start < 100)
      @(posedge clk);
    u_qm.release_reference(stalled[0].handle);
    while (!u_qm.idle())
      @(posedge clk);
    wait_cycles(20);
    u_qm.release_reference(single[0].handle);
    while (!u_qm.idle())
      @(posedge clk);
    wait_cycles(30);
    expected = IDLE_FREE_PAGES - stalled[0].pages();
    read_register(ADDR_FREE_PAGES, free_pages);
    if (free_pages !== 32'(expected)) begin
      wait_cycles(100);
      read_register(ADDR_FREE_PAGES, later);
      board.error(cycle, $sformatf("free_behind_read: FREE_PAGES reads %0d 30 cycles after the release of handle %0d (one page, never read) and %0d 100 cycles later, expected %0d; its page must not wait for handle %0d, whose read on rd0 waits for credit",
                                   free_pages, single[0].handle, later, expected, stalled[0].handle));
    end

    // traffic on the other ports while rd0 waits
    size_mode = SIZES_FIXED;
    fixed_length = PACKET_LINES * LINE_BYTES;
    read_port_policy = PORT_SAME;
    release_policy = RELEASE_AT_REQUEST;
    auto_read = 1'b1;
    feeding[1] = 1'b1;
    accepted = '{u_source0.total_lines, u_source1.total_lines};
    packets_before = board.packets_read[1];
    start = cycle;
    while (cycle - start < WINDOW) begin
      if (queued(0) < 3) begin
        packet = new_packet(0, fixed_length);
        packet.release_unread = 1'b1;
        send(0, packet);
      end
      @(posedge clk);
    end
    feeding[1] = 1'b0;
    delivered = board.packets_read[1] - packets_before;
    accepted[0] = u_source0.total_lines - accepted[0];
    accepted[1] = u_source1.total_lines - accepted[1];
    $display("free_behind_read: in %0d cycles with rd0 waiting, rd1 delivered %0d packets of %0d lines, wr0 took %0d lines and wr1 %0d",
             WINDOW, delivered, PACKET_LINES, accepted[0], accepted[1]);
    if (delivered < LEAST_PACKETS || accepted[0] < LEAST_PACKETS * PACKET_LINES || accepted[1] < LEAST_PACKETS * PACKET_LINES)
      board.error(cycle, $sformatf("free_behind_read: in %0d cycles with rd0 waiting on handle %0d, rd1 delivered %0d packets and the write ports took %0d and %0d lines, expected at least %0d packets and %0d lines each; freeing must not wait behind a handle whose read is stalled",
                                   WINDOW, stalled[0].handle, delivered, accepted[0], accepted[1], LEAST_PACKETS, LEAST_PACKETS * PACKET_LINES));
    if (board.lines_read[0] != lines_before)
      board.error(cycle, "free_behind_read: rd0 sent lines while its egress gave no credit");

    // credits for rd0 at last, and the stalled handle whole
    egress_hold(0, 1'b0);
    start = cycle;
    while (board.reads[0].size() > 0 && cycle - start < 1000)
      @(posedge clk);
    if (board.reads[0].size() > 0)
      board.error(cycle, $sformatf("free_behind_read: rd0 sent %0d of the %0d lines of handle %0d within 1000 cycles of its egress giving credits",
                                   board.lines_read[0] - lines_before, stalled[0].lines, stalled[0].handle));
    quiesce(4000);
    check_free_pages("after the free_behind_read run");
  endtask

  // FOLLOW-ON RUNS
  // +then=NAME[,NAME] runs the named runs after the one that +test selects, in one simulation and each from
  // a fresh core reset. It serves the runs that have no entry of their own in the run list.
  task automatic run_extra(input string name);
    case (name)
      "credit_edge": run_credit_edge();
      "reset_held_updates": run_reset_held_updates();
      "free_behind_read": run_free_behind_read();
      "apb_reset_abandon": run_apb_reset_abandon();
      "apb_reset_short_pulse": run_apb_reset_short_pulse();
      "apb_reset_release": run_apb_reset_release();
      default: fail_now($sformatf("unknown run %s", name));
    endcase
  endtask

  task automatic fresh_start();
    int start;

    // traffic of the run before stopped
    feeding[0] = 1'b0;
    feeding[1] = 1'b0;
    feed_unread = 1'b0;
    auto_read = 1'b0;
    u_source0.queue.delete();
    u_source1.queue.delete();
    u_source0.pause = 1'b0;
    u_source1.pause = 1'b0;
    continue_burst(1'b1, 1'b1, 0);
    normal_settings();
    board.check_request_latency = 1'b0;
    core_reset(period_ns * 20.0);
    wait_core_ready();

    // a packet that the reset cut is sent to its end, and the buffer discards it
    start = cycle;
    while (!sources_idle() && cycle - start < 2000)
      @(posedge clk);
    read_port_policy = PORT_SAME;
    release_policy = RELEASE_AFTER_READ;
    size_mode = SIZES_WORKLOAD;
    run_start = cycle;
  endtask

  task automatic run_follow_on();
    string list;
    string name;
    if (!$value$plusargs("then=%s", list))
      return;
    name = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index < list.len() && list.substr(index, index) != ",") begin
        name = {name, list.substr(index, index)};
      end
      else if (name != "") begin
        $display("run %s follows, from cycle %0d", name, cycle);
        fresh_start();
        run_extra(name);
        name = "";
      end
    end
  endtask


  // MAIN
  // The design's own assertions hold only once a reset has acted, so they are off from time 0
  // until the first reset has been applied and released.
  initial begin
    $assertoff;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    size_random[0] = new(64'(seed) * 64'd7 + 64'd1);
    size_random[1] = new(64'(seed) * 64'd7 + 64'd2);
    policy_random = new(64'(seed) * 64'd7 + 64'd3);
    u_source0.seed(seed);
    u_source1.seed(seed);
    u_publish0.seed(seed);
    u_publish1.seed(seed);
    u_qm.seed(seed);
    u_egress0.seed(seed);
    u_egress1.seed(seed);
    $display("run %s seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    // first reset of both domains
    #20ns;
    apb_presetn = 1'b1;
    wait_cycles(20);
    #(period_ns * 0.3ns);
    rst_n = 1'b1;
    $asserton;
    if (test_name == "contention") begin
      egress_hold(0, 1'b1);
      egress_hold(1, 1'b1);
    end
    wait_core_ready();

    case (test_name)
      "workload": run_workload();
      "mixed_sizes": run_mixed_sizes();
      "backpressure": run_backpressure();
      "multicast": run_multicast();
      "read_race": run_read_race();
      "bank_conflict": run_bank_conflict();
      "ecc": run_ecc();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "exhaustion": run_exhaustion();
      "contention": run_contention();
      default: run_extra(test_name);
    endcase
    run_follow_on();
    finish_run();
  end

endmodule
