// APB slave, pclk half

module ftb_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_data,
  output logic        hold_clear,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        reset_flag
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD_ACCESS,
    REQUEST_ACCESS,
    HOLD_CLEAR,
    REQUEST_CLEAR
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        acknowledge_sync;
  logic        reset_flag_sync;
  logic [1:0]  settle_q;
  logic        settled;
  logic        core_down;

  logic        request_q;
  logic [9:0]  hold_address_q;
  logic        hold_write_q;
  logic [31:0] hold_data_q;
  logic        hold_clear_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        pending;
  logic        load_access;
  logic        load_clear;
  logic        refuse;
  logic        abort;
  logic        complete;
  logic        respond;

  // Synchronize the acknowledge and the core reset flag
  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_reset_flag_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (reset_flag),
    .q     (reset_flag_sync)
  );

  // Wait for the synchronizers to refill after reset
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled   = settle_q[1];
  assign core_down = settled && reset_flag_sync;

  // Find an access phase not yet taken or answered
  assign pending = apb_psel && apb_penable && !pready_q
                && (state_q != HOLD_ACCESS) && (state_q != REQUEST_ACCESS);

  // Sequence the handshake
  // The default arm is the idle state, and also takes the three unused codes there.
  always_comb begin
    state_next  = state_q;
    load_access = 1'b0;
    load_clear  = 1'b0;
    abort       = 1'b0;
    complete    = 1'b0;
    case (state_q)
      HOLD_ACCESS: begin
        if (core_down) begin
          abort      = 1'b1;
          state_next = IDLE;
        end else if (!acknowledge_sync) begin
          state_next = REQUEST_ACCESS;
        end
      end
      REQUEST_ACCESS: begin
        if (reset_flag_sync) begin
          abort      = 1'b1;
          state_next = IDLE;
        end else if (acknowledge_sync) begin
          complete   = 1'b1;
          state_next = IDLE;
        end
      end
      HOLD_CLEAR: begin
        if (!acknowledge_sync) begin
          state_next = REQUEST_CLEAR;
        end
      end
      REQUEST_CLEAR: begin
        if (acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (core_down && !acknowledge_sync) begin
          load_clear = 1'b1;
          state_next = HOLD_CLEAR;
        end else if (pending && settled && !core_down) begin
          load_access = 1'b1;
          state_next  = HOLD_ACCESS;
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Raise the request from its own flop
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= (state_next == REQUEST_ACCESS) || (state_next == REQUEST_CLEAR);
    end
  end

  // Hold the command for the core
  // An APB reset clears these only once the request is low, so the core never captures a
  // command that changes under it.
  always_ff @(posedge pclk) begin
    if (apb_reset && !request_q) begin
      hold_address_q <= '0;
      hold_write_q   <= 1'b0;
      hold_data_q    <= '0;
      hold_clear_q   <= 1'b0;
    end else if (load_access) begin
      hold_address_q <= apb_paddr[11:2];
      hold_write_q   <= apb_pwrite;
      hold_data_q    <= apb_pwdata;
      hold_clear_q   <= 1'b0;
    end else if (load_clear) begin
      hold_clear_q   <= 1'b1;
    end
  end

  // Answer at once while the core is down
  assign refuse  = pending && core_down;
  assign respond = refuse || abort || complete;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= respond;
      pslverr_q <= refuse || abort || (complete && response_error);
      if (complete) begin
        prdata_q <= response_data;
      end else if (respond) begin
        prdata_q <= '0;
      end
    end
  end

  // Drive the outputs
  // The raw presetn pin holds pready low at once, before the synchronized reset arrives.
  assign apb_pready   = pready_q && presetn && !apb_reset;
  assign apb_pslverr  = pslverr_q;
  assign apb_prdata   = prdata_q;
  assign request      = request_q;
  assign hold_address = hold_address_q;
  assign hold_write   = hold_write_q;
  assign hold_data    = hold_data_q;
  assign hold_clear   = hold_clear_q;

endmodule
