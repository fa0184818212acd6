// Three-entry write queue of one write port, holding encoded lines until their bank takes them.
module pktbuf_write_queue #(
  parameter int BANKS = 4,
  parameter int CODEWORD_BITS = 576
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     push,
  input  logic [BANKS-1:0]         push_bank,
  input  logic [7:0]               push_row,
  input  logic [CODEWORD_BITS-1:0] push_codeword,
  input  logic                     pop,
  input  logic                     other_pop,      // the other write port's head leaves this cycle
  input  logic [1:0]               other_count,
  output logic [1:0]               count,
  output logic                     head_valid,
  output logic                     head_behind,    // an older line of the other port is still queued
  output logic [BANKS-1:0]         head_bank,
  output logic [7:0]               head_row,
  output logic [CODEWORD_BITS-1:0] head_codeword
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         head_pointer;           // one-hot
  logic [DEPTH-1:0]         tail_pointer;           // one-hot
  logic [BANKS-1:0]         entry_bank [DEPTH];
  logic [7:0]               entry_row [DEPTH];
  logic [CODEWORD_BITS-1:0] entry_codeword [DEPTH];
  logic [1:0]               entry_ahead [DEPTH];    // older lines of the other port
  logic [1:0]               ahead_next [DEPTH];
  logic [DEPTH-1:0]         valid_next;
  logic [DEPTH-1:0]         head_pointer_next;
  logic [1:0]               other_remaining;
  logic [DEPTH-1:0]         next_pointer;
  logic                     pop_valid;              // a second line is queued behind the head
  logic [1:0]               stay_ahead;
  logic [1:0]               pop_ahead;
  logic [BANKS-1:0]         pop_bank;
  logic                     head_valid_next;
  logic                     head_behind_next;
  logic [BANKS-1:0]         head_bank_next;

  // POINTERS AND VALIDS
  assign valid_next = (entry_valid & ~(head_pointer & {DEPTH{pop}})) | (tail_pointer & {DEPTH{push}});
  assign head_pointer_next = pop ? next_pointer : head_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head_pointer <= DEPTH'(1);
      tail_pointer <= DEPTH'(1);
    end else begin
      entry_valid <= valid_next;
      head_pointer <= head_pointer_next;
      if (push) begin
        tail_pointer <= {tail_pointer[DEPTH-2:0], tail_pointer[DEPTH-1]};
      end
    end
  end

  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + 2'(entry_valid[entry]);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && tail_pointer[entry]) begin
        entry_bank[entry] <= push_bank;
        entry_row[entry] <= push_row;
        entry_codeword[entry] <= push_codeword;
      end
    end
  end

  // AGE AGAINST THE OTHER PORT
  // A free entry keeps the number of the other port's queued lines that stay after this cycle, which is
  // the count a line pushed into it needs. Every departure of the other port's head then removes one of
  // them, because queued lines leave in arrival order. The count leaves the push enable out, whose fan-out
  // into the codeword is large.
  assign other_remaining = other_count - 2'(other_pop);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!entry_valid[entry]) begin
        ahead_next[entry] = other_remaining;
      end else if (other_pop && entry_ahead[entry] != 2'd0) begin
        ahead_next[entry] = entry_ahead[entry] - 2'd1;
      end else begin
        ahead_next[entry] = entry_ahead[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_ahead <= ahead_next;
  end

  // HEAD FOR THE ARBITER
  // Valid, bank and age of the head are kept in their own registers, so that arbitration starts from
  // flip-flops and not from the pointer multiplexer of the codeword. The next head is formed both for a
  // pop and for none, and for a pop of the other port and for none, ahead of the late grants.
  assign next_pointer = {head_pointer[DEPTH-2:0], head_pointer[DEPTH-1]};

  always_comb begin
    stay_ahead = '0;
    pop_ahead = '0;
    pop_bank = '0;
    pop_valid = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_pointer[entry]) begin
        stay_ahead = stay_ahead | entry_ahead[entry];
      end
      if (next_pointer[entry]) begin
        pop_ahead = pop_ahead | entry_ahead[entry];
        pop_bank = pop_bank | entry_bank[entry];
        pop_valid = pop_valid | entry_valid[entry];
      end
    end
    if (!head_valid) begin
      stay_ahead = other_count;
    end
    if (!pop_valid) begin
      pop_ahead = other_count;
      pop_bank = push_bank;
    end
  end

  assign head_valid_next = pop ? (pop_valid | push) : (head_valid | push);
  assign head_bank_next = pop ? pop_bank : (head_valid ? head_bank : push_bank);

  always_comb begin
    case ({pop, other_pop})
      2'b00:   head_behind_next = stay_ahead != 2'd0;
      2'b01:   head_behind_next = stay_ahead > 2'd1;
      2'b10:   head_behind_next = pop_ahead != 2'd0;
      default: head_behind_next = pop_ahead > 2'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_behind <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      head_behind <= head_behind_next & head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head_bank <= head_bank_next;
  end

  // HEAD DATA
  always_comb begin
    head_row = '0;
    head_codeword = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_pointer[entry]) begin
        head_row = head_row | entry_row[entry];
        head_codeword = head_codeword | entry_codeword[entry];
      end
    end
  end

  // CREDIT CHECK
  assert property (@(posedge clk) disable iff (!reset_n) push |-> (count != 2'd3 || pop));

endmodule
