// APB slave of the register block; core-domain registers are reached through a request and acknowledge handshake.
module pktbuf_apb_regs #(
  parameter int BANKS = 4
) (
  input  logic        apb_pclk,
  input  logic        apb_reset_n,          // synchronized to apb_pclk, released after the core side's
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE DOMAIN
  input  logic        core_reset_n,         // clk domain
  output logic        request,
  output logic [2:0]  request_register,
  output logic        request_write,
  output logic [3:0]  request_data,
  input  logic        acknowledge,          // clk domain
  input  logic [31:0] response_data         // clk domain, stable while acknowledge is high
);

  localparam logic [31:0] ID_VALUE = {16'h504B, 8'hA0, 8'(BANKS)};

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE,
    WAIT_DISCARD
  } state_t;

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_active_sync;

  pktbuf_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (apb_pclk),
    .d   ({acknowledge, core_reset_n}),
    .q   ({acknowledge_sync, core_active_sync})
  );

  // ADDRESS DECODE
  logic       is_id;
  logic       is_core;
  logic [2:0] core_register;

  always_comb begin
    is_id = 1'b0;
    is_core = 1'b1;
    core_register = 3'd0;
    case (apb_paddr)
      12'h000: begin
        is_id = 1'b1;
        is_core = 1'b0;
      end
      12'h004: core_register = 3'd0;
      12'h008: core_register = 3'd1;
      12'h010: core_register = 3'd2;
      12'h014: core_register = 3'd3;
      12'h018: core_register = 3'd4;
      12'h01C: core_register = 3'd5;
      12'h020: core_register = 3'd6;
      default: is_core = 1'b0;
    endcase
  end

  // ACCESS CONTROL
  // An access is taken up in its setup phase, so a register that answers at once completes without wait
  // states. The response register is high for exactly the one access-phase cycle that completes the transfer.
  state_t state;
  logic   start;

  assign start = apb_psel && !apb_pready && (state == IDLE);

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (is_core && core_active_sync) begin
              request <= 1'b1;
              state <= WAIT_ACKNOWLEDGE;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= !is_id;
              apb_prdata <= (is_id && !apb_pwrite) ? ID_VALUE : '0;
            end
          end
        end
        // The requester drops psel only to abandon an access, at the fall of apb_presetn. The handshake then
        // runs to its end without a response, so that its acknowledge cannot complete a later access.
        WAIT_ACKNOWLEDGE: begin
          if (!apb_psel) begin
            state <= WAIT_DISCARD;
          end else if (acknowledge_sync || !core_active_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= !acknowledge_sync;
            apb_prdata <= (acknowledge_sync && !request_write) ? response_data : '0;
            state <= WAIT_RELEASE;
          end
        end
        WAIT_DISCARD: begin
          if (acknowledge_sync || !core_active_sync) begin
            request <= 1'b0;
            state <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST HOLDING REGISTERS
  always_ff @(posedge apb_pclk) begin
    if (start && is_core) begin
      request_register <= core_register;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata[3:0];
    end
  end

endmodule
