// Egress model for one read port: line slots, credit pulses and the line checks.
module pktbuf_tb_egress #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  int           cycle,
  input  logic         check,
  input  logic         tvalid,
  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic         tlast,
  input  logic         tuser,
  output logic         credit,
  input  logic         credit_ready
);
  import pktbuf_tb_pkg::*;

  pktbuf_random random;

  // slots
  int capacity;
  int drain_min;
  int drain_max;
  int outstanding;
  int drain_at[$];
  bit hold_credits;
  bit ready_before;

  // latency probe: one credit at a time, each after the previous line and a gap
  bit probe;
  int probe_gap;
  int probe_slack;               // lateness allowed over the no-contention figure
  int probe_sampled;
  int probe_next;
  bit probe_waiting;
  bit probe_credit;              // the credit being driven is a probe's
  int probe_count;
  int probe_min;
  int probe_max;

  // burst: a number of credits given on consecutive edges, and the latency of each line from the
  // credit that released it
  int burst_left;
  bit burst_tracking;
  int burst_edges[$];
  int burst_latencies[$];

  // scripted credit: high at exactly the listed edges, whatever credit_ready shows
  int script_edges[$];
  int sampled_edges[$];          // edges that sampled credit high, while the script runs
  int ready_rise;                // edge at which credit_ready last rose

  // throughput window
  bit measuring;
  int window_lines;
  int window_busy;

  initial begin
    credit = 1'b0;
    capacity = 32;
    drain_min = 1;
    drain_max = 1;
    outstanding = 0;
    hold_credits = 1'b0;
    ready_before = 1'b0;
    probe = 1'b0;
    probe_gap = 40;
    probe_slack = 0;
    probe_sampled = 0;
    probe_next = 0;
    probe_waiting = 1'b0;
    probe_credit = 1'b0;
    probe_count = 0;
    probe_min = 1 << 30;
    probe_max = 0;
    burst_left = 0;
    burst_tracking = 1'b0;
    ready_rise = -1;
    measuring = 1'b0;
    window_lines = 0;
    window_busy = 0;
    random = new(64'd0);
  end

  function void seed(int value);
    random = new(64'(value) * 64'd1000 + 64'(PORT) + 64'd41);
  endfunction

  function void clear_window();
    window_lines = 0;
    window_busy = 0;
  endfunction

  function void clear_probe();
    probe_count = 0;
    probe_min = 1 << 30;
    probe_max = 0;
  endfunction

  // The probe sends its credit only when the engine has had time to fetch the row of the packet
  // that the credit releases, so that the engine waits for nothing but the credit.
  function bit probe_allowed();
    pktbuf_read read;
    if (probe_waiting || outstanding > 0 || cycle < probe_next)
      return 1'b0;
    if (board.reads[PORT].size() == 0)
      return 1'b0;
    read = board.reads[PORT][0];
    return cycle - read.request_cycle > REQUEST_TO_FIRST_LINE + 8;
  endfunction

  always @(posedge clk) begin
    bit ready;
    int latency;
    int drain_time;
    ready = credit_ready === 1'b1;

    if (check && $isunknown({tvalid, credit_ready}))
      board.error(cycle, $sformatf("rd%0d_tvalid or rd%0d_credit_ready unknown", PORT, PORT));

    // credit taken at this edge
    if (credit && ready) begin
      outstanding++;
      if (burst_tracking)
        burst_edges.push_back(cycle);
      if (probe_credit) begin
        probe_sampled = cycle;
        probe_waiting = 1'b1;
      end
    end

    if (credit && script_edges.size() > 0)
      sampled_edges.push_back(cycle);

    // The register rose at the edge before the one that first samples it high.
    if (!ready_before && ready)
      ready_rise = cycle - 1;

    // a fall of credit_ready loses every credit and the packet being received
    if (ready_before && !ready) begin
      outstanding = 0;
      probe_waiting = 1'b0;
      burst_edges.delete();
      board.egress_flush(PORT);
    end
    ready_before = ready;

    // line at this edge
    if (measuring && board.reads[PORT].size() > 0)
      window_busy++;
    if (tvalid === 1'b1 && check) begin
      if (!ready)
        board.error(cycle, $sformatf("rd%0d line while rd%0d_credit_ready is low", PORT, PORT));
      if (outstanding == 0)
        board.error(cycle, $sformatf("rd%0d line sent without an egress credit (a credit counts only at an edge that samples rd%0d_credit high while rd%0d_credit_ready is high)",
                                     PORT, PORT, PORT));
      if (outstanding > 0)
        outstanding--;
      if ($isunknown({tkeep, tlast, tuser}))
        board.error(cycle, $sformatf("rd%0d tkeep, tlast or tuser unknown", PORT));
      board.read_line(PORT, tdata, tkeep, tlast, tuser, cycle);
      drain_time = cycle + random.range(drain_min, drain_max);
      if (drain_at.size() > 0 && drain_at[$] > drain_time)
        drain_time = drain_at[$];
      drain_at.push_back(drain_time);
      if (measuring)
        window_lines++;

      if (burst_edges.size() > 0)
        burst_latencies.push_back(cycle - 1 - burst_edges.pop_front());

      // The pulse was sampled at edge probe_sampled and the line was loaded into the port register
      // at the edge before this one.
      if (probe && probe_waiting) begin
        latency = cycle - 1 - probe_sampled;
        probe_waiting = 1'b0;
        probe_next = cycle + probe_gap;
        probe_count++;
        if (latency < probe_min)
          probe_min = latency;
        if (latency > probe_max)
          probe_max = latency;
        if (latency < CREDIT_TO_DATA || latency > CREDIT_TO_DATA + probe_slack)
          board.error(cycle, $sformatf("rd%0d credit-to-data latency %0d cycles on line %0d of handle %0d, expected %0d%s", PORT, latency,
                                       board.last_position[PORT], board.last_handle[PORT], CREDIT_TO_DATA,
                                       probe_slack > 0 ? $sformatf(" to %0d", CREDIT_TO_DATA + probe_slack) : ""));
      end
    end
    else if (probe && probe_waiting && cycle - 1 - probe_sampled > 200) begin
      board.error(cycle, $sformatf("rd%0d no line 200 cycles after a credit", PORT));
      probe_waiting = 1'b0;
      probe_next = cycle + probe_gap;
    end

    // slots drained
    while (drain_at.size() > 0 && drain_at[0] <= cycle)
      void'(drain_at.pop_front());

    // next credit
    burst_tracking = burst_left > 0;
    probe_credit = 1'b0;
    while (script_edges.size() > 0 && script_edges[0] <= cycle)
      void'(script_edges.pop_front());
    if (script_edges.size() > 0) begin
      credit <= script_edges[0] == cycle + 1;
    end
    else if (ready && burst_left > 0 && outstanding < MAX_OUTSTANDING) begin
      credit <= 1'b1;
      burst_left--;
    end
    else if (ready && !hold_credits && outstanding + drain_at.size() < capacity
             && outstanding < MAX_OUTSTANDING && (!probe || probe_allowed())) begin
      credit <= 1'b1;
      probe_credit = probe;
    end
    else begin
      credit <= 1'b0;
    end
  end

endmodule
