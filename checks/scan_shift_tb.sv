// Scan shift check: a random pattern goes through every chain of a stitched netlist and must come out intact.
module scan_shift_bench #(
  parameter int PORTS = 8
) (
  output logic             shift_clk,
  output logic             scan_en,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SHIFT_PERIOD = 10.0ns;
  localparam int      COMPARED_BITS = 256;

  int          length [PORTS];
  int          inversions [PORTS];
  int          mismatches [PORTS];
  int          compared [PORTS];
  logic        sent [PORTS][$];
  int          longest = 0;
  int          failures = 0;

  initial shift_clk = 1'b0;
  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // CHAIN MAP
  // One line a chain: port index, flops on the chain, inversions from scan_in to scan_out. A chain that
  // passes through a hardened partition also names the partition and its port, whose own chain comes from
  // the partition's map.
  task automatic read_map(string file, output int flops_of [int], output int inverted_of [int],
                          output int partition_of [int]);
    int handle;
    string line;
    string master;
    int index;
    int flops;
    int inverted;
    int port;
    int fields;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "CHECK FAIL scan: cannot read %s", file);
    end
    while ($fgets(line, handle) > 0) begin
      fields = $sscanf(line, "%d %d %d %s %d", index, flops, inverted, master, port);
      if (fields != 3 && fields != 5) begin
        $fatal(1, "CHECK FAIL scan: unreadable line '%s' in %s", line, file);
      end
      flops_of[index] = flops;
      inverted_of[index] = inverted;
      partition_of[index] = fields == 5 ? port : -1;
    end
    $fclose(handle);
  endtask

  task automatic read_maps();
    string file;
    int flops [int];
    int inverted [int];
    int partition [int];
    int partition_flops [int];
    int partition_inverted [int];
    int unused [int];
    if (!$value$plusargs("map=%s", file)) begin
      $fatal(1, "CHECK FAIL scan: no +map=FILE given");
    end
    read_map(file, flops, inverted, partition);
    if ($value$plusargs("partition_map=%s", file)) begin
      read_map(file, partition_flops, partition_inverted, unused);
    end
    if (flops.num() != PORTS) begin
      $fatal(1, "CHECK FAIL scan: the map has %0d chains, the netlist %0d ports", flops.num(), PORTS);
    end
    for (int k = 0; k < PORTS; k++) begin
      if (!flops.exists(k)) begin
        $fatal(1, "CHECK FAIL scan: the map has no chain %0d", k);
      end
      length[k] = flops[k];
      inversions[k] = inverted[k];
      if (partition[k] >= 0) begin
        if (!partition_flops.exists(partition[k])) begin
          $fatal(1, "CHECK FAIL scan: chain %0d passes a partition chain that no +partition_map gives", k);
        end
        length[k] += partition_flops[partition[k]];
        inversions[k] ^= partition_inverted[partition[k]];
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  endtask

  // SHIFT
  // New bits go in at the falling edge. After rising edge n the last flop of a chain of L flops holds the bit
  // sent before edge n - L + 1, and scan_out shows it, inverted as the map says.
  initial begin
    read_maps();
    scan_en = 1'b1;
    scan_in = '0;
    for (int n = 0; n < longest + COMPARED_BITS; n++) begin
      @(negedge shift_clk);
      for (int k = 0; k < PORTS; k++) begin
        if (n > 0 && n - 1 >= length[k] - 1) begin
          logic expected;
          expected = sent[k][n - length[k]] ^ inversions[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("CHECK FAIL scan: chain %0d gives %b after edge %0d, expected %b", k, scan_out[k], n - 1,
                       expected);
            end
          end
        end
        scan_in[k] = 1'($urandom);
        sent[k].push_back(scan_in[k]);
      end
    end

    foreach (length[k]) begin
      $display("CHECK chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d wrong", k, length[k],
               inversions[k], compared[k], mismatches[k]);
      if (mismatches[k] > 0 || compared[k] < COMPARED_BITS) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("CHECK PASS");
    end else begin
      $error("CHECK FAILED %0d chains", failures);
    end
    $finish;
  end

endmodule

// Slice netlist. Functional inputs are left open: with scan_en high no flop may take them, so an unknown
// that reaches a chain fails the check.
module scan_shift_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       shift_clk;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_bench #(.PORTS(8)) u_bench (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  pktbuf_slice u_slice (
    .clk      (shift_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// Top netlist with the slice netlist beneath it. Both clocks take the shift clock, as in the shift mode.
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        shift_clk;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  scan_shift_bench #(.PORTS(40)) u_bench (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  pktbuf u_pktbuf (
    .clk      (shift_clk),
    .apb_pclk (shift_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
