// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [0:MAX_CYCLES-1];
  string       pattern_file;
  int          cycles;

  // Run both clocks at the shift rate
  always #5 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  // Hold every functional input idle and shift
  hallway_ftb dut (
    .clk_core              (clk_core),
    .rst_core_n            (1'b1),
    .pclk                  (pclk),
    .presetn               (1'b1),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .dp_req_valid          (),
    .dp_req_addr           (),
    .dp_req_tag            (),
    .dp_flush              (),
    .dp_flush_tag          (),
    .dp_rsp_ready          (),
    .dp_rsp_valid          (1'b0),
    .dp_rsp_tag            (6'd0),
    .dp_rsp_taken          (1'b0),
    .fetch_valid           (),
    .fetch_ftq_index       (),
    .fetch_start_addr      (),
    .fetch_length          (),
    .fetch_exit_type       (),
    .fetch_taken           (),
    .fetch_next_addr       (),
    .fetch_way_hint        (),
    .fetch_page_cross      (),
    .fetch_flush           (),
    .fetch_flush_index     (),
    .fetch_ready           (1'b0),
    .be_redirect_valid     (1'b0),
    .be_redirect_ftq_index (6'd0),
    .be_redirect_addr      (47'd0),
    .be_redirect_kind      (3'd0),
    .be_redirect_length    (4'd0),
    .be_redirect_ready     (),
    .be_commit_valid       (1'b0),
    .be_commit_ftq_index   (6'd0),
    .be_commit_exit_type   (3'd0),
    .be_commit_taken       (1'b0),
    .be_commit_length      (4'd0),
    .be_commit_target      (47'd0),
    .be_commit_way_hint    (2'd0),
    .be_commit_ready       (),
    .l2_valid              (),
    .l2_line_addr          (),
    .l2_ready              (1'b0),
    .apb_psel              (1'b0),
    .apb_penable           (1'b0),
    .apb_pwrite            (1'b0),
    .apb_paddr             (12'd0),
    .apb_pwdata            (32'd0),
    .apb_prdata            (),
    .apb_pready            (),
    .apb_pslverr           ()
  );

  // Sample the outputs and apply the next bit at each falling edge
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR the run needs +patterns=FILE and +cycles=N");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $display("SCAN SAMPLE %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      if (cycle % 256 == 0) begin
        $display("SCAN PROGRESS %0d of %0d cycles at %0t", cycle, cycles, $time);
      end
    end
    @(negedge clk_core);
    $display("SCAN SAMPLE %0d %b", cycles, scan_out);
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
