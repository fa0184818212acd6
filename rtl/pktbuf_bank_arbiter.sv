// Per-cycle assignment of the banks to the read candidates and write queue heads of a slice.
module pktbuf_bank_arbiter #(
  parameter int BANKS = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [1:0]                  read_valid,
  input  logic [1:0][BANKS-1:0]       read_bank,          // one-hot
  input  logic [1:0][1:0]             read_age,
  input  logic [1:0]                  write_valid,
  input  logic [1:0][BANKS-1:0]       write_bank,         // one-hot
  input  logic [1:0]                  write_behind,
  output logic [1:0]                  read_grant,
  output logic [1:0]                  write_grant,
  output logic [BANKS-1:0][1:0]       bank_read,          // read port q takes bank b
  output logic [BANKS-1:0][1:0]       bank_write,         // write port p takes bank b
  output logic [BANKS-1:0]            bank_write_source   // write port 1 supplies the data of bank b
);

  logic                  read_priority;                  // read port 1 wins the next read tie
  logic                  write_priority;                 // write port 1 wins the next write tie
  logic                  read_tie;
  logic                  read0_first;
  logic                  write_tie;
  logic                  write0_first;
  logic [1:0][BANKS-1:0] read_hit;
  logic [1:0][BANKS-1:0] write_hit;
  logic [BANKS-1:0]      read_taken;
  logic [BANKS-1:0]      write_conflict;
  logic                  same_bank;
  logic [1:0]            write_blocked;                  // a read takes the bank of the write head
  logic                  write_same_bank;

  // ORDER OF THE CANDIDATES
  assign read_tie = read_age[0] == read_age[1];
  assign read0_first = (read_age[0] > read_age[1]) | (read_tie & !read_priority);
  assign write_tie = write_behind == 2'b00;
  assign write0_first = write_behind[1] | (write_tie & !write_priority);

  // BANK REQUESTS
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      read_hit[port] = read_bank[port] & {BANKS{read_valid[port]}};
      write_hit[port] = write_bank[port] & {BANKS{write_valid[port]}};
    end
  end

  // READS
  // A read takes its bank whenever it asks for it, so writes only get what reads leave.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank][0] = read_hit[0][bank] & (!read_hit[1][bank] | read0_first);
      bank_read[bank][1] = read_hit[1][bank] & (!read_hit[0][bank] | !read0_first);
      read_taken[bank] = bank_read[bank][0] | bank_read[bank][1];
    end
  end

  // WRITES
  // The data select ignores the reads to keep the 576-bit multiplexer off the read logic. The write
  // enable of the bank still comes from bank_write.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_conflict[bank] = write_hit[0][bank] & write_hit[1][bank];
      bank_write_source[bank] = write_hit[1][bank] & (!write_hit[0][bank] | !write0_first);
      bank_write[bank][0] = write_hit[0][bank] & !bank_write_source[bank] & !read_taken[bank];
      bank_write[bank][1] = bank_write_source[bank] & !read_taken[bank];
    end
  end

  // GRANTS PER PORT
  // A candidate names one bank, so the read grant is the OR of bank_read over the banks. It is formed
  // from the shared-bank test instead, which saves the OR tree on the path into the read slots.
  assign same_bank = |(read_hit[0] & read_hit[1]);
  assign read_grant[0] = read_valid[0] & (!same_bank | read0_first);
  assign read_grant[1] = read_valid[1] & (!same_bank | !read0_first);

  // Likewise the write grant is the OR of bank_write over the banks.
  assign write_blocked[0] = |(write_hit[0] & read_taken);
  assign write_blocked[1] = |(write_hit[1] & read_taken);
  assign write_same_bank = |(write_hit[0] & write_hit[1]);
  assign write_grant[0] = write_valid[0] & !write_blocked[0] & (!write_same_bank | write0_first);
  assign write_grant[1] = write_valid[1] & !write_blocked[1] & (!write_same_bank | !write0_first);

  // TIE PRIORITIES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_priority <= 1'b0;
      write_priority <= 1'b0;
    end else begin
      if (same_bank && read_tie) begin
        read_priority <= !read_priority;
      end
      if (|(write_conflict & ~read_taken) && write_tie) begin
        write_priority <= !write_priority;
      end
    end
  end

endmodule
