// Write engine: stores one ingress packet stream into pages across the four slices.
module pktbuf_wr_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  // INGRESS STREAM
  input  logic         wr_tvalid,
  output logic         wr_tready,
  input  logic [511:0] wr_tdata,
  input  logic [63:0]  wr_tkeep,
  input  logic         wr_tlast,
  input  logic         wr_tuser,

  // PAGE GRANT
  input  logic         page_valid,
  output logic         page_ready,
  input  logic [8:0]   page_number,

  // SLICE WRITES
  output logic [3:0]   slice_wr_valid,
  output logic [9:0]   slice_wr_index,
  output logic [511:0] slice_wr_data,
  input  logic [3:0]   slice_commit,

  // HANDLE TABLE ROW WRITE
  output logic         row_valid,
  input  logic         row_ready,
  output logic [8:0]   row_handle,
  output logic [4:0]   row_count,
  output logic [13:0]  row_length,
  output logic [161:0] row_pages,

  // COUNT INIT
  output logic         init_valid,
  input  logic         init_ready,
  output logic [8:0]   init_handle,

  // PUBLISH TO QUEUE MANAGER
  output logic         hnd_valid,
  input  logic         hnd_ready,
  output logic [8:0]   hnd_handle,
  output logic [13:0]  hnd_length,

  // DROPPED PACKET TO FREE ENGINE
  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [8:0]   drop_handle,

  // COUNTER EVENTS
  output logic         oversize_drop,
  output logic         framing_drop
);

  localparam int MAX_LINES = 144;
  localparam int RECORDS = 4;

  // INGRESS BUFFER
  logic         head_valid;
  logic         head_pop;
  logic [511:0] head_data;
  logic [63:0]  head_keep;
  logic         head_last;
  logic         head_first;

  pktbuf_skid #(
    .WIDTH (578)
  ) u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (core_ready),
    .in_valid  (wr_tvalid),
    .in_ready  (wr_tready),
    .in_data   ({wr_tuser, wr_tlast, wr_tkeep, wr_tdata}),
    .out_valid (head_valid),
    .out_pop   (head_pop),
    .out_data  ({head_first, head_last, head_keep, head_data})
  );

  // PREFETCHED PAGES
  logic       spare_valid;
  logic [8:0] spare_page;
  logic       spare_pop;
  logic [1:0] spare_count;

  pktbuf_fifo #(
    .WIDTH (9),
    .DEPTH (2)
  ) u_spare_pages (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (page_valid && page_ready),
    .push_data (page_number),
    .pop       (spare_pop),
    .pop_valid (spare_valid),
    .pop_data  (spare_page),
    .count     (spare_count)
  );

  assign page_ready = (spare_count != 2'd2);

  // PACKET STATE
  logic         packet_open;
  logic [7:0]   line_count;     // lines issued in the open packet, 0 between packets
  logic [8:0]   current_page;
  logic [8:0]   page_list [18];
  logic [1:0]   credit [4];
  logic [2:0]   record_count;
  logic         record_room;    // record_count != RECORDS, held in a register of its own

  // LINE DECODE
  logic         start_line;
  logic         next_line;
  logic         line_issue;
  logic         page_start;
  logic [8:0]   line_page;
  logic [1:0]   line_slice;
  logic         line_ready;
  logic         close_room;
  logic         framing_close;
  logic         oversize_close;
  logic         normal_close;
  logic         record_push;

  assign start_line = head_first && !packet_open;
  assign next_line = packet_open && !head_first && (line_count != 8'(MAX_LINES));
  assign page_start = (line_count[2:0] == 3'd0);
  assign line_page = page_start ? spare_page : current_page;
  assign line_slice = line_page[1:0] + line_count[1:0];
  assign close_room = !row_valid && !init_valid && record_room;
  assign line_ready = (!page_start || spare_valid) && (credit[line_slice] != 2'd0) && (!head_last || close_room);

  assign line_issue = head_valid && (start_line || next_line) && line_ready;
  assign framing_close = head_valid && packet_open && head_first && close_room;
  assign oversize_close = head_valid && packet_open && !head_first && (line_count == 8'(MAX_LINES)) && close_room;
  assign normal_close = line_issue && head_last;
  assign record_push = framing_close || oversize_close || normal_close;

  // A flagged line inside an open packet is held for one cycle while the broken packet closes.
  assign head_pop = line_issue || oversize_close || (head_valid && !packet_open && !head_first);
  assign spare_pop = line_issue && page_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      line_count <= '0;
    end else if (framing_close || oversize_close || normal_close) begin
      packet_open <= 1'b0;
      line_count <= '0;
    end else if (line_issue) begin
      packet_open <= 1'b1;
      line_count <= line_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_pop) begin
      current_page <= spare_page;
      page_list[line_count[7:3]] <= spare_page;
    end
  end

  // SLICE ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_wr_valid <= '0;
    end else begin
      slice_wr_valid <= line_issue ? 4'(1) << line_slice : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_issue) begin
      slice_wr_index <= {line_page, line_count[2]};
      slice_wr_data <= head_data;
    end
  end

  // WRITE CREDITS
  logic [1:0] credit_next [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_next[s] = credit[s] + 2'(slice_commit[s]) - 2'(line_issue && (line_slice == 2'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= 2'd3;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= credit_next[s];
      end
    end
  end

  // LAST BEAT LENGTH
  // The byte count decodes tkeep as a contiguous run from byte 0, as the ingress protocol requires.
  logic [6:0]  keep_count;
  logic [13:0] packet_length;

  always_comb begin
    keep_count = '0;
    keep_count[6] = head_keep[63];
    for (int b = 0; b < 6; b++) begin
      for (int m = 0; m < 64 >> (b + 1); m++) begin
        if (head_keep[(m << (b + 1)) + (1 << b) - 1] && !head_keep[((m + 1) << (b + 1)) - 1]) begin
          keep_count[b] = 1'b1;
        end
      end
    end
  end

  assign packet_length = {line_count, 6'd0} + 14'(keep_count);

  // ROW AND COUNT INIT
  logic [8:0] close_handle;
  logic [4:0] close_pages;

  assign close_handle = start_line ? spare_page : page_list[0];
  assign close_pages = normal_close ? 5'(line_count[7:3]) + 5'd1 : 5'((line_count + 8'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      init_valid <= 1'b0;
    end else begin
      row_valid <= record_push || (row_valid && !row_ready);
      init_valid <= normal_close || (init_valid && !init_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      row_handle <= close_handle;
      row_count <= close_pages;
      row_length <= packet_length;
      for (int i = 0; i < 18; i++) begin
        row_pages[9*i +: 9] <= (spare_pop && line_count[7:3] == 5'(i)) ? spare_page : page_list[i];
      end
    end
    if (normal_close) begin
      init_handle <= close_handle;
    end
  end

  // PACKET RECORDS
  // A record waits for the lines still outstanding in each slice when it was closed. Commits come back in
  // order within a slice, so every commit counts down every record that still waits on that slice.
  logic [8:0]  record_handle [RECORDS];
  logic [13:0] record_length [RECORDS];
  logic        record_drop [RECORDS];
  logic [1:0]  record_wait [RECORDS][4];
  logic        record_row_done [RECORDS];
  logic        record_init_done [RECORDS];
  logic [1:0]  record_head;
  logic [1:0]  record_tail;
  logic [1:0]  record_newest;
  logic        record_ready;
  logic        record_pop;

  assign record_newest = record_tail - 2'd1;

  assign record_ready = (record_count != 3'd0)
                     && (record_wait[record_head][0] == 2'd0)
                     && (record_wait[record_head][1] == 2'd0)
                     && (record_wait[record_head][2] == 2'd0)
                     && (record_wait[record_head][3] == 2'd0)
                     && record_row_done[record_head]
                     && record_init_done[record_head];
  assign record_pop = record_ready && (record_drop[record_head] ? (!drop_valid || drop_ready) : (!hnd_valid || hnd_ready));

  // The room flag is the next count's compare, registered, so that the close decision, which gates every line
  // issue of the packet's last beat, does not wait on the count's compare.
  logic [2:0] record_count_next;
  assign record_count_next = record_count + 3'(record_push) - 3'(record_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      record_room <= 1'b1;
      record_head <= '0;
      record_tail <= '0;
    end else begin
      record_count <= record_count_next;
      record_room <= (record_count_next != 3'(RECORDS));
      record_head <= record_head + 2'(record_pop);
      record_tail <= record_tail + 2'(record_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      for (int s = 0; s < 4; s++) begin
        if (slice_commit[s] && record_wait[r][s] != 2'd0) begin
          record_wait[r][s] <= record_wait[r][s] - 2'd1;
        end
      end
    end
    if (record_push) begin
      for (int s = 0; s < 4; s++) begin
        record_wait[record_tail][s] <= 2'd3 - credit_next[s];
      end
      record_handle[record_tail] <= close_handle;
      record_length[record_tail] <= packet_length;
      record_drop[record_tail] <= !normal_close;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_row_done[record_tail] <= 1'b0;
      record_init_done[record_tail] <= !normal_close;
    end
    if (row_valid && row_ready) begin
      record_row_done[record_newest] <= 1'b1;
    end
    if (init_valid && init_ready) begin
      record_init_done[record_newest] <= 1'b1;
    end
  end

  // PUBLISH AND DROP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hnd_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      hnd_valid <= (record_pop && !record_drop[record_head]) || (hnd_valid && !hnd_ready);
      drop_valid <= (record_pop && record_drop[record_head]) || (drop_valid && !drop_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop && !record_drop[record_head]) begin
      hnd_handle <= record_handle[record_head];
      hnd_length <= record_length[record_head];
    end
    if (record_pop && record_drop[record_head]) begin
      drop_handle <= record_handle[record_head];
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oversize_drop <= 1'b0;
      framing_drop <= 1'b0;
    end else begin
      oversize_drop <= oversize_close;
      framing_drop <= framing_close;
    end
  end

endmodule
