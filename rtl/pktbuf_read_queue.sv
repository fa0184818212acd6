// Read slots of one read port, loaded at the pin edge; slot 0 is the port's candidate for arbitration.
module pktbuf_read_queue #(
  parameter int BANKS = 4,
  parameter int DEPTH = 3             // one slot per read credit
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             arrival_valid,      // read at the slice pins
  input  logic [BANKS-1:0] arrival_bank,
  input  logic [7:0]       arrival_row,
  input  logic [2:0]       arrival_tag,
  input  logic             grant,
  output logic             candidate_valid,
  output logic [BANKS-1:0] candidate_bank,
  output logic [7:0]       candidate_row,
  output logic [2:0]       candidate_tag,
  output logic [1:0]       candidate_age       // cycles waited, saturating
);

  logic [DEPTH-1:0]             slot_valid;    // filled from slot 0 upwards
  logic [DEPTH-1:0][BANKS-1:0]  slot_bank;
  logic [DEPTH-1:0][7:0]        slot_row;
  logic [DEPTH-1:0][2:0]        slot_tag;
  logic [DEPTH-1:0][1:0]        slot_age;
  logic [DEPTH-1:0]             slot_stays;
  logic [DEPTH-1:0]             slot_shifts;
  logic [DEPTH-1:0]             slot_loads;
  logic [DEPTH-1:0]             kept_valid;

  // NEXT ORDER
  // Reads keep their arrival order. A granted candidate moves every waiting read down one slot, and a
  // new read goes to the lowest slot left free, so a read that finds the slots empty is the candidate at
  // once and the slot register is also the pin register.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      kept_valid[slot] = grant ? ((slot + 1 < DEPTH) ? slot_valid[slot + 1] : 1'b0) : slot_valid[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_stays[slot] = slot_valid[slot] & !grant;
      slot_shifts[slot] = kept_valid[slot] & grant;
      slot_loads[slot] = !kept_valid[slot] & ((slot == 0) | kept_valid[(slot == 0) ? 0 : slot - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        slot_valid[slot] <= kept_valid[slot] | (slot_loads[slot] & arrival_valid);
      end
    end
  end

  // SLOT CONTENTS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot_stays[slot]) begin
        slot_age[slot] <= age_step(slot_age[slot]);
      end else if (slot_shifts[slot]) begin
        slot_bank[slot] <= slot_bank[(slot + 1 < DEPTH) ? slot + 1 : slot];
        slot_row[slot] <= slot_row[(slot + 1 < DEPTH) ? slot + 1 : slot];
        slot_tag[slot] <= slot_tag[(slot + 1 < DEPTH) ? slot + 1 : slot];
        slot_age[slot] <= age_step(slot_age[(slot + 1 < DEPTH) ? slot + 1 : slot]);
      end else begin
        slot_bank[slot] <= arrival_bank;
        slot_row[slot] <= arrival_row;
        slot_tag[slot] <= arrival_tag;
        slot_age[slot] <= 2'd0;
      end
    end
  end

  assign candidate_valid = slot_valid[0];
  assign candidate_bank = slot_bank[0];
  assign candidate_row = slot_row[0];
  assign candidate_tag = slot_tag[0];
  assign candidate_age = slot_age[0];

  // CREDIT CHECK
  assert property (@(posedge clk) disable iff (!reset_n) arrival_valid |-> !kept_valid[DEPTH-1]);

  function automatic logic [1:0] age_step(input logic [1:0] age);
    return (age == 2'd3) ? age : age + 2'd1;
  endfunction

endmodule
