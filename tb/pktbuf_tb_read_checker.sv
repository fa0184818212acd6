// Line order and line format on one read port.
module pktbuf_tb_read_checker #(
  parameter int PORT = 0
) (
  input logic         clk,
  input int           cycle,
  input logic         check,
  input logic         tvalid,
  input logic [511:0] tdata,
  input logic [63:0]  tkeep,
  input logic         tlast,
  input logic         credit_ready
);
  import pktbuf_tb_pkg::*;

  logic [15:0] line_number;      // lines of the current packet seen so far
  logic [63:0] keep_plus_one;

  initial line_number = '0;

  always @(posedge clk) begin
    if (credit_ready !== 1'b1)
      line_number <= '0;
    else if (tvalid === 1'b1)
      line_number <= tlast ? 16'd0 : line_number + 16'd1;
  end

  assign keep_plus_one = tkeep + 64'd1;

  // ORDER
  line_in_order: assert property (@(posedge clk) disable iff (!check)
    tvalid |-> tdata[79:64] == line_number)
    else board.error(cycle, $sformatf("rd%0d line %0d came where line %0d of the packet was due", PORT, tdata[79:64], line_number));

  // FORMAT
  keep_full_before_last: assert property (@(posedge clk) disable iff (!check)
    tvalid && !tlast |-> tkeep == '1)
    else board.error(cycle, $sformatf("rd%0d tkeep %h on a line that is not the last", PORT, tkeep));

  keep_contiguous_on_last: assert property (@(posedge clk) disable iff (!check)
    tvalid && tlast |-> tkeep[0] && (tkeep & keep_plus_one) == '0)
    else board.error(cycle, $sformatf("rd%0d tkeep %h on the last line is not a run from byte 0", PORT, tkeep));

endmodule
