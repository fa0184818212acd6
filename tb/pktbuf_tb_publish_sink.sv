// Queue-manager side of one qm_hnd link: takes published handles into the reference model.
module pktbuf_tb_publish_sink #(
  parameter int PORT = 0
) (
  input  logic       clk,
  input  int         cycle,
  input  logic       check,
  input  logic       valid,
  output logic       ready,
  input  logic [8:0] handle,
  input  logic [13:0] length
);
  import pktbuf_tb_pkg::*;

  pktbuf_random random;
  int ready_percent;
  bit hold_low;

  logic       waiting;
  logic [8:0] waiting_handle;
  logic [13:0] waiting_length;

  initial begin
    ready = 1'b0;
    ready_percent = 100;
    hold_low = 1'b0;
    waiting = 1'b0;
    waiting_handle = '0;
    waiting_length = '0;
    random = new(64'd0);
  end

  function void seed(int value);
    random = new(64'(value) * 64'd1000 + 64'(PORT) + 64'd21);
  endfunction

  always @(posedge clk) begin
    if (check && $isunknown(valid))
      board.error(cycle, $sformatf("qm_hnd%0d_valid unknown", PORT));

    // a published handle holds until it is taken
    if (check && waiting && !(valid && handle == waiting_handle && length == waiting_length))
      board.error(cycle, $sformatf("qm_hnd%0d dropped or changed handle %0d before the transfer", PORT, waiting_handle));

    if (valid === 1'b1 && ready) begin
      if (check && $isunknown({handle, length}))
        board.error(cycle, $sformatf("qm_hnd%0d handle or length unknown", PORT));
      board.publish(PORT, int'(handle), int'(length), cycle);
    end

    waiting = check && valid === 1'b1 && !ready;
    waiting_handle = handle;
    waiting_length = length;

    ready <= !hold_low && random.chance(ready_percent);
  end

endmodule
