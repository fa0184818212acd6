// Queue-manager requests: read requests on both read ports, raises and releases.
module pktbuf_tb_queue_manager (
  input  logic       clk,
  input  int         cycle,
  output logic       req0_valid,
  input  logic       req0_ready,
  output logic [8:0] req0_handle,
  output logic       req1_valid,
  input  logic       req1_ready,
  output logic [8:0] req1_handle,
  output logic       raise_valid,
  input  logic       raise_ready,
  output logic [8:0] raise_handle,
  output logic       release_valid,
  input  logic       release_ready,
  output logic [8:0] release_handle
);
  import pktbuf_tb_pkg::*;

  localparam int REQUEST0 = 0;
  localparam int REQUEST1 = 1;
  localparam int RAISE = 2;
  localparam int RELEASE = 3;

  int queue[4][$];
  int gap_percent;
  bit dropped;
  bit stale;                     // the release on the link was offered before a core reset
  bit stale_raise;               // the same for the raise
  int stale_edges[2];            // transfer edges of the held raise and release
  pktbuf_random random;
  int together[$];               // handles whose raise and release are offered in one cycle
  int last_raise = -1;           // edge of the latest raise transfer

  initial begin
    req0_valid = 1'b0;
    req1_valid = 1'b0;
    raise_valid = 1'b0;
    release_valid = 1'b0;
    req0_handle = '0;
    req1_handle = '0;
    raise_handle = '0;
    release_handle = '0;
    gap_percent = 0;
    dropped = 1'b0;
    stale = 1'b0;
    stale_raise = 1'b0;
    stale_edges = '{-1, -1};
    random = new(64'd0);
  end

  function void seed(int value);
    random = new(64'(value) * 64'd1000 + 64'd31);
  endfunction

  function void request(int port, int handle);
    queue[port].push_back(handle);
  endfunction

  function void raise(int handle);
    queue[RAISE].push_back(handle);
  endfunction

  function void release_reference(int handle);
    queue[RELEASE].push_back(handle);
  endfunction

  // Offered on both links in one cycle, once both are free and nothing is queued on either, so a raise
  // queued ahead of it transfers at the edge before.
  function void raise_with_release(int handle);
    together.push_back(handle);
  endfunction

  function bit idle();
    if (together.size() > 0)
      return 1'b0;
    for (int link = 0; link < 4; link++)
      if (queue[link].size() > 0)
        return 1'b0;
    return !req0_valid && !req1_valid && !raise_valid && !release_valid && !stale && !stale_raise;
  endfunction

  function int pending(int link);
    return queue[link].size();
  endfunction

  // A core reset makes the queue manager forget every handle, so valid drops without a transfer,
  // and a transfer that the buffer still takes before its reset acts is not reported.
  function void drop_all();
    together.delete();
    for (int link = 0; link < 4; link++)
      queue[link].delete();
    dropped = 1'b1;
  endfunction

  // An update offered while the core is in reset stays on its link until the buffer takes it.
  function void hold_release(int handle);
    release_valid <= 1'b1;
    release_handle <= 9'(handle);
    stale = 1'b1;
    stale_edges[1] = -1;
  endfunction

  function void hold_raise(int handle);
    raise_valid <= 1'b1;
    raise_handle <= 9'(handle);
    stale_raise = 1'b1;
    stale_edges[0] = -1;
  endfunction

  task automatic step();
    bit valid[4];
    bit ready[4];
    bit send[4];
    valid[REQUEST0] = req0_valid;
    valid[REQUEST1] = req1_valid;
    valid[RAISE] = raise_valid;
    valid[RELEASE] = release_valid;
    ready[REQUEST0] = req0_ready === 1'b1;
    ready[REQUEST1] = req1_ready === 1'b1;
    ready[RAISE] = raise_ready === 1'b1;
    ready[RELEASE] = release_ready === 1'b1;

    // Transfers at this edge reach the reference model in link order, which puts a raise before a
    // release of the same cycle, as the buffer does.
    if (valid[REQUEST0] && ready[REQUEST0])
      board.request(0, int'(req0_handle), cycle);
    if (valid[REQUEST1] && ready[REQUEST1])
      board.request(1, int'(req1_handle), cycle);
    if (valid[RAISE] && ready[RAISE] && valid[RELEASE] && ready[RELEASE] && !stale && !stale_raise && raise_handle == release_handle)
      board.raise_meets_release(int'(raise_handle), cycle, last_raise == cycle - 1);
    if (valid[RAISE] && ready[RAISE] && stale_raise) begin
      board.stale_raise(int'(raise_handle), cycle);
      stale_edges[0] = cycle;
    end
    else if (valid[RAISE] && ready[RAISE]) begin
      board.raise(int'(raise_handle), cycle);
      last_raise = cycle;
    end
    if (valid[RELEASE] && ready[RELEASE] && stale) begin
      board.stale_release(int'(release_handle), cycle);
      stale_edges[1] = cycle;
    end
    else if (valid[RELEASE] && ready[RELEASE])
      board.release_reference(int'(release_handle), cycle);
    for (int link = 0; link < 4; link++)
      if (valid[link] && ready[link] && !(link == RELEASE && stale) && !(link == RAISE && stale_raise))
        void'(queue[link].pop_front());
    if (valid[RAISE] && ready[RAISE])
      stale_raise = 1'b0;
    if (valid[RELEASE] && ready[RELEASE])
      stale = 1'b0;

    // next payloads
    for (int link = 0; link < 4; link++)
      send[link] = (!valid[link] || ready[link]) && queue[link].size() > 0 && !random.chance(gap_percent);
    if (together.size() > 0 && queue[RAISE].size() == 0 && queue[RELEASE].size() == 0
        && (!valid[RAISE] || ready[RAISE]) && (!valid[RELEASE] || ready[RELEASE])) begin
      queue[RAISE].push_back(together[0]);
      queue[RELEASE].push_back(together.pop_front());
      send[RAISE] = 1'b1;
      send[RELEASE] = 1'b1;
    end
    if (!valid[REQUEST0] || ready[REQUEST0]) begin
      req0_valid <= send[REQUEST0];
      if (send[REQUEST0])
        req0_handle <= 9'(queue[REQUEST0][0]);
    end
    if (!valid[REQUEST1] || ready[REQUEST1]) begin
      req1_valid <= send[REQUEST1];
      if (send[REQUEST1])
        req1_handle <= 9'(queue[REQUEST1][0]);
    end
    if (!valid[RAISE] || ready[RAISE]) begin
      raise_valid <= send[RAISE];
      if (send[RAISE])
        raise_handle <= 9'(queue[RAISE][0]);
    end
    if (!valid[RELEASE] || ready[RELEASE]) begin
      release_valid <= send[RELEASE];
      if (send[RELEASE])
        release_handle <= 9'(queue[RELEASE][0]);
    end
  endtask

  always @(posedge clk) begin
    if (dropped) begin
      req0_valid <= 1'b0;
      req1_valid <= 1'b0;
      raise_valid <= 1'b0;
      release_valid <= 1'b0;
      dropped = 1'b0;
    end
    else begin
      step();
    end
  end

endmodule
