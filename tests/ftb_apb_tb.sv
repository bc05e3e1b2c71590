// APB block testbench

`timescale 1ns/1ps

module ftb_apb_tb;

  localparam logic [31:0] ID_VALUE    = 32'h4654_4231;
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_WB     = 12'h008;
  localparam logic [11:0] ADDR_PF     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_COUNT  = 12'h100;
  localparam int          COUNTERS    = 13;
  localparam real         PCLK_NS     = 10.0;
  localparam int          MAX_WAITS   = 40;

  // Core reset delays from the setup phase: before the request, under it, after the core answered
  localparam int LONG_RESET_DELAYS [4] = '{25, 31, 38, 45};

  // Clocks
  real  core_period_ns;
  logic pclk;
  logic clk_core;

  initial begin
    pclk = 1'b0;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    // Take the core period from +core_period_ns, else +period_ns, else 0.909 ns
    core_period_ns = 0.909;
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) begin
      void'($value$plusargs("period_ns=%f", core_period_ns));
    end
    $display("bench: clk_core period %0.3f ns", core_period_ns);
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Resets through two-flop synchronizers, as at the block's top
  logic presetn;
  logic rst_core_n;
  logic apb_reset;
  logic core_reset;

  sync_2ff u_apb_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (!presetn),
    .q     (apb_reset)
  );

  sync_2ff u_core_reset_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (!rst_core_n),
    .q     (core_reset)
  );

  // Design under test
  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [11:0]         apb_paddr;
  logic [31:0]         apb_pwdata;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                status_sweep_done;
  logic [5:0]          status_occupancy;
  logic [COUNTERS-1:0] events;
  logic                cfg_prefetch_enable;
  logic                cfg_filter_enable;
  logic [3:0]          cfg_wb_timeout;
  logic [5:0]          cfg_pf_distance;

  ftb_apb dut (
    .pclk                (pclk),
    .presetn             (presetn),
    .apb_reset           (apb_reset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .status_sweep_done   (status_sweep_done),
    .status_occupancy    (status_occupancy),
    .event_lookup        (events[0]),
    .event_micro_hit     (events[1]),
    .event_ftb_hit       (events[2]),
    .event_override      (events[3]),
    .event_redirect      (events[4]),
    .event_enqueue       (events[5]),
    .event_fetch         (events[6]),
    .event_prefetch      (events[7]),
    .event_l2_line       (events[8]),
    .event_commit        (events[9]),
    .event_ftb_write     (events[10]),
    .event_wb_forced     (events[11]),
    .event_micro_alloc   (events[12]),
    .cfg_prefetch_enable (cfg_prefetch_enable),
    .cfg_filter_enable   (cfg_filter_enable),
    .cfg_wb_timeout      (cfg_wb_timeout),
    .cfg_pf_distance     (cfg_pf_distance)
  );

  // Reference state
  int          errors;
  logic [31:0] count_model [COUNTERS];
  logic [1:0]  ctrl_model;
  logic [3:0]  wb_model;
  logic [5:0]  pf_model;

  // Transfer record
  real         access_time;
  real         ready_time;
  int          transfer_waits;
  logic        transfer_aborted;
  real         core_reset_rise;

  always @(posedge core_reset) begin
    core_reset_rise = $realtime;
  end

  // Note when CTRL reads 0 at the configuration outputs, for the write sweep
  real ctrl_cleared_time = -1.0;

  always @(cfg_prefetch_enable or cfg_filter_enable) begin
    if (cfg_prefetch_enable === 1'b0 && cfg_filter_enable === 1'b0 && ctrl_cleared_time < 0.0) begin
      ctrl_cleared_time = $realtime;
    end
  end

  task automatic miss(input string text);
    errors++;
    $display("bench: MISS at %0.3f ns: %s", $realtime, text);
  endtask

  // Watch for pready in reset
  always @(negedge pclk) begin
    if (apb_pready === 1'b1 && (presetn !== 1'b1 || apb_reset !== 1'b0)) begin
      miss("apb_pready high while the APB side is in reset");
    end
  end

  always @(negedge presetn) begin
    #0.001;
    if (apb_pready !== 1'b0) begin
      miss("apb_pready not low at once when presetn falls");
    end
  end

  // Check each capture of the core's response on the pclk side (D1)
  // The crossing's delay bound is one pclk cycle, so a response bit that changed within the cycle before the
  // capturing edge, or at that edge, can be taken old or new independently of the others.
  realtime response_change_time = -1000.0;
  realtime capture_time = -1000.0;
  int      capture_checks = 0;
  int      capture_misses = 0;

  always @(dut.u_core.response_data_q or dut.u_core.response_error_q) begin
    response_change_time = $realtime;
    if (response_change_time == capture_time) begin
      capture_misses++;
      miss("D1: the response changed at the pclk edge that captured it");
    end
  end

  always @(posedge pclk) begin
    if (dut.u_slave.complete === 1'b1) begin
      capture_checks++;
      capture_time = $realtime;
      if ($realtime - response_change_time < PCLK_NS) begin
        capture_misses++;
        miss($sformatf("D1: the pclk side captured the response %0.3f ns after it changed, within the one-cycle bound of the crossing",
                       $realtime - response_change_time));
      end
    end
  end

  // Place one event relative to the cycle in which the core half performs an access (E4)
  // The request is seen in the synchronizer's first stage two cycles before the capture's successor, which
  // is the cycle that performs the access, so the bench can drive an event up to two cycles before it.
  localparam int REDIRECT_INDEX = 4;

  // Cycles from an event to the first read that returns it counted, as the interface gives them
  localparam int COUNT_LATENCY = 2;

  int  event_offset = -100;
  int  event_index = REDIRECT_INDEX;
  bit  event_armed = 1'b0;
  int  event_placed = 0;

  always @(negedge clk_core) begin
    int cycles_to_perform;
    if (event_armed && dut.u_core.u_request_sync.stage1_q === 1'b1 && dut.u_core.request_sync === 1'b0) begin
      event_armed = 1'b0;

      // Wait from the cycle two before the perform cycle to the event's cycle
      cycles_to_perform = 2;
      while (cycles_to_perform + event_offset > 0) begin
        @(negedge clk_core);
        cycles_to_perform--;
      end
      events[event_index] = 1'b1;
      event_placed++;
      @(negedge clk_core);
      events[event_index] = 1'b0;
    end
  end

  // Stop a hung run
  initial begin
    #400000;
    $display("bench: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Run one APB transfer from the current rising edge of pclk
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    transfer_aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    access_time = $realtime;
    transfer_waits = 0;
    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        transfer_aborted = 1'b1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      transfer_waits++;
      if (transfer_waits > MAX_WAITS) begin
        miss($sformatf("no pready for address %h", address));
        break;
      end
    end
    if (!transfer_aborted) begin
      ready_time = $realtime - PCLK_NS / 2.0;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        transfer_aborted = 1'b1;
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // Check one transfer started at the current rising edge, so calls can follow back to back
  task automatic transfer_check(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic [31:0] expected, input logic expect_error);
    logic [31:0] value;
    logic        error;
    string       kind;
    kind = write ? "write" : "read";
    apb_transfer(write, address, data, value, error);
    if (error !== expect_error) begin
      miss($sformatf("%s %h: pslverr %b, expected %b", kind, address, error, expect_error));
    end
    if (!write && value !== expected) begin
      miss($sformatf("read %h: %h, expected %h", address, value, expected));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    @(posedge pclk);
    transfer_check(1'b0, address, 32'h0, expected, expect_error);
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    @(posedge pclk);
    transfer_check(1'b1, address, data, 32'h0, expect_error);
  endtask

  // Compare every register with the reference
  task automatic read_all(input string stage);
    $display("bench: read every register (%s)", stage);
    read_check(ADDR_ID, ID_VALUE, 1'b0);
    read_check(ADDR_CTRL, {30'h0, ctrl_model}, 1'b0);
    read_check(ADDR_WB, {28'h0, wb_model}, 1'b0);
    read_check(ADDR_PF, {26'h0, pf_model}, 1'b0);
    read_check(ADDR_STATUS, {24'h0, status_occupancy, 1'b0, status_sweep_done}, 1'b0);
    for (int index = 0; index < COUNTERS; index++) begin
      read_check(ADDR_COUNT + 12'(4 * index), count_model[index], 1'b0);
    end
    if (cfg_prefetch_enable !== ctrl_model[0] || cfg_filter_enable !== ctrl_model[1]) begin
      miss($sformatf("cfg enables %b%b, expected %b", cfg_filter_enable, cfg_prefetch_enable, ctrl_model));
    end
    if (cfg_wb_timeout !== wb_model || cfg_pf_distance !== pf_model) begin
      miss($sformatf("cfg_wb_timeout %h cfg_pf_distance %h, expected %h %h",
                     cfg_wb_timeout, cfg_pf_distance, wb_model, pf_model));
    end
  endtask

  task automatic model_core_reset();
    ctrl_model = 2'b11;
    wb_model   = 4'd8;
    pf_model   = 6'd48;
    for (int index = 0; index < COUNTERS; index++) begin
      count_model[index] = '0;
    end
  endtask

  // Drive random events and count them
  task automatic drive_events(input int cycles);
    logic [COUNTERS-1:0] pattern;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      pattern = COUNTERS'($urandom);
      events <= pattern;
      for (int index = 0; index < COUNTERS; index++) begin
        if (pattern[index]) begin
          count_model[index] = count_model[index] + 32'd1;
        end
      end
    end
    @(posedge clk_core);
    events <= '0;
    repeat (4) @(posedge clk_core);
  endtask

  // Pulse the core reset pin for a number of clk_core cycles
  real core_pin_fall;

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_pin_fall = $realtime;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Let the core reset status settle on both sides
  task automatic settle();
    repeat (6) @(posedge pclk);
  endtask

  // Outcome that Accesses near a reset allows for an access that a fall of rst_core_n meets
  localparam int END_NORMAL   = 0;
  localparam int END_EITHER   = 1;
  localparam int END_ERROR    = 2;
  localparam int NORMAL_WAITS = 5;

  // Number a pclk edge as Fk after a fall of rst_core_n, or 0 when it is not after the fall
  function automatic int edge_after_fall(input real fall_time, input real edge_time);
    longint distance_ps;
    distance_ps = longint'((edge_time - fall_time) * 1000.0);
    if (distance_ps <= 0) begin
      return 0;
    end
    return int'((distance_ps - 1) / longint'(PCLK_NS * 1000.0)) + 1;
  endfunction

  // Pick the outcome from the edge Fk at which pready would rise for a normal end
  // An edge at or before the fall counts as 0: pready has already risen, so the access ends normally.
  function automatic int reset_outcome(input real fall_time, input real pready_time);
    int pready_edge;
    pready_edge = edge_after_fall(fall_time, pready_time);
    if (pready_edge <= 2) begin
      return END_NORMAL;
    end
    return pready_edge == 3 ? END_EITHER : END_ERROR;
  endfunction

  // Check the last transfer against the outcome that a fall of rst_core_n allows, and return that outcome
  task automatic check_reset_end(input string what, input real fall_time, input logic write, input logic error,
                                 input logic [31:0] read_data, input logic [31:0] old_value, output int allowed);
    real setup_time;
    real end_time;
    real pready_time;
    int  pready_edge;
    int  begin_edge;
    int  end_edge;
    int  last_edge;
    setup_time  = access_time - PCLK_NS;
    end_time    = ready_time + PCLK_NS;
    pready_time = setup_time + real'(NORMAL_WAITS + 1) * PCLK_NS;
    allowed     = reset_outcome(fall_time, pready_time);
    pready_edge = edge_after_fall(fall_time, pready_time);
    begin_edge  = edge_after_fall(fall_time, access_time);
    end_edge    = edge_after_fall(fall_time, end_time);

    // An access phase that begins at F3 or later is refused after one wait state
    last_edge = begin_edge < 3 ? 5 : begin_edge + 2;
    $display("bench: %s: fall %0.3f ns after the setup edge, normal pready at F%0d; pslverr %b, prdata %h, ended at F%0d",
             what, fall_time - setup_time, pready_edge, error, read_data, end_edge);
    if (transfer_aborted) begin
      miss($sformatf("%s: the transfer did not complete", what));
    end else if (error) begin
      if (allowed == END_NORMAL) begin
        miss($sformatf("%s: pslverr, but pready would rise at F%0d, so the access must end normally", what,
                       pready_edge));
      end
      if (!write && read_data !== 32'h0) begin
        miss($sformatf("%s: pslverr with prdata %h, expected 0", what, read_data));
      end
      if (end_edge > last_edge) begin
        miss($sformatf("%s: pslverr at F%0d, expected by F%0d", what, end_edge, last_edge));
      end
    end else begin
      if (allowed == END_ERROR) begin
        miss($sformatf("%s: no pslverr, but pready would rise at F%0d, after F3", what, pready_edge));
      end
      if (!write && read_data !== old_value) begin
        miss($sformatf("%s: no pslverr and prdata %h, expected the value from before the reset, %h", what,
                       read_data, old_value));
      end
      if (longint'((end_time - pready_time - PCLK_NS) * 1000.0) != 0) begin
        miss($sformatf("%s: a normal end %0.3f ns after the setup edge, expected %0.3f ns", what,
                       end_time - setup_time, pready_time + PCLK_NS - setup_time));
      end
    end
  endtask

  // Fall of a core reset in each clk_core cycle of a read's handshake, from its setup edge (D1)
  task automatic read_reset_sweep();
    localparam logic [31:0] OLD_VALUE = 32'hFFFF_FFFF;
    localparam int STEPS = 99;
    logic [31:0] read_data;
    logic        read_error;
    real         normal_span;
    int          length;
    int          allowed;
    int          allowed_seen [3];
    int          errors_seen [3];

    $display("bench: D1 reset in each cycle of a read's handshake");
    settle();
    write_check(ADDR_COUNT + 12'h30, OLD_VALUE, 1'b0);
    read_check(ADDR_COUNT + 12'h30, OLD_VALUE, 1'b0);
    normal_span = ready_time + PCLK_NS - (access_time - PCLK_NS);
    if (normal_span != 7.0 * PCLK_NS) begin
      miss($sformatf("D1: a read with no reset near ended %0.3f ns after its setup edge, expected 5 wait states", normal_span));
    end
    allowed_seen = '{0, 0, 0};
    errors_seen  = '{0, 0, 0};
    for (int step = 0; step < STEPS; step++) begin
      write_check(ADDR_COUNT + 12'h30, OLD_VALUE, 1'b0);
      length = 2 + step % 3;
      @(posedge pclk);
      fork
        apb_transfer(1'b0, ADDR_COUNT + 12'h30, 32'h0, read_data, read_error);
        begin
          repeat (step + 1) @(negedge clk_core);
          rst_core_n = 1'b0;
          core_pin_fall = $realtime;
          repeat (length) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join
      check_reset_end($sformatf("D1 step %0d, %0d cycles", step, length), core_pin_fall, 1'b0, read_error, read_data,
                      OLD_VALUE, allowed);
      allowed_seen[allowed]++;
      if (read_error) begin
        errors_seen[allowed]++;
      end
      wait (core_reset === 1'b0);
      model_core_reset();
      settle();
    end
    $display("bench: D1 sweep: %0d falls; normal end required in %0d, order free in %0d (%0d ended with pslverr), pslverr required in %0d",
             STEPS, allowed_seen[END_NORMAL], allowed_seen[END_EITHER], errors_seen[END_EITHER], allowed_seen[END_ERROR]);
    $display("bench: D1 response captures checked: %0d, %0d inside the crossing's window", capture_checks, capture_misses);
    if (capture_checks == 0) begin
      miss("D1: no capture of the response was seen");
    end
  endtask

  logic [31:0] value;
  logic        error;
  int          allowed;
  int          allowed_seen [3];
  int          errors_seen [3];
  int          outcome_aborted;
  int          outcome_written;
  real         reset_delay;
  real         storm_times [$];
  int          events_after_ready;
  int          events_after_access;
  logic        pin_at_ready;
  logic        abandoned;
  logic [31:0] before_value;
  logic [31:0] ctrl_value;
  logic        read_error;

  initial begin
    errors            = 0;
    presetn           = 1'b0;
    rst_core_n        = 1'b0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    events            = '0;
    status_sweep_done = 1'b0;
    status_occupancy  = 6'd0;
    core_reset_rise   = -1.0;
    model_core_reset();

    // Power-up reset of both domains, then an access in the first cycle after presetn rises
    $display("bench: power-up reset");
    repeat (8) @(posedge pclk);
    rst_core_n = 1'b1;
    repeat (4) @(posedge pclk);
    if ($isunknown({apb_pready, apb_pslverr, apb_prdata, cfg_prefetch_enable, cfg_filter_enable,
                    cfg_wb_timeout, cfg_pf_distance})) begin
      miss("an output is unknown after reset");
    end
    presetn = 1'b1;

    // The core reset flag is cleared only after the APB reset ends, so this access may be refused
    $display("bench: access in the first cycle after the APB reset ends");
    apb_transfer(1'b0, ADDR_ID, 32'h0, value, error);
    if (error ? (value !== 32'h0) : (value !== ID_VALUE)) begin
      miss($sformatf("first read after power-up: pslverr %b, data %h", error, value));
    end
    $display("bench: first access after power-up: pslverr %b, %0d wait states", error, transfer_waits);
    settle();
    read_all("after reset");

    // Configuration registers
    $display("bench: configuration writes");
    write_check(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    ctrl_model = 2'b10;
    write_check(ADDR_WB, 32'hFFFF_FFF5, 1'b0);
    wb_model = 4'd5;
    write_check(ADDR_PF, 32'h1234_567A, 1'b0);
    pf_model = 6'h3A;
    status_sweep_done = 1'b1;
    status_occupancy  = 6'h2D;
    read_all("configuration written");
    @(posedge pclk);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, value, error);
    $display("bench: a read took %0d wait states", transfer_waits);
    @(posedge pclk);
    apb_transfer(1'b1, ADDR_CTRL, {30'h0, ctrl_model}, value, error);
    $display("bench: a write took %0d wait states", transfer_waits);
    write_check(ADDR_CTRL, 32'h0000_0001, 1'b0);
    ctrl_model = 2'b01;
    status_sweep_done = 1'b0;
    status_occupancy  = 6'h12;
    read_all("status changed");

    // Address bits [1:0] are ignored
    $display("bench: byte address bits ignored");
    read_check(ADDR_CTRL | 12'h3, {30'h0, ctrl_model}, 1'b0);
    write_check(ADDR_WB | 12'h2, 32'h0000_000C, 1'b0);
    wb_model = 4'hC;
    read_check(ADDR_WB, {28'h0, wb_model}, 1'b0);

    // Errors: read-only and unmapped
    $display("bench: read-only and unmapped addresses");
    write_check(ADDR_ID, 32'h0, 1'b1);
    write_check(ADDR_STATUS, 32'hFF, 1'b1);
    read_check(12'h014, 32'h0, 1'b1);
    read_check(12'h03C, 32'h0, 1'b1);
    read_check(12'h0FC, 32'h0, 1'b1);
    read_check(12'h134, 32'h0, 1'b1);
    read_check(12'h200, 32'h0, 1'b1);
    read_check(12'hFFC, 32'h0, 1'b1);
    write_check(12'h204, 32'h0, 1'b1);
    write_check(12'h304, 32'h5555_5555, 1'b1);
    write_check(12'h014, 32'h5555_5555, 1'b1);
    read_all("after refused writes");

    // Counters: load, count, wrap
    $display("bench: counter writes");
    for (int index = 0; index < COUNTERS; index++) begin
      count_model[index] = 32'h1000_0000 * 32'(index) + 32'h0012_3400 + 32'(index);
      write_check(ADDR_COUNT + 12'(4 * index), count_model[index], 1'b0);
    end
    count_model[0] = 32'hFFFF_FFF0;
    write_check(ADDR_COUNT, count_model[0], 1'b0);
    read_all("counters written");
    $display("bench: counter increments");
    drive_events(200);
    read_all("after events");
    drive_events(7);
    read_all("after a few events");

    // Back-to-back transfers with no idle cycle between them
    $display("bench: back-to-back transfers");
    @(posedge pclk);
    transfer_check(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b0);
    transfer_check(1'b0, ADDR_CTRL, 32'h0, {30'h0, ctrl_model}, 1'b0);
    transfer_check(1'b1, ADDR_WB, 32'h6, 32'h0, 1'b0);
    wb_model = 4'd6;
    transfer_check(1'b0, ADDR_WB, 32'h0, 32'h6, 1'b0);
    transfer_check(1'b1, ADDR_ID, 32'h0, 32'h0, 1'b1);
    transfer_check(1'b0, ADDR_COUNT + 12'h30, 32'h0, count_model[12], 1'b0);
    transfer_check(1'b0, 12'h0F0, 32'h0, 32'h0, 1'b1);
    transfer_check(1'b0, ADDR_PF, 32'h0, {26'h0, pf_model}, 1'b0);
    transfer_check(1'b1, ADDR_COUNT + 12'h18, 32'h0BAD_CAFE, 32'h0, 1'b0);
    count_model[6] = 32'h0BAD_CAFE;
    transfer_check(1'b0, ADDR_COUNT + 12'h18, 32'h0, 32'h0BAD_CAFE, 1'b0);
    transfer_check(1'b0, ADDR_ID, 32'h0, ID_VALUE, 1'b0);

    // Write a counter while every event fires in every cycle
    $display("bench: counter write under continuous events");
    storm_times.delete();
    fork
      begin
        for (int cycle = 0; cycle < 160; cycle++) begin
          @(posedge clk_core);
          events <= '1;
          storm_times.push_back($realtime);
        end
        @(posedge clk_core);
        events <= '0;
        repeat (4) @(posedge clk_core);
      end
      begin
        repeat (3) @(posedge pclk);
        apb_transfer(1'b1, ADDR_COUNT + 12'h14, 32'h7000_0000, value, error);
      end
    join
    for (int index = 0; index < COUNTERS; index++) begin
      count_model[index] = count_model[index] + 32'(storm_times.size());
    end
    events_after_ready  = 0;
    events_after_access = 0;
    foreach (storm_times[index]) begin
      if (storm_times[index] > ready_time) begin
        events_after_ready++;
      end
      if (storm_times[index] > access_time - 3.0 * core_period_ns) begin
        events_after_access++;
      end
    end
    @(posedge pclk);
    apb_transfer(1'b0, ADDR_COUNT + 12'h14, 32'h0, value, error);
    if (error || value < 32'h7000_0000 + 32'(events_after_ready) || value > 32'h7000_0000 + 32'(events_after_access)) begin
      miss($sformatf("counter written under events reads %h, expected 70000000 plus %0d to %0d",
                     value, events_after_ready, events_after_access));
    end
    $display("bench: counter written under events counted %0d events after the write (%0d to %0d allowed)",
             value - 32'h7000_0000, events_after_ready, events_after_access);
    count_model[5] = value;
    read_all("after the write under events");

    // E4: the cycle in which a counter counts, seen by a read, and a write meeting an event
    // The read returns the value of the cycle that performs it, so an event COUNT_LATENCY cycles before
    // that cycle is the latest one that it returns.
    $display("bench: E4 counter cycle against a read and a write in the cycle that performs them");
    for (int offset = -3; offset <= 0; offset++) begin
      logic [31:0] base;
      logic [31:0] expected;
      settle();
      write_check(ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0000_1000, 1'b0);
      base = 32'h0000_1000;
      if (offset < -2) begin
        // Count an event well before the read
        @(negedge clk_core);
        events[REDIRECT_INDEX] = 1'b1;
        @(negedge clk_core);
        events[REDIRECT_INDEX] = 1'b0;
        expected = base + 32'd1;
      end else begin
        event_offset = offset;
        event_armed = 1'b1;
        expected = (-offset >= COUNT_LATENCY) ? base + 32'd1 : base;
      end
      @(posedge pclk);
      apb_transfer(1'b0, ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0, value, error);
      if (offset >= -2 && event_armed) begin
        miss("E4: the read was performed before its event could be placed");
        event_armed = 1'b0;
      end
      if (error || value !== expected) begin
        miss($sformatf("E4 counter cycle: a read of CNT_REDIRECT performed %0d cycles after its event returns %h, expected %h (a read returns an event from %0d cycles after it)",
                       -offset, value, expected, COUNT_LATENCY));
      end else begin
        $display("bench: E4 counter cycle: a read performed %0d cycles after the event returns %h, as expected", -offset, value);
      end
      settle();
      read_check(ADDR_COUNT + 12'(4 * REDIRECT_INDEX), base + 32'd1, 1'b0);
    end
    for (int offset = -2; offset <= 1; offset++) begin
      logic [31:0] expected;
      string when;
      settle();
      write_check(ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0000_2000, 1'b0);
      event_offset = offset;
      event_armed = 1'b1;
      @(posedge pclk);
      apb_transfer(1'b1, ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0000_3000, value, error);
      settle();

      // An event of the write's cycle or later counts on top of the written value when the counter counts it
      // after the write, an earlier one is overwritten
      expected = (offset + COUNT_LATENCY >= 2) ? 32'h0000_3001 : 32'h0000_3000;
      apb_transfer(1'b0, ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0, value, error);
      if (offset == 0) begin
        when = "cycle w";
      end else if (offset < 0) begin
        when = $sformatf("cycle w-%0d", -offset);
      end else begin
        when = $sformatf("cycle w+%0d", offset);
      end
      if (error || value !== expected) begin
        miss($sformatf("E4 write meets an event: a write of 3000 to CNT_REDIRECT performed in cycle w, with an event in %s, leaves %h, expected %h",
                       when, value, expected));
      end else begin
        $display("bench: E4 write meets an event: a write of 3000 performed in cycle w, with an event in %s, leaves %h, as expected",
                 when, value);
      end
    end
    if (event_placed != 7) begin
      miss($sformatf("E4: %0d events placed, expected 7", event_placed));
    end
    count_model[REDIRECT_INDEX] = value;
    read_all("after the counter cycle checks");

    // Long core reset with traffic: refused at once, everything returns to reset values
    $display("bench: core reset alone, with accesses during it");
    write_check(ADDR_PF, 32'h0000_0007, 1'b0);
    pf_model = 6'd7;
    fork
      pulse_core_reset(800);
      begin
        repeat (4) @(posedge pclk);
        drive_events(20);
      end
    join_none
    repeat (4) @(posedge pclk);
    for (int attempt = 0; attempt < 4; attempt++) begin
      write_check(ADDR_CTRL, 32'h0, 1'b1);
      if (transfer_waits > 1) begin
        miss($sformatf("access during core reset took %0d wait states", transfer_waits));
      end
      read_check(ADDR_COUNT + 12'h8, 32'h0, 1'b1);
    end
    if (cfg_wb_timeout !== 4'd8 || cfg_pf_distance !== 6'd48 || cfg_prefetch_enable !== 1'b1) begin
      miss("configuration outputs not at reset values during core reset");
    end
    wait (rst_core_n === 1'b1);
    model_core_reset();

    // Access in the first cycle after the core reset ends
    $display("bench: access in the first cycle after the core reset ends");
    @(posedge pclk);
    apb_transfer(1'b1, ADDR_WB, 32'h3, value, error);
    if (!error) begin
      wb_model = 4'd3;
    end
    $display("bench: first access after core reset: pslverr %b, %0d wait states", error, transfer_waits);
    settle();
    read_all("after core reset");

    // Long core reset starting under a forwarded write: answered before the reset ends
    $display("bench: long core reset starting under a forwarded write");
    for (int index = 0; index < 4; index++) begin
      reset_delay = LONG_RESET_DELAYS[index];
      @(posedge pclk);
      fork
        begin
          apb_transfer(1'b1, ADDR_PF, 32'h11, value, error);
          pin_at_ready = rst_core_n;
        end
        begin
          #(reset_delay);
          pulse_core_reset(300);
        end
      join
      $display("bench: core reset %0.0f ns after setup: pslverr %b after %0d wait states", reset_delay, error, transfer_waits);
      check_reset_end($sformatf("core reset %0.0f ns after setup", reset_delay), core_pin_fall, 1'b1, error, value,
                      32'h0, allowed);
      if (pin_at_ready !== 1'b0) begin
        miss($sformatf("write under a long core reset: reset pin %b at pready, expected an answer before the reset ends",
                       pin_at_ready));
      end
      wait (core_reset === 1'b0);
      model_core_reset();
      settle();
      read_all("after a core reset under a write");
    end

    // Short core reset against a write, swept across the transfer
    $display("bench: 3-cycle core reset overlapping a write, swept in time");
    allowed_seen = '{0, 0, 0};
    errors_seen  = '{0, 0, 0};
    for (int step = 0; step < 110; step++) begin
      settle();
      write_check(ADDR_CTRL, 32'h3, 1'b0);
      ctrl_cleared_time = -1.0;
      @(posedge pclk);
      fork
        begin
          repeat (2) @(posedge pclk);
          apb_transfer(1'b1, ADDR_CTRL, 32'h0, value, error);
        end
        begin
          #(step * 0.75);
          pulse_core_reset(3);
        end
      join
      wait (core_reset === 1'b0);
      #0.01;
      model_core_reset();
      check_reset_end($sformatf("step %0d", step), core_pin_fall, 1'b1, error, value, 32'h0, allowed);
      allowed_seen[allowed]++;
      if (error) begin
        errors_seen[allowed]++;
      end

      // A write that ends normally took effect before the reset, and a refused one has no effect
      // A change after rst_core_n falls is not looked at, because the pin gates the ports from then on.
      // Where the order is free, a write can take effect and still end with pslverr.
      if (!error && !(ctrl_cleared_time >= 0.0 && ctrl_cleared_time < core_reset_rise)) begin
        miss($sformatf("step %0d: the write ended normally, but CTRL did not take it before the core reset", step));
      end
      if (error && allowed != END_EITHER && ctrl_cleared_time >= 0.0 && ctrl_cleared_time < core_pin_fall) begin
        miss($sformatf("step %0d: the write ended with pslverr, but CTRL took it %0.3f ns before rst_core_n fell", step,
                       core_pin_fall - ctrl_cleared_time));
      end

      // Either way the reset leaves CTRL at its reset value
      settle();
      @(posedge pclk);
      apb_transfer(1'b0, ADDR_CTRL, 32'h0, ctrl_value, read_error);
      if (read_error) begin
        miss($sformatf("step %0d: CTRL read after the sweep access gave pslverr", step));
      end
      if (ctrl_value !== 32'h3) begin
        miss($sformatf("step %0d: CTRL %h after the core reset, expected its reset value 3", step, ctrl_value));
      end
    end
    $display("bench: short core reset sweep: 110 falls; normal end required in %0d, order free in %0d (%0d ended with pslverr), pslverr required in %0d",
             allowed_seen[END_NORMAL], allowed_seen[END_EITHER], errors_seen[END_EITHER], allowed_seen[END_ERROR]);
    if (allowed_seen[END_NORMAL] == 0 || allowed_seen[END_EITHER] == 0 || allowed_seen[END_ERROR] < 20) begin
      miss("short core reset sweep missed one of the outcomes of Accesses near a reset");
    end
    settle();
    write_check(ADDR_CTRL, 32'h3, 1'b0);
    ctrl_model = 2'b11;
    read_all("after short core resets");

    // APB reset alone in mid-access, swept in time
    $display("bench: APB reset in mid-access, swept in time");
    write_check(ADDR_CTRL, 32'h2, 1'b0);
    ctrl_model = 2'b10;
    drive_events(30);
    outcome_aborted = 0;
    outcome_written = 0;
    for (int step = 0; step < 40; step++) begin
      before_value = count_model[9];
      @(posedge pclk);
      fork
        apb_transfer(1'b1, ADDR_COUNT + 12'h24, 32'hA500_0000 + 32'(step), value, error);
        begin
          #(step * 2.5 + 1.0);
          presetn = 1'b0;
          repeat (2) @(posedge pclk);
          #1.0;
          presetn = 1'b1;
        end
      join
      abandoned = transfer_aborted;
      if (abandoned) begin
        outcome_aborted++;
      end

      // Access in the first cycle after presetn rises
      @(posedge pclk);
      apb_transfer(1'b0, ADDR_COUNT + 12'h24, 32'h0, value, error);
      if (error) begin
        miss($sformatf("step %0d: read after APB reset gave pslverr", step));
      end
      if (value !== before_value && value !== 32'hA500_0000 + 32'(step)) begin
        miss($sformatf("step %0d: counter %h after APB reset, expected %h or %h",
                       step, value, before_value, 32'hA500_0000 + 32'(step)));
      end
      if (abandoned && value !== before_value) begin
        outcome_written++;
      end
      count_model[9] = value;
    end
    $display("bench: APB reset sweep: %0d of 40 transfers abandoned, %0d of those still written",
             outcome_aborted, outcome_written);
    read_all("after APB resets");

    // Core reset across a read's handshake
    read_reset_sweep();
    read_all("after the D1 sweep");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d misses", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
