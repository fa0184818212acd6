// Simulation model of the kit macro fakeram_256x128.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  bit           faults_on;
  int unsigned  fault_step = 0;           // reads since time 0, modulo 72
  int unsigned  first_lane;               // lane held in bits 63:0
  logic [127:0] read_fault;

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
  // With +sram_faults=1 every read of a slice bank puts one error into each lane codeword, at bit
  // (fault_step + 9 * lane) mod 72. Bits 0 to 63 are the lane's data and 64 to 71 its check bits in the
  // bank's check macro. The five macros of a bank see the same reads, so their steps agree and no lane
  // takes a second error. The handle table's macros are not under a slice and stay clean.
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
    int marker;
    faults_on = 1'b0;
    first_lane = 0;
    path = $sformatf("%m");
    marker = text_index(path, "g_data_macro[");
    if ($value$plusargs("sram_faults=%d", mode) && mode == 1 && text_index(path, "u_slice") >= 0 && marker >= 0) begin
      first_lane = 2 * path.substr(marker + 13, marker + 13).atoi();
      faults_on = 1'b1;
    end
  end

  // one bit per lane
  always_comb begin
    int unsigned position;
    read_fault = '0;
    if (faults_on) begin
      for (int half = 0; half < 2; half++) begin
        position = (fault_step + 9 * (first_lane + half)) % 72;
        if (position < 64) begin
          read_fault[64 * half + position] = 1'b1;
        end
      end
    end
  end

endmodule
