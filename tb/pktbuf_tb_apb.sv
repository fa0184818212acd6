// APB requester on apb_pclk.
module pktbuf_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import pktbuf_tb_pkg::*;

  localparam int TIMEOUT = 64;

  int accesses;
  int wait_cycles;               // access-phase cycles of the last access
  bit timed_out;
  bit abandoned;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    accesses = 0;
    wait_cycles = 0;
    timed_out = 1'b0;
    abandoned = 1'b0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    wait_cycles = 0;
    timed_out = 1'b0;
    abandoned = 1'b0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (pready !== 1'b1 && presetn === 1'b1 && wait_cycles < TIMEOUT);
    abandoned = presetn !== 1'b1;
    timed_out = !abandoned && pready !== 1'b1;
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    accesses++;
  endtask

endmodule
