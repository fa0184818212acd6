// Core-domain side of the APB registers: control, sticky status and event counters.
module pktbuf_apb_core (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        apb_reset_n,          // APB side's reset, synchronized to clk
  input  logic        core_ready,

  // REQUEST FROM APB SIDE
  input  logic        request,              // apb_pclk domain
  input  logic [2:0]  request_register,
  input  logic        request_write,
  input  logic [3:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,

  // EVENTS
  input  logic [1:0]  line_corrected,       // one per read return
  input  logic [1:0]  line_uncorrectable,
  input  logic [1:0]  oversize_drop,        // one per write engine
  input  logic [1:0]  framing_drop,
  input  logic [9:0]  free_pages,

  // ECC INJECTION
  output logic        inject_single,
  output logic        inject_double
);

  localparam logic [2:0] REG_CONTROL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_CORRECTED_COUNT = 3'd2;
  localparam logic [2:0] REG_UNCORRECTABLE_COUNT = 3'd3;
  localparam logic [2:0] REG_OVERSIZE_COUNT = 3'd4;
  localparam logic [2:0] REG_FRAMING_COUNT = 3'd5;
  localparam logic [2:0] REG_FREE_PAGES = 3'd6;

  // Either reset returns the control register and the handshake to idle.
  logic control_reset_n;

  assign control_reset_n = core_reset_n && apb_reset_n;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  pktbuf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // A request still high from before a reset is ignored until it has been seen low, because the APB side has
  // already ended that access with an error.
  logic request_idle_seen;
  logic start;
  logic status_clear;

  assign start = request_sync && !acknowledge && request_idle_seen;
  assign status_clear = start && request_write && (request_register == REG_STATUS);

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      request_idle_seen <= 1'b0;
      acknowledge <= 1'b0;
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_idle_seen <= 1'b1;
      end
      if (start) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (start && request_write && (request_register == REG_CONTROL)) begin
        inject_single <= request_data[0];
        inject_double <= request_data[1];
      end
    end
  end

  // EVENT REGISTERS
  logic [1:0] corrected_event;
  logic [1:0] uncorrectable_event;
  logic [1:0] oversize_event;
  logic [1:0] framing_event;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      corrected_event <= '0;
      uncorrectable_event <= '0;
      oversize_event <= '0;
      framing_event <= '0;
    end else begin
      corrected_event <= line_corrected;
      uncorrectable_event <= line_uncorrectable;
      oversize_event <= oversize_drop;
      framing_event <= framing_drop;
    end
  end

  // STICKY STATUS
  logic [3:0] status_seen;
  logic [3:0] status_event;

  assign status_event = {|framing_event, |oversize_event, |uncorrectable_event, |corrected_event};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_seen <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        status_seen[i] <= status_event[i] || (status_seen[i] && !(status_clear && request_data[i]));
      end
    end
  end

  // SATURATING COUNTERS
  // A counter within two of its top value is handled apart, so the sum never needs its carry out.
  logic [31:0] event_count [4];
  logic [1:0]  count_step [4];
  logic [3:0]  near_top;

  assign count_step[0] = 2'(corrected_event[0]) + 2'(corrected_event[1]);
  assign count_step[1] = 2'(uncorrectable_event[0]) + 2'(uncorrectable_event[1]);
  assign count_step[2] = 2'(oversize_event[0]) + 2'(oversize_event[1]);
  assign count_step[3] = 2'(framing_event[0]) + 2'(framing_event[1]);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      near_top[i] = &event_count[i][31:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 4; i++) begin
        event_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (!near_top[i]) begin
          event_count[i] <= event_count[i] + 32'(count_step[i]);
        end else if (count_step[i] != 2'd0) begin
          event_count[i] <= '1;
        end
      end
    end
  end

  // READ DATA
  // The APB side takes this register only after the acknowledge has crossed, so it is stable by then.
  always_ff @(posedge clk) begin
    if (start) begin
      case (request_register)
        REG_CONTROL:             response_data <= {30'd0, inject_double, inject_single};
        REG_STATUS:              response_data <= {23'd0, core_ready, 4'd0, status_seen};
        REG_CORRECTED_COUNT:     response_data <= event_count[0];
        REG_UNCORRECTABLE_COUNT: response_data <= event_count[1];
        REG_OVERSIZE_COUNT:      response_data <= event_count[2];
        REG_FRAMING_COUNT:       response_data <= event_count[3];
        REG_FREE_PAGES:          response_data <= {22'd0, free_pages};
        default:                 response_data <= '0;
      endcase
    end
  end

endmodule
