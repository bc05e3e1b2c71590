// Reset check bench

`timescale 1ns/1ps

module reset_check_tb;

  localparam int CORE_CONTROLS = 8;
  localparam int MAX_REPORTS = 40;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic be_redirect_valid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;

  logic                     dp_req_valid;
  logic                     dp_flush;
  logic                     dp_rsp_ready;
  logic                     fetch_valid;
  logic                     fetch_flush;
  logic                     be_redirect_ready;
  logic                     be_commit_ready;
  logic                     l2_valid;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic [CORE_CONTROLS-1:0] core_controls;

  // Checks on clock gates, opened by the bench once both resets have ended
  bit gate_check = 1'b0;

  int samples = 0;
  int errors = 0;
  int highs [string];
  int core_edges_low = 0;
  int core_edges_high = 99;
  int apb_edges_low = 0;
  int apb_edges_high = 99;
  bit core_settled = 1'b0;
  bit apb_settled = 1'b0;

  string core_names [CORE_CONTROLS] = '{"l2_valid", "be_commit_ready", "be_redirect_ready", "fetch_flush",
                                        "fetch_valid", "dp_rsp_ready", "dp_flush", "dp_req_valid"};

  assign core_controls = {dp_req_valid, dp_flush, dp_rsp_ready, fetch_valid, fetch_flush,
                          be_redirect_ready, be_commit_ready, l2_valid};

  // Run the functional clocks
  always begin
    #0.454 clk_core = 1'b1;
    #0.455 clk_core = 1'b0;
  end

  always #5 pclk = ~pclk;

  // Drive only the ports, with every request input idle
  hallway_ftb dut (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .scan_en               (1'b0),
    .scan_in               (16'd0),
    .scan_out              (),
    .dp_req_valid          (dp_req_valid),
    .dp_req_addr           (),
    .dp_req_tag            (),
    .dp_flush              (dp_flush),
    .dp_flush_tag          (),
    .dp_rsp_ready          (dp_rsp_ready),
    .dp_rsp_valid          (1'b0),
    .dp_rsp_tag            (6'd0),
    .dp_rsp_taken          (1'b0),
    .fetch_valid           (fetch_valid),
    .fetch_ftq_index       (),
    .fetch_start_addr      (),
    .fetch_length          (),
    .fetch_exit_type       (),
    .fetch_taken           (),
    .fetch_next_addr       (),
    .fetch_way_hint        (),
    .fetch_page_cross      (),
    .fetch_flush           (fetch_flush),
    .fetch_flush_index     (),
    .fetch_ready           (1'b1),
    .be_redirect_valid     (be_redirect_valid),
    .be_redirect_ftq_index (6'd63),
    .be_redirect_addr      (47'h0000_1234_5000),
    .be_redirect_kind      (3'd0),
    .be_redirect_length    (4'd0),
    .be_redirect_ready     (be_redirect_ready),
    .be_commit_valid       (1'b0),
    .be_commit_ftq_index   (6'd0),
    .be_commit_exit_type   (3'd0),
    .be_commit_taken       (1'b0),
    .be_commit_length      (4'd0),
    .be_commit_target      (47'd0),
    .be_commit_way_hint    (2'd0),
    .be_commit_ready       (be_commit_ready),
    .l2_valid              (l2_valid),
    .l2_line_addr          (),
    .l2_ready              (1'b1),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (1'b0),
    .apb_paddr             (12'h010),
    .apb_pwdata            (32'd0),
    .apb_prdata            (),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr)
  );

  function automatic void report(string rule, string name, logic value);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("RESET ERROR %0t %s %b %s", $realtime, name, value, rule);
    end
  endfunction

  function automatic void expect_low(string rule, string name, logic value);
    samples++;
    if (value !== 1'b0) begin
      report(rule, name, value);
    end
  endfunction

  function automatic void expect_known(string rule, string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      report(rule, name, value);
    end
    if (!highs.exists(name)) begin
      highs[name] = 0;
    end
    if (value === 1'b1) begin
      highs[name]++;
    end
  endfunction

  // Count each domain's edges since its pin fell or rose
  always @(negedge rst_core_n) core_edges_low = 0;
  always @(posedge rst_core_n) core_edges_high = 0;
  always @(negedge presetn) apb_edges_low = 0;
  always @(posedge presetn) apb_edges_high = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_low++;
      if (core_edges_low >= 3) begin
        core_settled = 1'b1;
      end
    end else if (core_edges_high < 99) begin
      core_edges_high++;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges_low++;
      if (apb_edges_low >= 3) begin
        apb_settled = 1'b1;
      end
    end else if (apb_edges_high < 99) begin
      apb_edges_high++;
    end
  end

  // Expect the pin itself to pull the outputs low at once
  task automatic expect_pins_low();
    #0.001;
    if (!rst_core_n) begin
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        expect_low("low at the pin's fall", core_names[index], core_controls[index]);
      end
    end
    if (!presetn) begin
      expect_low("low at the pin's fall", "apb_pready", apb_pready);
    end
  endtask

  always @(negedge rst_core_n or negedge presetn) begin
    expect_pins_low();
  end

  // Sample the core outputs mid-cycle: low until two edges after the pin's rise, known once reset has acted
  always @(negedge clk_core) begin
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      if (!rst_core_n || core_edges_high < 2) begin
        expect_low("low in reset", core_names[index], core_controls[index]);
      end
      if (core_settled) begin
        expect_known("known after reset", core_names[index], core_controls[index]);
      end
    end
  end

  // Sample the APB outputs the same way; the error flag is a register that the synchronized reset clears
  always @(negedge pclk) begin
    if (!presetn || apb_edges_high < 2) begin
      expect_low("low in reset", "apb_pready", apb_pready);
    end
    if (!presetn && apb_edges_low >= 3) begin
      expect_low("low in reset", "apb_pslverr", apb_pslverr);
    end
    if (apb_settled) begin
      expect_known("known after reset", "apb_pready", apb_pready);
      expect_known("known after reset", "apb_pslverr", apb_pslverr);
    end
  end

  // Offer a redirect from the pin's rise, so the first cycle after reset can take it
  task automatic redirect_after_reset();
    int waited;
    be_redirect_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (be_redirect_ready !== 1'b1 && waited < 20);
    if (be_redirect_ready !== 1'b1) begin
      report("not taken after reset", "be_redirect_ready", be_redirect_ready);
    end
    @(negedge clk_core);
    be_redirect_valid = 1'b0;
  endtask

  // Read the status register and wait for its end
  task automatic apb_read();
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 20);
    if (apb_pready !== 1'b1) begin
      report("read did not end", "apb_pready", apb_pready);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Reset both domains from power-up, then each alone in traffic; pins move between clock edges
  initial begin
    $display("RESET PHASE power-up in both resets at %0t", $realtime);
    expect_pins_low();
    repeat (4) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    #0.2;
    rst_core_n = 1'b1;
    $display("RESET PHASE both resets rise at %0t", $realtime);
    fork
      redirect_after_reset();
      apb_read();
    join
    gate_check = 1'b1;
    repeat (300) @(posedge clk_core);

    #0.3;
    rst_core_n = 1'b0;
    $display("RESET PHASE core reset alone falls at %0t", $realtime);
    fork
      apb_read();
      begin
        repeat (6) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
        $display("RESET PHASE core reset alone rises at %0t", $realtime);
        redirect_after_reset();
      end
    join
    repeat (300) @(posedge clk_core);

    #2.7;
    presetn = 1'b0;
    $display("RESET PHASE APB reset alone falls at %0t", $realtime);
    repeat (4) @(posedge pclk);
    #3.1;
    presetn = 1'b1;
    $display("RESET PHASE APB reset alone rises at %0t", $realtime);
    apb_read();
    repeat (4) @(posedge pclk);

    foreach (highs[name]) begin
      $display("RESET ACTIVITY %s high=%0d", name, highs[name]);
    end
    $display("RESET SUMMARY samples=%0d errors=%0d", samples, errors);
    $display("RESET DONE");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("RESET ERROR %0t watchdog - the run did not end", $realtime);
    $finish;
  end

endmodule
