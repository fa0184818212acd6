// Simulation model of the kit macro fakeram_256x64.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  bit          faults_on;
  int unsigned fault_step = 0;            // reads since time 0, modulo 72
  logic [63:0] read_fault;

  // A write also returns the old word of its address
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rd_out <= memory[addr_in];
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] ^ read_fault;
        fault_step <= (fault_step + 1) % 72;
      end
    end
  end

  // READ FAULTS
  // With +sram_faults=1 the check macro of a slice bank takes the lanes whose step
  // (fault_step + 9 * lane) mod 72 falls on check bits 64 to 71. The data macros of the bank take the
  // other steps on the same reads, so every lane codeword gets exactly one error per read.
  function automatic int text_index(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return start;
      end
    end
    return -1;
  endfunction

  // instance from its path
  initial begin
    string path;
    int mode;
    faults_on = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_faults=%d", mode) && mode == 1 && text_index(path, "u_slice") >= 0
        && text_index(path, "u_check_sram") >= 0) begin
      faults_on = 1'b1;
    end
  end

  // one bit per lane
  always_comb begin
    int unsigned position;
    read_fault = '0;
    if (faults_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        position = (fault_step + 9 * lane) % 72;
        if (position >= 64) begin
          read_fault[8 * lane + position - 64] = 1'b1;
        end
      end
    end
  end

endmodule
