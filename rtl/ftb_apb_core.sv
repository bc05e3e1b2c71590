// APB registers and counters, core clock half

module ftb_apb_core (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        request,
  input  logic [9:0]  hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_data,
  input  logic        hold_clear,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        reset_flag,

  input  logic        status_sweep_done,
  input  logic [5:0]  status_occupancy,
  input  logic        event_lookup,
  input  logic        event_micro_hit,
  input  logic        event_ftb_hit,
  input  logic        event_override,
  input  logic        event_redirect,
  input  logic        event_enqueue,
  input  logic        event_fetch,
  input  logic        event_prefetch,
  input  logic        event_l2_line,
  input  logic        event_commit,
  input  logic        event_ftb_write,
  input  logic        event_wb_forced,
  input  logic        event_micro_alloc,

  output logic        cfg_prefetch_enable,
  output logic        cfg_filter_enable,
  output logic [3:0]  cfg_wb_timeout,
  output logic [5:0]  cfg_pf_distance
);

  // Word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_WB_TIMEOUT  = 10'h002;
  localparam logic [9:0] WORD_PF_DISTANCE = 10'h003;
  localparam logic [9:0] WORD_STATUS      = 10'h004;
  localparam logic [9:0] WORD_COUNTERS    = 10'h040;
  localparam int         COUNTERS         = 13;

  localparam logic [31:0] ID_VALUE = 32'h4654_4231;

  logic        request_sync;
  logic        request_previous_q;
  logic        capture;
  logic        execute_q;
  logic        perform;
  logic        acknowledge_q;
  logic        reset_flag_q;
  logic [9:0]  command_address_q;
  logic        command_write_q;
  logic [31:0] command_data_q;
  logic        command_clear_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  logic [1:0]  ctrl_q;
  logic [3:0]  wb_timeout_q;
  logic [5:0]  pf_distance_q;

  logic [9:0]  counter_offset;
  logic        counter_hit;
  logic        read_only_hit;
  logic        mapped;
  logic        write_access;
  logic [31:0] read_value;

  logic [COUNTERS-1:0]       counter_write;
  logic [COUNTERS-1:0][31:0] counts;

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .reset (core_reset),
    .d     (request),
    .q     (request_sync)
  );

  // Take each rising request once
  // The edge detector restarts from low with the synchronizer, so a request left high across a
  // core reset is taken again after it; the reset flag then keeps it from being performed.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_previous_q <= 1'b0;
    end else begin
      request_previous_q <= request_sync;
    end
  end

  assign capture = request_sync && !request_previous_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      execute_q <= 1'b0;
    end else begin
      execute_q <= capture;
    end
  end

  // Capture the held command
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      command_address_q <= '0;
      command_write_q   <= 1'b0;
      command_data_q    <= '0;
      command_clear_q   <= 1'b0;
    end else if (capture) begin
      command_address_q <= hold_address;
      command_write_q   <= hold_write;
      command_data_q    <= hold_data;
      command_clear_q   <= hold_clear;
    end
  end

  // Hold the sticky reset flag
  // Every core reset sets the flag, and only a clear command from the pclk side removes it, so the
  // pclk side sees even a one-cycle reset. No access is performed while the flag is set.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reset_flag_q <= 1'b1;
    end else if (execute_q && command_clear_q) begin
      reset_flag_q <= 1'b0;
    end
  end

  assign perform = execute_q && !command_clear_q && !reset_flag_q;

  // Decode the command
  assign counter_offset = command_address_q - WORD_COUNTERS;
  assign counter_hit    = counter_offset < 10'(COUNTERS);
  assign read_only_hit  = (command_address_q == WORD_ID) || (command_address_q == WORD_STATUS);
  assign mapped         = counter_hit || (command_address_q <= WORD_STATUS);
  assign write_access   = perform && command_write_q;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_write[index] = write_access && (counter_offset == 10'(index));
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (command_address_q)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CTRL:        read_value[1:0] = ctrl_q;
      WORD_WB_TIMEOUT:  read_value[3:0] = wb_timeout_q;
      WORD_PF_DISTANCE: read_value[5:0] = pf_distance_q;
      WORD_STATUS:      read_value[7:0] = {status_occupancy, 1'b0, status_sweep_done};
      default:          read_value = '0;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_offset == 10'(index)) begin
        read_value = counts[index];
      end
    end
  end

  // Write the configuration
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ctrl_q        <= 2'b11;
      wb_timeout_q  <= 4'd8;
      pf_distance_q <= 6'd48;
    end else if (write_access) begin
      if (command_address_q == WORD_CTRL) begin
        ctrl_q <= command_data_q[1:0];
      end
      if (command_address_q == WORD_WB_TIMEOUT) begin
        wb_timeout_q <= command_data_q[3:0];
      end
      if (command_address_q == WORD_PF_DISTANCE) begin
        pf_distance_q <= command_data_q[5:0];
      end
    end
  end

  // Register the response
  // The response has no reset and changes only as the acknowledge rises. A reset that changed it
  // while the pclk side samples it could mix old and cleared bits, and the slave itself answers an
  // access that a core reset ends.
  always_ff @(posedge clk_core) begin
    if (perform && !core_reset) begin
      response_data_q  <= read_value;
      response_error_q <= !mapped || (command_write_q && read_only_hit);
    end
  end

  // Acknowledge until the request falls, ignoring an access while the flag is set
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else if (perform || (execute_q && command_clear_q)) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // Count events in three gated groups
  ftb_apb_counters #(
    .COUNT (4)
  ) u_lookup_counters (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .events       ({event_override, event_ftb_hit, event_micro_hit, event_lookup}),
    .write_enable (counter_write[3:0]),
    .write_data   (command_data_q),
    .counts       (counts[3:0])
  );

  ftb_apb_counters #(
    .COUNT (5)
  ) u_queue_counters (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .events       ({event_l2_line, event_prefetch, event_fetch, event_enqueue, event_redirect}),
    .write_enable (counter_write[8:4]),
    .write_data   (command_data_q),
    .counts       (counts[8:4])
  );

  ftb_apb_counters #(
    .COUNT (4)
  ) u_update_counters (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .events       ({event_micro_alloc, event_wb_forced, event_ftb_write, event_commit}),
    .write_enable (counter_write[12:9]),
    .write_data   (command_data_q),
    .counts       (counts[12:9])
  );

  // Drive the outputs
  assign acknowledge         = acknowledge_q;
  assign response_data       = response_data_q;
  assign response_error      = response_error_q;
  assign reset_flag          = reset_flag_q;
  assign cfg_prefetch_enable = ctrl_q[0];
  assign cfg_filter_enable   = ctrl_q[1];
  assign cfg_wb_timeout      = wb_timeout_q;
  assign cfg_pf_distance     = pf_distance_q;

endmodule
