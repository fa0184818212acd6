// Page allocator: two-level free bitmap with a low grant port and a high grant port.
module pktbuf_page_alloc #(
  parameter int BANKS = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // GRANT PORTS
  output logic       grant0_valid,   // lowest free page
  input  logic       grant0_ready,
  output logic [8:0] grant0_page,
  output logic       grant1_valid,   // highest free page
  input  logic       grant1_ready,
  output logic [8:0] grant1_page,

  // FREE PORTS
  input  logic       free0_valid,
  input  logic [8:0] free0_page,
  input  logic       free1_valid,
  input  logic [8:0] free1_page,

  output logic [9:0] free_pages
);

  localparam int PAGES = 128 * BANKS;
  localparam int WORDS = PAGES / 32;
  localparam int WORD_BITS = $clog2(WORDS);

  logic [31:0]      bitmap [WORDS];
  logic [WORDS-1:0] summary;

  // SEARCH LAUNCH
  // One search runs at a time and serves both ports, so the pages taken by one search have left the
  // summary before the next one starts. A search takes three cycles.
  logic                 word_stage_valid;
  logic                 pick_stage_valid;
  logic                 launch;
  logic                 slot0_open;
  logic                 slot1_open;
  logic [WORDS-1:0]     low_word;      // one-hot
  logic [WORDS-1:0]     high_word;     // one-hot
  logic [WORDS-1:0]     low_word_q;
  logic [WORDS-1:0]     high_word_q;
  logic                 want0_word;
  logic                 want1_word;

  assign slot0_open = !grant0_valid || grant0_ready;
  assign slot1_open = !grant1_valid || grant1_ready;
  assign launch = !word_stage_valid && !pick_stage_valid && (|summary) && (slot0_open || slot1_open);

  pktbuf_first_one #(
    .WIDTH (WORDS)
  ) u_low_word (
    .bits  (summary),
    .first (low_word)
  );

  pktbuf_last_one #(
    .WIDTH (WORDS)
  ) u_high_word (
    .bits (summary),
    .last (high_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_stage_valid <= 1'b0;
    end else begin
      word_stage_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      low_word_q <= low_word;
      high_word_q <= high_word;
      want0_word <= slot0_open;
      want1_word <= slot1_open;
    end
  end

  // BIT SEARCH
  logic [31:0] low_bits;
  logic [31:0] high_bits;
  logic [31:0] low_bit;    // one-hot
  logic [31:0] high_bit;   // one-hot

  always_comb begin
    low_bits = '0;
    high_bits = '0;
    for (int w = 0; w < WORDS; w++) begin
      low_bits |= bitmap[w] & {32{low_word_q[w]}};
      high_bits |= bitmap[w] & {32{high_word_q[w]}};
    end
  end

  pktbuf_first_one #(
    .WIDTH (32)
  ) u_low_bit (
    .bits  (low_bits),
    .first (low_bit)
  );

  pktbuf_last_one #(
    .WIDTH (32)
  ) u_high_bit (
    .bits (high_bits),
    .last (high_bit)
  );

  // SINGLE PAGE TEST
  // With both picks in one word they are the same page exactly when that word holds one free page. A tree of
  // pairs finds that from the word itself, beside the two priority searches, so the grant decision does not
  // wait for their results. Node n has children 2n+1 and 2n+2, and nodes 31 to 62 are the bits of the word.
  logic [62:0] node_any;
  logic [62:0] node_several;
  logic        single_page;

  assign node_any[62:31] = low_bits;
  assign node_several[62:31] = '0;

  for (genvar n = 0; n < 31; n++) begin : g_pair
    assign node_any[n] = node_any[2*n+1] || node_any[2*n+2];
    assign node_several[n] = node_several[2*n+1] || node_several[2*n+2] || (node_any[2*n+1] && node_any[2*n+2]);
  end

  assign single_page = node_any[0] && !node_several[0];

  // GRANT DECISION
  // The decision is registered, so the bitmap update of the next cycle starts from flops.
  logic             same_pick;
  logic             last_to_port1;   // the next single last page goes to port 1
  logic             take0;
  logic             take1;
  logic [WORDS-1:0] low_word_pick;
  logic [WORDS-1:0] high_word_pick;
  logic [31:0]      low_bit_pick;
  logic [31:0]      high_bit_pick;

  assign same_pick = (low_word_q == high_word_q) && single_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_stage_valid <= 1'b0;
      take0 <= 1'b0;
      take1 <= 1'b0;
      last_to_port1 <= 1'b0;
    end else begin
      pick_stage_valid <= word_stage_valid;
      take0 <= word_stage_valid && want0_word && !(same_pick && want1_word && last_to_port1);
      take1 <= word_stage_valid && want1_word && !(same_pick && want0_word && !last_to_port1);
      if (word_stage_valid && want0_word && want1_word && same_pick) begin
        last_to_port1 <= !last_to_port1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_stage_valid) begin
      low_word_pick <= low_word_q;
      high_word_pick <= high_word_q;
      low_bit_pick <= low_bit;
      high_bit_pick <= high_bit;
    end
  end

  // GRANT REGISTERS
  logic [8:0] low_page;
  logic [8:0] high_page;

  always_comb begin
    low_page = '0;
    high_page = '0;
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < 32; b++) begin
        if (low_word_pick[w] && low_bit_pick[b]) begin
          low_page |= 9'(32 * w + b);
        end
        if (high_word_pick[w] && high_bit_pick[b]) begin
          high_page |= 9'(32 * w + b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant0_valid <= 1'b0;
      grant1_valid <= 1'b0;
    end else begin
      grant0_valid <= take0 || (grant0_valid && !grant0_ready);
      grant1_valid <= take1 || (grant1_valid && !grant1_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      grant0_page <= low_page;
    end
    if (take1) begin
      grant1_page <= high_page;
    end
  end

  // BITMAP UPDATE
  logic [WORD_BITS-1:0] free0_word;
  logic [WORD_BITS-1:0] free1_word;
  logic [4:0]           free0_bit;
  logic [4:0]           free1_bit;
  logic [31:0]          bitmap_next [WORDS];
  logic [WORDS-1:0]     summary_next;

  assign free0_word = free0_page[WORD_BITS+4:5];
  assign free1_word = free1_page[WORD_BITS+4:5];
  assign free0_bit = free0_page[4:0];
  assign free1_bit = free1_page[4:0];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < 32; b++) begin
        bitmap_next[w][b] = (bitmap[w][b]
                             && !(take0 && low_word_pick[w] && low_bit_pick[b])
                             && !(take1 && high_word_pick[w] && high_bit_pick[b]))
                          || (free0_valid && free0_word == WORD_BITS'(w) && free0_bit == 5'(b))
                          || (free1_valid && free1_word == WORD_BITS'(w) && free1_bit == 5'(b));
      end
      summary_next[w] = |bitmap_next[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WORDS; w++) begin
        bitmap[w] <= '1;
      end
      summary <= '1;
    end else begin
      for (int w = 0; w < WORDS; w++) begin
        bitmap[w] <= bitmap_next[w];
      end
      summary <= summary_next;
    end
  end

  // FREE PAGE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pages <= 10'(PAGES);
    end else begin
      free_pages <= free_pages + 10'(free0_valid) + 10'(free1_valid) - 10'(take0) - 10'(take1);
    end
  end

endmodule
