// Read return: puts the lines of one read port back in issue order and drives the port.
module pktbuf_rd_return (
  input  logic              clk,
  input  logic              rst_n,

  // SLICE LANES
  input  logic [3:0]        lane_valid,
  input  logic [3:0][2:0]   lane_tag,
  input  logic [3:0][511:0] lane_data,
  input  logic [3:0]        lane_error,
  input  logic [3:0]        lane_corrected,

  // LINES FROM READ ENGINE
  input  logic              line_valid,
  input  logic              line_last,
  input  logic [6:0]        line_bytes,
  output logic              line_delivered,

  // READ PORT
  output logic              rd_tvalid,
  output logic [511:0]      rd_tdata,
  output logic [63:0]       rd_tkeep,
  output logic              rd_tlast,
  output logic              rd_tuser,

  // COUNTER EVENTS
  output logic              line_corrected,
  output logic              line_uncorrectable
);

  localparam int INFO_DEPTH = 16;

  // SPINE RETURN REGISTER
  logic [3:0]        return_valid;
  logic [3:0][2:0]   return_tag;
  logic [3:0][511:0] return_data;
  logic [3:0]        return_error;
  logic [3:0]        return_corrected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= lane_valid;
    end
  end

  // Loaded every cycle without an enable, since each bit of an enable costs a multiplexer.
  always_ff @(posedge clk) begin
    return_tag <= lane_tag;
    return_data <= lane_data;
    return_error <= lane_error;
    return_corrected <= lane_corrected;
  end

  // LINE INFORMATION QUEUE
  logic       queue_valid;
  logic       queue_last;
  logic [6:0] queue_bytes;
  logic       queue_pop;
  logic       depart;

  pktbuf_fifo #(
    .WIDTH (8),
    .DEPTH (INFO_DEPTH)
  ) u_info_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (line_valid),
    .push_data ({line_last, line_bytes}),
    .pop       (queue_pop),
    .pop_valid (queue_valid),
    .pop_data  ({queue_last, queue_bytes}),
    .count     ()
  );

  // HEAD OF QUEUE
  // Two head registers let the queue pop on its own registered state, so the departure decision, which is
  // late in the cycle, steers only these registers. The byte enables of the departing line are decoded from
  // a register rather than behind the queue's read multiplexer.
  logic       head_valid;
  logic       head_last;
  logic [6:0] head_bytes;
  logic       second_valid;
  logic       second_last;
  logic [6:0] second_bytes;

  assign queue_pop = queue_valid && !second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (depart || !head_valid) begin
        head_valid <= second_valid || queue_pop;
        head_last <= second_valid ? second_last : (queue_pop && queue_last);
        second_valid <= 1'b0;
      end else if (queue_pop) begin
        second_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (depart || !head_valid) begin
      head_bytes <= second_valid ? second_bytes : queue_bytes;
    end
    if (queue_pop) begin
      second_last <= queue_last;
      second_bytes <= queue_bytes;
    end
  end

  logic [63:0] head_keep;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      head_keep[b] = !head_last || (7'(b) < head_bytes);
    end
  end

  // REALIGNMENT BUFFER
  // Entry k holds the waiting line whose tag ends in k. Lines present at one time span at most four
  // consecutive tags, so two of them never share an entry.
  logic [2:0]        expected_tag;
  logic [3:0]        entry_valid;
  logic [3:0][511:0] entry_data;
  logic [3:0]        entry_error;
  logic [3:0]        entry_corrected;

  logic [3:0]        lane_hit;
  logic [3:0]        entry_hit;
  logic [3:0][3:0]   entry_write;         // [entry][lane]

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lane_hit[s] = return_valid[s] && (return_tag[s] == expected_tag);
    end
    for (int k = 0; k < 4; k++) begin
      entry_hit[k] = entry_valid[k] && (expected_tag[1:0] == 2'(k));
      for (int s = 0; s < 4; s++) begin
        entry_write[k][s] = return_valid[s] && !lane_hit[s] && (return_tag[s][1:0] == 2'(k));
      end
    end
  end

  assign depart = (|lane_hit) || (|entry_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_tag <= '0;
      entry_valid <= '0;
    end else begin
      expected_tag <= expected_tag + 3'(depart);
      for (int k = 0; k < 4; k++) begin
        entry_valid[k] <= (|entry_write[k]) || (entry_valid[k] && !entry_hit[k]);
      end
    end
  end

  logic [3:0][511:0] write_data;
  logic [3:0]        write_error;
  logic [3:0]        write_corrected;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_data[k] = '0;
      write_error[k] = 1'b0;
      write_corrected[k] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        write_data[k] = write_data[k] | ({512{entry_write[k][s]}} & return_data[s]);
        write_error[k] = write_error[k] | (entry_write[k][s] & return_error[s]);
        write_corrected[k] = write_corrected[k] | (entry_write[k][s] & return_corrected[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (|entry_write[k]) begin
        entry_data[k] <= write_data[k];
        entry_error[k] <= write_error[k];
        entry_corrected[k] <= write_corrected[k];
      end
    end
  end

  // DEPARTURE SELECT
  logic [511:0] out_data;
  logic         out_error;
  logic         out_corrected;

  always_comb begin
    out_data = '0;
    out_error = 1'b0;
    out_corrected = 1'b0;
    for (int s = 0; s < 4; s++) begin
      out_data = out_data | ({512{lane_hit[s]}} & return_data[s]);
      out_error = out_error | (lane_hit[s] & return_error[s]);
      out_corrected = out_corrected | (lane_hit[s] & return_corrected[s]);
    end
    for (int k = 0; k < 4; k++) begin
      out_data = out_data | ({512{entry_hit[k]}} & entry_data[k]);
      out_error = out_error | (entry_hit[k] & entry_error[k]);
      out_corrected = out_corrected | (entry_hit[k] & entry_corrected[k]);
    end
  end

  // READ PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_tvalid <= 1'b0;
      rd_tkeep <= '0;
      rd_tlast <= 1'b0;
      rd_tuser <= 1'b0;
      line_delivered <= 1'b0;
      line_corrected <= 1'b0;
      line_uncorrectable <= 1'b0;
    end else begin
      rd_tvalid <= depart;
      rd_tkeep <= head_keep;
      rd_tlast <= depart && head_last;
      rd_tuser <= depart && out_error;
      line_delivered <= depart;
      line_corrected <= depart && out_corrected;
      line_uncorrectable <= depart && out_error;
    end
  end

  always_ff @(posedge clk) begin
    rd_tdata <= out_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(depart && !head_valid))
        else $error("line returned without line information");
      for (int k = 0; k < 4; k++) begin
        assert (!(entry_valid[k] && !entry_hit[k] && (|entry_write[k])))
          else $error("realignment entry %0d overwritten", k);
        assert ($onehot0(entry_write[k]))
          else $error("two lanes write realignment entry %0d", k);
      end
    end
  end

endmodule
