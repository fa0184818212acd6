// Write port driver: puts queued packets on one AXI4-Stream write port.
module pktbuf_tb_source #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  int           cycle,
  output logic         tvalid,
  input  logic         tready,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast,
  output logic         tuser
);
  import pktbuf_tb_pkg::*;

  pktbuf_packet queue[$];
  pktbuf_packet current;
  bit active;                    // current holds a packet being sent
  pktbuf_random random;
  int line;
  int gap_percent;
  bit pause;
  int idle_left;                 // cycles of a packet's own pause still to run

  // throughput window
  bit measuring;
  int offered_cycles;
  int transfers;
  int total_lines;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = 1'b0;
    current = null;
    active = 1'b0;
    line = 0;
    gap_percent = 0;
    pause = 1'b0;
    idle_left = 0;
    measuring = 1'b0;
    offered_cycles = 0;
    transfers = 0;
    total_lines = 0;
    random = new(64'd0);
  end

  function void seed(int value);
    random = new(64'(value) * 64'd1000 + 64'(PORT) + 64'd11);
  endfunction

  function void send(pktbuf_packet packet);
    queue.push_back(packet);
  endfunction

  function bit idle();
    return queue.size() == 0 && !active && !tvalid && idle_left == 0;
  endfunction

  function int pending_lines();
    int total;
    total = active ? current.send_lines - line : 0;
    foreach (queue[index])
      total += queue[index].send_lines;
    return total;
  endfunction

  function void clear_window();
    offered_cycles = 0;
    transfers = 0;
  endfunction

  always @(posedge clk) begin
    if (measuring && tvalid)
      offered_cycles++;

    // transfer at this edge
    if (tvalid && tready) begin
      board.line_accepted(current, line, cycle);
      total_lines++;
      if (measuring)
        transfers++;
      if (line == current.send_lines - 1) begin
        board.packet_sent(current, cycle);
        active = 1'b0;
        if (current.pause_line == current.send_lines)
          idle_left = current.pause_cycles;
      end
      else begin
        line++;
        if (line == current.pause_line)
          idle_left = current.pause_cycles;
      end
    end

    // next line, unless one is still held
    if ((!tvalid || tready) && idle_left > 0) begin
      idle_left--;
      tvalid <= 1'b0;
    end
    else if (!tvalid || tready) begin
      if (!active && queue.size() > 0 && !pause) begin
        current = queue.pop_front();
        active = 1'b1;
        line = 0;
      end
      if (active && !random.chance(gap_percent)) begin
        tvalid <= 1'b1;
        tdata <= line_data(current.id, line);
        tkeep <= current.keep(line);
        tlast <= current.last(line);
        tuser <= current.user(line);
      end
      else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
