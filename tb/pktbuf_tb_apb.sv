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
  bit drop_at_reset;             // end an access at the fall of presetn rather than at the next edge
  int edge_count;                // read at an edge, the number of that edge
  int setup_edge;                // edge that sampled the setup phase of the last access
  int end_edge;                  // edge that ended the last access
  bit ready_in_reset;            // the last access took pready while presetn was low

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
    drop_at_reset = 1'b0;
    edge_count = 0;
    setup_edge = 0;
    end_edge = 0;
    ready_in_reset = 1'b0;
  end

  always @(posedge pclk)
    edge_count <= edge_count + 1;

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
    setup_edge = edge_count;
    penable <= 1'b1;
    wait_cycles = 0;
    timed_out = 1'b0;
    abandoned = 1'b0;
    ready_in_reset = 1'b0;
    if (drop_at_reset) begin
      while (presetn === 1'b1 && wait_cycles < TIMEOUT) begin
        @(posedge pclk or negedge presetn);
        if (presetn !== 1'b1)
          break;
        wait_cycles++;
        if (pready === 1'b1)
          break;
      end
      if (presetn !== 1'b1) begin
        psel = 1'b0;
        penable = 1'b0;
      end
    end
    else begin
      do begin
        @(posedge pclk);
        wait_cycles++;
      end while (pready !== 1'b1 && presetn === 1'b1 && wait_cycles < TIMEOUT);
    end
    end_edge = edge_count;
    abandoned = presetn !== 1'b1;
    timed_out = !abandoned && pready !== 1'b1;
    read_data = prdata;
    error = pslverr;
    accesses++;
  endtask

  // An access that is held whatever presetn does, until pready or the timeout. Its setup phase is
  // driven at once, so the caller picks the edge that samples it.
  task automatic access_held(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error);
    setup(write, address, data);
    @(posedge pclk);
    setup_edge = edge_count;
    penable <= 1'b1;
    wait_cycles = 0;
    abandoned = 1'b0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (pready !== 1'b1 && wait_cycles < TIMEOUT);
    end_edge = edge_count;
    timed_out = pready !== 1'b1;
    ready_in_reset = pready === 1'b1 && presetn !== 1'b1;
    read_data = prdata;
    error = pslverr;
    accesses++;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

endmodule
