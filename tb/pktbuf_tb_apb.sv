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
    setup(write, address, data);
    complete(read_data, error);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Accesses with no idle cycle between them: psel stays high and the next setup phase follows the
  // cycle in which pready was high.
  task automatic access_chain(input bit write[$], input logic [11:0] address[$], input logic [31:0] data[$],
                              output logic [31:0] read_data[$], output logic error[$], output int waits[$]);
    logic [31:0] value;
    logic flag;
    read_data.delete();
    error.delete();
    waits.delete();
    @(posedge pclk);
    foreach (address[index]) begin
      setup(write[index], address[index], data[index]);
      complete(value, flag);
      read_data.push_back(value);
      error.push_back(flag);
      waits.push_back(wait_cycles);
      if (abandoned || timed_out)
        break;
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // PHASES
  task automatic setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
  endtask

  task automatic complete(output logic [31:0] read_data, output logic error);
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
    accesses++;
  endtask

endmodule
