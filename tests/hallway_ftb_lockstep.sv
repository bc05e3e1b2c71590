// Lockstep of releases 1.1 and 2.0

`timescale 1ns / 1ps

module hallway_ftb #(
  parameter int MICRO_ENTRIES = 96
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,

  // Test
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Direction predictor
  output logic        dp_req_valid,
  output logic [46:0] dp_req_addr,
  output logic [5:0]  dp_req_tag,
  output logic        dp_flush,
  output logic [5:0]  dp_flush_tag,
  output logic        dp_rsp_ready,
  input  logic        dp_rsp_valid,
  input  logic [5:0]  dp_rsp_tag,
  input  logic        dp_rsp_taken,

  // Fetch
  output logic        fetch_valid,
  output logic [5:0]  fetch_ftq_index,
  output logic [46:0] fetch_start_addr,
  output logic [3:0]  fetch_length,
  output logic [2:0]  fetch_exit_type,
  output logic        fetch_taken,
  output logic [46:0] fetch_next_addr,
  output logic [1:0]  fetch_way_hint,
  output logic        fetch_page_cross,
  output logic        fetch_flush,
  output logic [5:0]  fetch_flush_index,
  input  logic        fetch_ready,

  // Backend redirect
  input  logic        be_redirect_valid,
  input  logic [5:0]  be_redirect_ftq_index,
  input  logic [46:0] be_redirect_addr,
  input  logic [2:0]  be_redirect_kind,
  input  logic [3:0]  be_redirect_length,
  output logic        be_redirect_ready,

  // Backend commit
  input  logic        be_commit_valid,
  input  logic [5:0]  be_commit_ftq_index,
  input  logic [2:0]  be_commit_exit_type,
  input  logic        be_commit_taken,
  input  logic [3:0]  be_commit_length,
  input  logic [46:0] be_commit_target,
  input  logic [1:0]  be_commit_way_hint,
  output logic        be_commit_ready,

  // L2 prefetch
  output logic        l2_valid,
  output logic [41:0] l2_line_addr,
  input  logic        l2_ready,

  // Configuration
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam int MAX_REPORTS = 20;

  // Outputs of release 1.1
  logic [15:0] reference_scan_out;
  logic        reference_dp_req_valid;
  logic [46:0] reference_dp_req_addr;
  logic [5:0]  reference_dp_req_tag;
  logic        reference_dp_flush;
  logic [5:0]  reference_dp_flush_tag;
  logic        reference_dp_rsp_ready;
  logic        reference_fetch_valid;
  logic [5:0]  reference_fetch_ftq_index;
  logic [46:0] reference_fetch_start_addr;
  logic [3:0]  reference_fetch_length;
  logic [2:0]  reference_fetch_exit_type;
  logic        reference_fetch_taken;
  logic [46:0] reference_fetch_next_addr;
  logic [1:0]  reference_fetch_way_hint;
  logic        reference_fetch_page_cross;
  logic        reference_fetch_flush;
  logic [5:0]  reference_fetch_flush_index;
  logic        reference_be_redirect_ready;
  logic        reference_be_commit_ready;
  logic        reference_l2_valid;
  logic [41:0] reference_l2_line_addr;
  logic [31:0] reference_apb_prdata;
  logic        reference_apb_pready;
  logic        reference_apb_pslverr;

  // Release 1.1, rebuilt from its commit with its ECO patches
  release_1_1_hallway_ftb #(
    .MICRO_ENTRIES (MICRO_ENTRIES)
  ) release_1_1 (
    .*,
    .scan_out          (reference_scan_out),
    .dp_req_valid      (reference_dp_req_valid),
    .dp_req_addr       (reference_dp_req_addr),
    .dp_req_tag        (reference_dp_req_tag),
    .dp_flush          (reference_dp_flush),
    .dp_flush_tag      (reference_dp_flush_tag),
    .dp_rsp_ready      (reference_dp_rsp_ready),
    .fetch_valid       (reference_fetch_valid),
    .fetch_ftq_index   (reference_fetch_ftq_index),
    .fetch_start_addr  (reference_fetch_start_addr),
    .fetch_length      (reference_fetch_length),
    .fetch_exit_type   (reference_fetch_exit_type),
    .fetch_taken       (reference_fetch_taken),
    .fetch_next_addr   (reference_fetch_next_addr),
    .fetch_way_hint    (reference_fetch_way_hint),
    .fetch_page_cross  (reference_fetch_page_cross),
    .fetch_flush       (reference_fetch_flush),
    .fetch_flush_index (reference_fetch_flush_index),
    .be_redirect_ready (reference_be_redirect_ready),
    .be_commit_ready   (reference_be_commit_ready),
    .l2_valid          (reference_l2_valid),
    .l2_line_addr      (reference_l2_line_addr),
    .apb_prdata        (reference_apb_prdata),
    .apb_pready        (reference_apb_pready),
    .apb_pslverr       (reference_apb_pslverr)
  );

  // Release 2.0, whose outputs leave the wrapper
  release_2_0_hallway_ftb #(
    .MICRO_ENTRIES (MICRO_ENTRIES)
  ) release_2_0 (
    .*
  );

  longint core_cycle = 0;
  longint apb_cycle = 0;
  longint core_first = -1;
  longint apb_first = -1;
  longint core_compared = 0;
  longint apb_compared = 0;
  longint mismatches = 0;
  longint unknown_samples = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  string first_mismatch = "";
  longint unknown_count [string];
  string unknown_last [string];

  // Compare one output. A bit that release 1.1 leaves unknown (x or z in four states) is one that it
  // does not define, so release 2.0 may hold any value there; every other bit must match exactly.
  function automatic void compare(input string clock_name, input longint cycle, input string port,
                                  input int width, input logic [63:0] reference_value,
                                  input logic [63:0] design_value);
    bit differs;
    string message;
    if (!$isunknown(reference_value)) begin
      differs = design_value !== reference_value;
    end else begin
      unknown_samples++;
      if (!unknown_count.exists(port)) begin
        unknown_count[port] = 0;
      end
      unknown_count[port]++;
      unknown_last[port] = $sformatf("%s cycle %0d", clock_name, cycle);
      differs = 1'b0;
      for (int i = 0; i < width; i++) begin
        if (!$isunknown(reference_value[i]) && design_value[i] !== reference_value[i]) begin
          differs = 1'b1;
        end
      end
    end
    if (!differs) begin
      return;
    end
    mismatches++;
    message = $sformatf("%s at %s cycle %0d (%0.3f ns): release 1.1 %0d'h%0h, release 2.0 %0d'h%0h", port,
                        clock_name, cycle, $realtime, width, reference_value, width, design_value);
    if (first_mismatch == "") begin
      first_mismatch = message;
    end
    if (mismatches <= MAX_REPORTS) begin
      $display("lockstep: MISMATCH %s", message);
    end
  endfunction

  // Compare every armed output at an edge of either clock, from the values just before the edge
  function automatic void compare_outputs(input string clock_name, input longint cycle);
    if (core_armed) begin
      compare(clock_name, cycle, "scan_out", 16, 64'(reference_scan_out), 64'(scan_out));
      compare(clock_name, cycle, "dp_req_valid", 1, 64'(reference_dp_req_valid), 64'(dp_req_valid));
      compare(clock_name, cycle, "dp_req_addr", 47, 64'(reference_dp_req_addr), 64'(dp_req_addr));
      compare(clock_name, cycle, "dp_req_tag", 6, 64'(reference_dp_req_tag), 64'(dp_req_tag));
      compare(clock_name, cycle, "dp_flush", 1, 64'(reference_dp_flush), 64'(dp_flush));
      compare(clock_name, cycle, "dp_flush_tag", 6, 64'(reference_dp_flush_tag), 64'(dp_flush_tag));
      compare(clock_name, cycle, "dp_rsp_ready", 1, 64'(reference_dp_rsp_ready), 64'(dp_rsp_ready));
      compare(clock_name, cycle, "fetch_valid", 1, 64'(reference_fetch_valid), 64'(fetch_valid));
      compare(clock_name, cycle, "fetch_ftq_index", 6, 64'(reference_fetch_ftq_index), 64'(fetch_ftq_index));
      compare(clock_name, cycle, "fetch_start_addr", 47, 64'(reference_fetch_start_addr), 64'(fetch_start_addr));
      compare(clock_name, cycle, "fetch_length", 4, 64'(reference_fetch_length), 64'(fetch_length));
      compare(clock_name, cycle, "fetch_exit_type", 3, 64'(reference_fetch_exit_type), 64'(fetch_exit_type));
      compare(clock_name, cycle, "fetch_taken", 1, 64'(reference_fetch_taken), 64'(fetch_taken));
      compare(clock_name, cycle, "fetch_next_addr", 47, 64'(reference_fetch_next_addr), 64'(fetch_next_addr));
      compare(clock_name, cycle, "fetch_way_hint", 2, 64'(reference_fetch_way_hint), 64'(fetch_way_hint));
      compare(clock_name, cycle, "fetch_page_cross", 1, 64'(reference_fetch_page_cross), 64'(fetch_page_cross));
      compare(clock_name, cycle, "fetch_flush", 1, 64'(reference_fetch_flush), 64'(fetch_flush));
      compare(clock_name, cycle, "fetch_flush_index", 6, 64'(reference_fetch_flush_index), 64'(fetch_flush_index));
      compare(clock_name, cycle, "be_redirect_ready", 1, 64'(reference_be_redirect_ready), 64'(be_redirect_ready));
      compare(clock_name, cycle, "be_commit_ready", 1, 64'(reference_be_commit_ready), 64'(be_commit_ready));
      compare(clock_name, cycle, "l2_valid", 1, 64'(reference_l2_valid), 64'(l2_valid));
      compare(clock_name, cycle, "l2_line_addr", 42, 64'(reference_l2_line_addr), 64'(l2_line_addr));
    end
    if (apb_armed) begin
      compare(clock_name, cycle, "apb_prdata", 32, 64'(reference_apb_prdata), 64'(apb_prdata));
      compare(clock_name, cycle, "apb_pready", 1, 64'(reference_apb_pready), 64'(apb_pready));
      compare(clock_name, cycle, "apb_pslverr", 1, 64'(reference_apb_pslverr), 64'(apb_pslverr));
    end
  endfunction

  // Compare from the edge after the first one at which release 1.1's synchronized reset of the domain
  // is applied. Before that, 1.1's registers hold power-up values that it leaves undefined, and the two
  // copies need not agree on them. From then on every output is compared at every edge of both clocks,
  // through later resets too. The outputs of the clk_core domain wait for the core reset and the APB
  // outputs for the APB reset.
  always @(posedge clk_core) begin
    core_cycle++;
    compare_outputs("clk_core", core_cycle);
    if (core_armed) begin
      core_compared++;
    end
    if (!core_armed && release_1_1.core_reset === 1'b1) begin
      core_armed = 1'b1;
      core_first = core_cycle + 1;
    end
  end

  always @(posedge pclk) begin
    apb_cycle++;
    compare_outputs("pclk", apb_cycle);
    if (apb_armed) begin
      apb_compared++;
    end
    if (!apb_armed && release_1_1.apb_reset === 1'b1) begin
      apb_armed = 1'b1;
      apb_first = apb_cycle + 1;
    end
  end

  // Report the comparison when the bench ends
  final begin
    $display("lockstep: compared from clk_core cycle %0d and pclk cycle %0d, %0d clk_core and %0d pclk edges",
             core_first, apb_first, core_compared, apb_compared);
    foreach (unknown_count[port]) begin
      $display("lockstep: %s has unknown bits in release 1.1 in %0d samples, the last at %s", port,
               unknown_count[port], unknown_last[port]);
    end
    $display("lockstep: %0d samples with unknown bits in release 1.1, %0d mismatches", unknown_samples, mismatches);
    if (mismatches != 0) begin
      $display("lockstep: FAIL first mismatch %s", first_mismatch);
      $error("lockstep: %0d mismatches", mismatches);
    end else if (core_compared == 0 || apb_compared == 0) begin
      $display("lockstep: FAIL nothing compared in one clock domain");
      $error("lockstep: nothing compared");
    end else begin
      $display("lockstep: PASS");
    end
  end

endmodule
