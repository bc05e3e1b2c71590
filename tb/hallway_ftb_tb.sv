// HALLWAY-FTB testbench

`timescale 1ns / 1ps

module hallway_ftb_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_WB_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_PF_DISTANCE = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] CNT_LOOKUP = 12'h100;
  localparam logic [11:0] CNT_MICRO_HIT = 12'h104;
  localparam logic [11:0] CNT_FTB_HIT = 12'h108;
  localparam logic [11:0] CNT_OVERRIDE = 12'h10C;
  localparam logic [11:0] CNT_REDIRECT = 12'h110;
  localparam logic [11:0] CNT_ENQUEUE = 12'h114;
  localparam logic [11:0] CNT_FETCH = 12'h118;
  localparam logic [11:0] CNT_PREFETCH = 12'h11C;
  localparam logic [11:0] CNT_L2_LINE = 12'h120;
  localparam logic [11:0] CNT_COMMIT = 12'h124;
  localparam logic [11:0] CNT_FTB_WRITE = 12'h128;
  localparam logic [11:0] CNT_WB_FORCED = 12'h12C;
  localparam logic [11:0] CNT_MICRO_ALLOC = 12'h130;
  localparam logic [31:0] ID_VALUE = 32'h4654_4231;

  // Exit types
  localparam int EXIT_FALL = 0;
  localparam int EXIT_COND = 1;
  localparam int EXIT_CALL = 3;
  localparam int EXIT_RETURN = 4;
  localparam int EXIT_INDIRECT = 5;

  // Case file records
  localparam int KIND_HEADER = 1;
  localparam int KIND_BRANCH = 2;
  localparam int KIND_CHECK = 3;
  localparam int KIND_WINDOW = 4;
  localparam int KIND_PREDICTOR = 5;
  localparam int KIND_ACTION = 6;
  localparam int KIND_COUNTS = 7;
  localparam int KIND_END = 15;

  // Predictor modes
  localparam int DP_ON_TIME = 0;
  localparam int DP_LATE_WRONG = 1;
  localparam int DP_MISSING = 2;
  localparam int DP_ON_TIME_WRONG = 3;
  localparam int DP_WRONG_TAG = 4;
  localparam int DP_EARLY_WRONG = 5;

  // Backend actions
  localparam int ACTION_LAST_COMMITTED = 1;
  localparam int ACTION_SAME_CYCLE = 2;
  localparam int ACTION_BAD_INDEX = 3;
  localparam int ACTION_LAST_SAME_CYCLE = 4;
  localparam int ACTION_INTERRUPT = 5;
  localparam int ACTION_INTERRUPT_SAME_CYCLE = 6;

  // Table sizes
  localparam int MAX_WORDS = 8192;
  localparam int MAX_BRANCHES = 512;
  localparam int MAX_CHECKS = 128;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_PLANS = 64;
  localparam int MAX_ACTIONS = 32;
  localparam int TRUTH_SIZE = 4096;
  localparam int REQ_SIZE = 128;
  localparam int RECENT_LINES = 256;
  localparam longint MASK47 = 64'h0000_7FFF_FFFF_FFFF;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam longint RUN_LIMIT_CYCLES = 400000;

  // A commit's FTB write has landed by then: the write buffer holds 4 writes, each waiting at most WB_TIMEOUT (8)
  localparam longint WRITE_LANDED_CYCLES = 60;

  // ------------------------------------------------------------------ clocks and resets

  real period_ns;
  real half_high_ns;
  real half_low_ns;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  // Split the period into whole picoseconds so that it stays exact
  initial begin
    longint period_ps;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    half_high_ns = real'(period_ps / 2) / 1000.0;
    half_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(half_low_ns);
      clk_core = 1'b1;
      #(half_high_ns);
      clk_core = 1'b0;
    end
  end

  // Run pclk at 10 ns with its own phase
  localparam real PCLK_NS = 10.0;

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------ design under test

  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;
  logic dp_req_valid;
  logic [46:0] dp_req_addr;
  logic [5:0] dp_req_tag;
  logic dp_flush;
  logic [5:0] dp_flush_tag;
  logic dp_rsp_ready;
  logic dp_rsp_valid = 1'b0;
  logic [5:0] dp_rsp_tag = 6'h0;
  logic dp_rsp_taken = 1'b0;
  logic fetch_valid;
  logic [5:0] fetch_ftq_index;
  logic [46:0] fetch_start_addr;
  logic [3:0] fetch_length;
  logic [2:0] fetch_exit_type;
  logic fetch_taken;
  logic [46:0] fetch_next_addr;
  logic [1:0] fetch_way_hint;
  logic fetch_page_cross;
  logic fetch_flush;
  logic [5:0] fetch_flush_index;
  logic fetch_ready = 1'b0;
  logic be_redirect_valid = 1'b0;
  logic [5:0] be_redirect_ftq_index = 6'h0;
  logic [46:0] be_redirect_addr = 47'h0;
  logic [2:0] be_redirect_kind = 3'h0;
  logic [3:0] be_redirect_length = 4'h0;
  logic be_redirect_ready;
  logic be_commit_valid = 1'b0;
  logic [5:0] be_commit_ftq_index = 6'h0;
  logic [2:0] be_commit_exit_type = 3'h0;
  logic be_commit_taken = 1'b0;
  logic [3:0] be_commit_length = 4'h0;
  logic [46:0] be_commit_target = 47'h0;
  logic [1:0] be_commit_way_hint = 2'h0;
  logic be_commit_ready;
  logic l2_valid;
  logic [41:0] l2_line_addr;
  logic l2_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  hallway_ftb dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dp_req_valid(dp_req_valid),
    .dp_req_addr(dp_req_addr),
    .dp_req_tag(dp_req_tag),
    .dp_flush(dp_flush),
    .dp_flush_tag(dp_flush_tag),
    .dp_rsp_ready(dp_rsp_ready),
    .dp_rsp_valid(dp_rsp_valid),
    .dp_rsp_tag(dp_rsp_tag),
    .dp_rsp_taken(dp_rsp_taken),
    .fetch_valid(fetch_valid),
    .fetch_ftq_index(fetch_ftq_index),
    .fetch_start_addr(fetch_start_addr),
    .fetch_length(fetch_length),
    .fetch_exit_type(fetch_exit_type),
    .fetch_taken(fetch_taken),
    .fetch_next_addr(fetch_next_addr),
    .fetch_way_hint(fetch_way_hint),
    .fetch_page_cross(fetch_page_cross),
    .fetch_flush(fetch_flush),
    .fetch_flush_index(fetch_flush_index),
    .fetch_ready(fetch_ready),
    .be_redirect_valid(be_redirect_valid),
    .be_redirect_ftq_index(be_redirect_ftq_index),
    .be_redirect_addr(be_redirect_addr),
    .be_redirect_kind(be_redirect_kind),
    .be_redirect_length(be_redirect_length),
    .be_redirect_ready(be_redirect_ready),
    .be_commit_valid(be_commit_valid),
    .be_commit_ftq_index(be_commit_ftq_index),
    .be_commit_exit_type(be_commit_exit_type),
    .be_commit_taken(be_commit_taken),
    .be_commit_length(be_commit_length),
    .be_commit_target(be_commit_target),
    .be_commit_way_hint(be_commit_way_hint),
    .be_commit_ready(be_commit_ready),
    .l2_valid(l2_valid),
    .l2_line_addr(l2_line_addr),
    .l2_ready(l2_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // ------------------------------------------------------------------ reporting

  string test_name = "workload";
  longint cyc = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cyc, $realtime);
    $error("%s", message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string check_name(input int id);
    case (id)
      1: return "R1 single-block loop";
      2: return "R2 predictor timing";
      3: return "R3 call redirect push";
      4: return "R4 far call and return";
      5: return "R5 dp_flush tag";
      6: return "R6 page cross from two pages";
      7: return "R7 reset of counters and registers";
      8: return "R8 core reset during an APB write";
      9: return "R9 no handshake in reset";
      10: return "R10 one-cycle loop";
      11: return "R11 registered start address";
      14: return "R14 same-set commits";
      15: return "R15 commit during the sweep";
      16: return "R16 alias pair";
      17: return "R17 micro-buffer miss costs";
      18: return "R18 return stack overflow and underflow";
      21: return "C1 page alias";
      22: return "C2 redirect to the last committed slot";
      23: return "C3 line cut";
      24: return "C4 far indirect moves";
      25: return "C5 one-block callee";
      26: return "C6 commit meets a redirect";
      27: return "C7 first redirect after reset";
      28: return "C8 far target leaves the FTB";
      29: return "C9 restore of a distant top";
      20: return "C10 alias differing only in length";
      19: return "C11 call aliasing a return";
      30: return "workload";
      31: return "random traffic";
      32: return "exact update counters";
      33: return "prefetch filter and distance";
      34: return "WB write buffer";
      35: return "micro-buffer capacity";
      36: return "initialization sweep";
      37: return "D2 restore of every return stack slot";
      38: return "D2 recent FTB write at every position";
      39: return "D2 micro-buffer rewrite in every entry";
      40: return "E1 return stack after a redirect naming the last committed slot";
      41: return "E2 override on the return stack action";
      42: return "Q1 override on the stack action taken in L0";
      default: return "check";
    endcase
  endfunction

  // ------------------------------------------------------------------ random numbers

  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rng_below(input int limit);
    return int'(rng_next() % longint'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return rng_below(100) < percent;
  endfunction

  // ------------------------------------------------------------------ address helpers

  function automatic int default_length(input longint start);
    int offset;
    offset = int'(start & 31);
    return (31 - offset < 15) ? 31 - offset : 15;
  endfunction

  // FTB set and start tag of a block, as one key
  function automatic longint ftb_key(input longint start);
    longint set_index;
    longint start_tag;
    set_index = (start ^ (start >> 10)) & 10'h3FF;
    start_tag = ((start >> 10) ^ (start >> 22) ^ (start >> 34) ^ (start >> 46)) & 12'hFFF;
    return (set_index << 12) | start_tag;
  endfunction

  function automatic int way_of(input longint target);
    longint line;
    line = target >> 5;
    return int'((line ^ (line >> 2)) & 3);
  endfunction

  // ------------------------------------------------------------------ program and true path

  // Read the cases from the folder that CASE_DIR or +case_dir names
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif
  string case_dir = `CASE_DIR;

  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
  end

  logic [63:0] case_words [0:MAX_WORDS-1];
  string case_name = "";
  longint case_entry = 0;
  longint case_underflow = -1;
  int case_entry_kind = 0;
  int case_entry_length = 0;
  int case_commits = 0;
  int case_batch = 1;
  int branch_count = 0;
  int branch_index [longint];
  longint br_address [MAX_BRANCHES];
  longint br_target1 [MAX_BRANCHES];
  longint br_target2 [MAX_BRANCHES];
  int br_exit [MAX_BRANCHES];
  int br_direction [MAX_BRANCHES];
  int br_count [MAX_BRANCHES];
  int br_switch [MAX_BRANCHES];
  int br_exit_switch [MAX_BRANCHES];
  int br_exit2 [MAX_BRANCHES];
  int br_occurrence [MAX_BRANCHES];
  int check_count = 0;
  int ck_id [MAX_CHECKS];
  int ck_position [MAX_CHECKS];
  longint ck_start [MAX_CHECKS];
  int ck_mask [MAX_CHECKS];
  longint ck_fields [MAX_CHECKS];
  longint ck_next [MAX_CHECKS];
  bit ck_done [MAX_CHECKS];
  int window_count = 0;
  int wn_id [MAX_WINDOWS];
  int wn_first [MAX_WINDOWS];
  int wn_last [MAX_WINDOWS];
  int wn_overrides [MAX_WINDOWS];
  int wn_redirects [MAX_WINDOWS];
  longint wn_cycles [MAX_WINDOWS];
  longint wn_start_cycle [MAX_WINDOWS];
  int wn_seen_overrides [MAX_WINDOWS];
  int wn_seen_redirects [MAX_WINDOWS];
  bit wn_started [MAX_WINDOWS];
  bit wn_done [MAX_WINDOWS];
  int plan_count = 0;
  int pl_first [MAX_PLANS];
  int pl_last [MAX_PLANS];
  int pl_mode [MAX_PLANS];
  int action_count = 0;
  int ac_position [MAX_ACTIONS];
  int ac_code [MAX_ACTIONS];
  int ac_kind [MAX_ACTIONS];
  int ac_length [MAX_ACTIONS];
  int ac_delay [MAX_ACTIONS];
  longint ac_address [MAX_ACTIONS];
  bit ac_done [MAX_ACTIONS];
  bit counts_expected = 1'b0;
  int counts_id = 0;
  longint counts_ftb_write = 0;
  longint counts_micro_alloc = 0;
  longint counts_forced = 0;
  bit counts_micro_fixed = 1'b0;
  bit counts_exact_overrides = 1'b0;

  // True path ring
  int truth_count = 0;
  longint walk_address = 0;
  longint walk_stack [$];
  longint tr_start [TRUTH_SIZE];
  int tr_length [TRUTH_SIZE];
  int tr_exit [TRUTH_SIZE];
  bit tr_taken [TRUTH_SIZE];
  longint tr_target [TRUTH_SIZE];
  longint tr_next [TRUTH_SIZE];
  int tr_override [TRUTH_SIZE];

  // Read one case file into the tables
  task automatic load_case(input string name);
    string path;
    int record;
    int kind;
    logic [63:0] w0;
    logic [63:0] w1;
    logic [63:0] w2;
    logic [63:0] w3;
    for (int i = 0; i < MAX_WORDS; i++) begin
      case_words[i] = 64'h0;
    end
    path = {case_dir, name, ".hex"};
    $readmemh(path, case_words);
    case_name = name;
    branch_count = 0;
    check_count = 0;
    window_count = 0;
    plan_count = 0;
    action_count = 0;
    counts_expected = 1'b0;
    branch_index.delete();
    case_entry = -1;
    for (record = 0; record < MAX_WORDS / 4; record++) begin
      w0 = case_words[4 * record];
      w1 = case_words[4 * record + 1];
      w2 = case_words[4 * record + 2];
      w3 = case_words[4 * record + 3];
      kind = int'(w0[63:60]);
      if (kind == KIND_END || kind == 0) begin
        break;
      end
      if (branch_count >= MAX_BRANCHES || check_count >= MAX_CHECKS || window_count >= MAX_WINDOWS
          || plan_count >= MAX_PLANS || action_count >= MAX_ACTIONS) begin
        fail($sformatf("case %s has more records of one kind than the bench holds", name));
      end
      case (kind)
        KIND_HEADER: begin
          case_entry = longint'(w0[46:0]);
          case_commits = int'(w1[31:0]);
          case_batch = int'(w1[47:32]);
          case_underflow = w2[47] ? longint'(w2[46:0]) : -1;
          case_entry_kind = int'(w2[50:48]);
          case_entry_length = int'(w2[54:51]);
        end
        KIND_BRANCH: begin
          br_address[branch_count] = longint'(w0[46:0]);
          br_target1[branch_count] = longint'(w1[46:0]);
          br_exit[branch_count] = int'(w1[50:48]);
          br_direction[branch_count] = int'(w1[53:51]);
          br_target2[branch_count] = longint'(w2[46:0]);
          br_count[branch_count] = int'(w2[62:47]);
          br_switch[branch_count] = int'(w3[15:0]);
          br_exit_switch[branch_count] = int'(w3[31:16]);
          br_exit2[branch_count] = int'(w3[34:32]);
          branch_index[longint'(w0[46:0])] = branch_count;
          branch_count++;
        end
        KIND_CHECK: begin
          ck_id[check_count] = int'(w0[55:48]);
          ck_start[check_count] = longint'(w0[46:0]);
          ck_position[check_count] = int'(w1[31:0]);
          ck_mask[check_count] = int'(w1[47:32]);
          ck_fields[check_count] = longint'(w2);
          ck_next[check_count] = longint'(w3[46:0]);
          check_count++;
        end
        KIND_WINDOW: begin
          wn_id[window_count] = int'(w0[55:48]);
          wn_first[window_count] = int'(w1[31:0]);
          wn_last[window_count] = int'(w1[63:32]);
          wn_overrides[window_count] = int'(w2[15:0]);
          wn_redirects[window_count] = int'(w2[31:16]);
          wn_cycles[window_count] = longint'(w2[63:32]);
          window_count++;
        end
        KIND_PREDICTOR: begin
          pl_first[plan_count] = int'(w1[31:0]);
          pl_last[plan_count] = int'(w1[63:32]);
          pl_mode[plan_count] = int'(w2[3:0]);
          plan_count++;
        end
        KIND_ACTION: begin
          ac_position[action_count] = int'(w1[31:0]);
          ac_code[action_count] = int'(w2[3:0]);
          ac_kind[action_count] = int'(w2[7:4]);
          ac_length[action_count] = int'(w2[11:8]);
          ac_delay[action_count] = int'(w2[23:16]);
          ac_address[action_count] = longint'(w3[46:0]);
          action_count++;
        end
        KIND_COUNTS: begin
          counts_expected = 1'b1;
          counts_id = int'(w0[55:48]);
          counts_ftb_write = longint'(w1[31:0]);
          counts_micro_alloc = longint'(w1[63:32]);
          counts_forced = longint'(w2[31:0]);
          counts_micro_fixed = w2[32];
          counts_exact_overrides = w2[33];
        end
        default: fail($sformatf("case %s: unknown record kind %0d", name, kind));
      endcase
    end
    if (case_entry < 0) begin
      fail($sformatf("case file %s is missing or has no header", path));
    end
    $display("case %s: %0d branches, %0d block checks, %0d windows, entry %h, from %s",
             name, branch_count, check_count, window_count, case_entry << 1, path);
  endtask

  // Clear the per-run state of the case's expectations
  function automatic void clear_expectations();
    for (int i = 0; i < check_count; i++) begin
      ck_done[i] = 1'b0;
    end
    for (int i = 0; i < window_count; i++) begin
      wn_started[i] = 1'b0;
      wn_done[i] = 1'b0;
      wn_seen_overrides[i] = 0;
      wn_seen_redirects[i] = 0;
    end
    for (int i = 0; i < action_count; i++) begin
      ac_done[i] = 1'b0;
    end
  endfunction

  // Restart the true path at the entry
  function automatic void truth_restart();
    truth_count = 0;
    walk_address = case_entry;
    walk_stack.delete();
    for (int i = 0; i < branch_count; i++) begin
      br_occurrence[i] = 0;
    end
  endfunction

  // Find the exit of the block that starts at start
  function automatic int first_branch(input longint start, output int length);
    int limit;
    limit = default_length(start);
    for (int offset = 0; offset <= limit; offset++) begin
      if (branch_index.exists((start + offset) & MASK47)) begin
        length = offset;
        return branch_index[(start + offset) & MASK47];
      end
    end
    length = limit;
    return -1;
  endfunction

  function automatic bit branch_taken(input int index, input int occurrence);
    case (br_direction[index])
      0: return 1'b1;
      1: return 1'b0;
      2: return (occurrence % br_count[index]) != br_count[index] - 1;
      3: return occurrence < br_count[index];
      default: return occurrence >= br_count[index];
    endcase
  endfunction

  // Find the interrupt that follows the block at a position; of two in a row, the second one's handler runs
  function automatic int interrupt_action(input int position);
    int found;
    found = -1;
    for (int i = 0; i < action_count; i++) begin
      if (ac_position[i] == position && (ac_code[i] == ACTION_INTERRUPT || ac_code[i] == ACTION_INTERRUPT_SAME_CYCLE)) begin
        found = i;
      end
    end
    return found;
  endfunction

  // Find the next interrupt after the block at a position that is still to be sent
  function automatic int next_interrupt(input int position, input int code);
    for (int i = 0; i < action_count; i++) begin
      if (!ac_done[i] && ac_position[i] == position && ac_code[i] == code) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Walk the true path up to a position
  function automatic void truth_extend(input int position);
    int length;
    int index;
    int slot;
    int occurrence;
    longint start;
    while (truth_count <= position) begin
      start = walk_address;
      slot = truth_count % TRUTH_SIZE;
      index = first_branch(start, length);
      tr_start[slot] = start;
      tr_length[slot] = length;
      tr_override[slot] = 0;
      if (index < 0) begin
        tr_exit[slot] = EXIT_FALL;
        tr_taken[slot] = 1'b0;
        tr_target[slot] = 0;
      end else begin
        occurrence = br_occurrence[index];
        br_occurrence[index]++;

        // Take the second exit type from its switch occurrence on, as if the code had been rewritten
        if (br_exit_switch[index] != 0 && occurrence >= br_exit_switch[index]) begin
          tr_exit[slot] = br_exit2[index];
        end else begin
          tr_exit[slot] = br_exit[index];
        end
        if (tr_exit[slot] == EXIT_RETURN) begin
          // A return that finds the program's own stack empty goes to the case's underflow address
          if (walk_stack.size() != 0) begin
            tr_target[slot] = walk_stack.pop_back();
          end else if (case_underflow >= 0) begin
            tr_target[slot] = case_underflow;
          end else begin
            fail($sformatf("program error: return with an empty stack at %h", start << 1));
          end
          tr_taken[slot] = 1'b1;
        end else begin
          if (br_switch[index] != 16'hFFFF && occurrence >= br_switch[index]) begin
            tr_target[slot] = br_target2[index];
          end else begin
            tr_target[slot] = br_target1[index];
          end
          if (tr_exit[slot] == EXIT_COND) begin
            tr_taken[slot] = branch_taken(index, occurrence);
          end else begin
            tr_taken[slot] = 1'b1;
          end
        end
        if (tr_exit[slot] == EXIT_CALL) begin
          walk_stack.push_back((start + length + 1) & MASK47);
        end
      end
      tr_next[slot] = tr_taken[slot] ? tr_target[slot] : ((start + length + 1) & MASK47);
      walk_address = tr_next[slot];

      // Continue at the handler after a block that an interrupt follows
      index = interrupt_action(truth_count);
      if (index >= 0) begin
        walk_address = ac_address[index];
      end
      truth_count++;
    end
  endfunction

  function automatic int tslot(input int position);
    return position % TRUTH_SIZE;
  endfunction

  // Direction the predictor gives an address that is not on the true path
  function automatic bit static_direction(input longint start);
    int length;
    int index;
    index = first_branch(start, length);
    if (index < 0) begin
      return 1'b0;
    end
    return br_direction[index] == 0 || br_direction[index] == 2 || br_direction[index] == 3;
  endfunction

  // ------------------------------------------------------------------ run controls (set by the sequencer)

  bit case_active = 1'b0;
  bit hold_entry = 1'b0;
  bit hold_traffic = 1'b0;
  bit offer_in_reset = 1'b0;
  bit entry_in_reset = 1'b0;
  bit entry_after_sweep = 1'b0;
  bit random_traffic = 1'b0;
  bit filter_enabled = 1'b1;
  bit expect_no_l2 = 1'b0;
  bit fetch_stall = 1'b0;
  int knob_fetch_ready = 100;
  int knob_l2_ready = 100;
  int knob_commit = 100;
  int knob_redirect_delay = 2;
  int knob_resteer = 0;
  int knob_last_committed = 0;

  // ------------------------------------------------------------------ backend and predictor state

  // Surviving predictor requests, oldest first
  int req_head = 0;
  int req_count = 0;
  int rq_tag [REQ_SIZE];
  longint rq_address [REQ_SIZE];
  int rq_position [REQ_SIZE];
  longint rq_cycle [REQ_SIZE];
  int rq_slot [REQ_SIZE];
  bit rq_overridden [REQ_SIZE];

  // Queue slots
  int slot_position [64];
  bit slot_resolved [64];
  longint slot_resolved_cycle [64];
  int slot_tag [64];
  bit slot_tag_valid [64];
  int next_slot = 0;
  int commit_head = 0;
  bit any_commit = 1'b0;

  // Fetch stream
  int fetch_expect_index = -1;
  longint fetch_expect_start = -1;
  bit fetch_chain_valid = 1'b0;
  longint fetch_previous_next = 0;
  bit flush_wait = 1'b0;
  int true_position = 0;
  int tail_position = -1;
  int last_fetched_slot = -1;

  // Redirect driver: 0 idle, 1 waiting to drive, 2 driving, 3 accepted
  int rd_state = 0;
  int rd_slot = 0;
  int rd_named = 0;
  longint rd_address = 0;
  int rd_kind = 0;
  int rd_length = 0;
  longint rd_release = 0;
  longint rd_accept_cycle = -10;
  int rd_base_position = -1;
  bit rd_interrupt = 1'b0;

  // Interrupt waiting for its commit: the redirect names the committed slot once it is the last committed one
  bit irq_pending = 1'b0;
  int irq_action = 0;
  int irq_slot = 0;
  int irq_position = 0;
  longint irq_ready = 0;
  bit entry_needed = 1'b0;

  // Commit driver
  bit pair_check = 1'b0;
  int hint_plan [$];
  bit hint_commit_pending = 1'b0;
  longint hint_commit_cycle = -1;
  bit stop_at_commits = 1'b0;
  bit force_resteer = 1'b0;
  bit cm_driving = 1'b0;
  bit cm_bogus = 1'b0;
  bit cm_burst = 1'b0;
  int pending_bogus = -1;

  // Predictor response schedule by cycle
  bit sc_valid [8];
  int sc_tag [8];
  bit sc_taken [8];
  bit sc_planned [8];

  // Expected lookups
  longint expect_request_cycle = -1;
  longint expect_request_address = -1;
  bit expect_request_checked = 1'b0;
  int last_request_tag = -1;
  longint last_request_cycle = -10;
  longint near_full_cycle = -10;

  // Prefetch checks
  longint filter_lines [8];
  longint filter_cycles [8];
  int filter_fill = 0;
  longint recent_lines [RECENT_LINES];
  longint recent_cycles [RECENT_LINES];
  int recent_fill = 0;
  longint last_flush_cycle = -100;
  longint l2_present_cycle = 0;
  longint l2_present_flush = -100;
  bit l2_holding = 1'b0;

  // Counts since the last core reset
  longint n_lookup = 0;
  longint n_fetch = 0;
  longint n_commit = 0;
  longint n_redirect = 0;
  longint n_l2 = 0;
  longint n_flush = 0;
  longint n_override = 0;
  longint n_enqueue_low = 0;
  longint n_enqueue_high = 0;
  longint n_committed_requests = 0;
  longint n_case_commits = 0;
  longint n_expected_ftb_hits = 0;
  bit wb_watch = 1'b0;
  longint n_zero_hints = 0;
  longint last_zero_hint_cycle = -1;
  longint wb_first_delay = -1;
  longint n_ready_low = 0;
  longint last_l2_line = -1;
  longint first_l2_line = -1;
  longint n_ambiguous_lookups = 0;
  longint first_commit_cycle [longint];
  logic [3:0] hints_committed [longint];
  longint n_positions = 0;
  longint last_commit_cycle = 0;
  longint watchdog_base = 0;
  longint n_back_to_back = 0;
  longint n_redirect_latency_checks = 0;
  longint n_override_latency_checks = 0;
  longint n_tag_checks = 0;
  longint n_reset_cycles_checked = 0;
  longint n_same_start = 0;
  longint last_fetch_start = -1;
  longint sweep_ready_cycle = -1;
  longint core_release_cycle = -1;

  // Reset tracking
  int core_edges_since_rise = 100;
  bit core_pin_previous = 1'b0;
  longint first_ready_cycle = -1;
  int reset_ready_delay = -1;
  longint pin_rise_cycle = -1;

  // Cycles from the core reset pin's rise to the readies and to be_commit_ready
  // be_commit_ready waits for the 2 synchronizer cycles, the 256 sweep rows and the registered end of the sweep.
  localparam int READY_DELAY = 2;
  localparam int COMMIT_READY_DELAY = 259;

  // ------------------------------------------------------------------ backend helpers

  function automatic int ring(input int k);
    return (req_head + k) % REQ_SIZE;
  endfunction

  function automatic int slot_distance(input int from, input int to);
    return (to - from + 64) % 64;
  endfunction

  function automatic int youngest_with_tag(input int tag);
    for (int k = req_count - 1; k >= 0; k--) begin
      if (rq_tag[ring(k)] == tag) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int entry_of_slot(input int slot);
    for (int k = 0; k < req_count; k++) begin
      if (rq_slot[ring(k)] == slot) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Count what a flush removes, by whether it had been written into the queue
  function automatic void squash_after(input int keep, input longint flush_cycle, input bit redirect);
    for (int k = keep; k < req_count; k++) begin
      if (redirect) begin
        if (rq_cycle[ring(k)] <= flush_cycle - 5) begin
          n_enqueue_low++;
        end
        if (rq_cycle[ring(k)] <= flush_cycle - 3) begin
          n_enqueue_high++;
        end
      end
    end
    req_count = keep;
    if (keep > 0) begin
      tail_position = rq_position[ring(keep - 1)];
    end
  endfunction

  function automatic int dp_plan_mode(input int position);
    for (int i = 0; i < plan_count; i++) begin
      if (position >= pl_first[i] && position < pl_last[i]) begin
        return pl_mode[i];
      end
    end
    return DP_ON_TIME;
  endfunction

  // Reset the bench's view of the core domain
  function automatic void core_state_reset();
    req_head = 0;
    req_count = 0;
    for (int s = 0; s < 64; s++) begin
      slot_position[s] = -1;
      slot_resolved[s] = 1'b0;
      slot_tag_valid[s] = 1'b0;
      slot_tag[s] = 0;
      slot_resolved_cycle[s] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      sc_valid[i] = 1'b0;
      sc_planned[i] = 1'b0;
    end
    next_slot = 0;
    commit_head = 0;
    any_commit = 1'b0;
    fetch_expect_index = 0;
    fetch_expect_start = -1;
    fetch_chain_valid = 1'b0;
    flush_wait = 1'b1;
    true_position = 0;
    tail_position = -1;
    last_fetched_slot = -1;
    rd_state = 0;
    rd_accept_cycle = -10;
    rd_interrupt = 1'b0;
    irq_pending = 1'b0;
    cm_driving = 1'b0;
    cm_bogus = 1'b0;
    pending_bogus = -1;
    expect_request_cycle = -1;
    expect_request_address = -1;
    last_request_tag = -1;
    filter_fill = 0;
    recent_fill = 0;
    filter_enabled = 1'b1;
    expect_no_l2 = 1'b0;
    n_lookup = 0;
    n_fetch = 0;
    n_commit = 0;
    n_redirect = 0;
    n_l2 = 0;
    n_flush = 0;
    n_override = 0;
    n_enqueue_low = 0;
    n_enqueue_high = 0;
    n_committed_requests = 0;
    n_case_commits = 0;
    n_expected_ftb_hits = 0;
    n_ambiguous_lookups = 0;
    first_commit_cycle.delete();
    hints_committed.delete();
    hint_plan.delete();
    force_resteer = 1'b0;
    hint_commit_pending = 1'b0;
    hint_commit_cycle = -1;
    pair_check = 1'b0;
    entry_needed = 1'b1;
    sweep_ready_cycle = -1;
    first_ready_cycle = -1;
    truth_restart();
    clear_expectations();
  endfunction

  // Code an indirect exit as 5, or in random traffic also as the reserved 6 or 7
  function automatic int exit_code(input int exit_type);
    if (random_traffic && exit_type == EXIT_INDIRECT) begin
      return EXIT_INDIRECT + rng_below(3);
    end
    return exit_type;
  endfunction

  // Name the check that a commit meeting a redirect belongs to
  function automatic string pair_label();
    return case_name.substr(0, 2) == "e1" ? "E1 redirect naming the last committed slot"
         : case_name.substr(0, 1) == "e2" ? "E2 override meeting a redirect"
         : case_name == "c2_last_committed" ? "C2 redirect to the last committed slot"
         : case_name == "ras_drift" ? "R18 return stack overflow and underflow" : "C6 commit meets a redirect";
  endfunction

  // Decide a redirect naming slot with the true resolution of position
  function automatic void decide_redirect(input int slot, input int position, input longint release_cycle);
    int t;
    t = tslot(position);
    rd_state = 1;
    rd_slot = slot;
    rd_named = slot;
    rd_address = tr_next[t];
    rd_kind = exit_code(tr_exit[t]);
    rd_length = tr_length[t];
    rd_release = release_cycle;
    rd_base_position = position;
    rd_interrupt = 1'b0;
    flush_wait = 1'b1;
  endfunction

  // Decide an interrupt after the block at position: kind, length and handler address come from the case
  function automatic void decide_interrupt(input int i, input int slot, input int named, input int position,
                                           input longint release_cycle);
    rd_state = 1;
    rd_slot = slot;
    rd_named = named;
    rd_address = ac_address[i];
    rd_kind = ac_kind[i];
    rd_length = ac_length[i];
    rd_release = release_cycle;
    rd_base_position = position;
    rd_interrupt = 1'b1;
    flush_wait = 1'b1;
  endfunction

  // Check a fetched block against a block check record
  function automatic void block_check(input int i, input longint start, input int length, input int exit_type,
                                      input bit taken, input longint next, input bit page_cross, input int way,
                                      input bit overridden, input bit redirected);
    int mask;
    longint f;
    string what;
    mask = ck_mask[i];
    f = ck_fields[i];
    what = $sformatf("%s, case %s, block %h at position %0d", check_name(ck_id[i]), case_name, start << 1,
                     ck_position[i]);
    if (start != ck_start[i]) begin
      fail($sformatf("%s: the model expects start %h", what, ck_start[i] << 1));
    end
    if (mask[0] && length != int'(f[3:0])) begin
      fail($sformatf("%s: length %0d, expected %0d", what, length, f[3:0]));
    end
    if (mask[1] && exit_type != int'(f[6:4])) begin
      fail($sformatf("%s: exit type %0d, expected %0d", what, exit_type, f[6:4]));
    end
    if (mask[2] && taken != f[7]) begin
      fail($sformatf("%s: taken %0d, expected %0d", what, taken, f[7]));
    end
    if (mask[3] && next != ck_next[i]) begin
      fail($sformatf("%s: next %h, expected %h", what, next << 1, ck_next[i] << 1));
    end
    if (mask[4] && page_cross != f[8]) begin
      fail($sformatf("%s: fetch_page_cross %0d, expected %0d", what, page_cross, f[8]));
    end
    if (mask[5] && way != int'(f[10:9])) begin
      fail($sformatf("%s: way hint %0d, expected %0d", what, way, f[10:9]));
    end
    if (mask[6] && overridden != f[11]) begin
      fail($sformatf("%s: override %0d, expected %0d", what, overridden, f[11]));
    end
    if (mask[7] && redirected != f[12]) begin
      fail($sformatf("%s: backend redirect needed %0d, expected %0d", what, redirected, f[12]));
    end
    $display("  %s: block %h at position %0d as expected", check_name(ck_id[i]), start << 1, ck_position[i]);
  endfunction

  // Accumulate and close the windows at one fetched position
  function automatic void window_step(input int position, input longint request_cycle, input bit redirected);
    for (int i = 0; i < window_count; i++) begin
      if (wn_done[i]) begin
        continue;
      end
      if (position == wn_first[i] && !wn_started[i]) begin
        wn_started[i] = 1'b1;
        wn_start_cycle[i] = request_cycle;
      end
      if (!wn_started[i]) begin
        continue;
      end
      if (position == wn_last[i]) begin
        wn_done[i] = 1'b1;
        if (wn_seen_overrides[i] != wn_overrides[i] || wn_seen_redirects[i] != wn_redirects[i]
            || (wn_cycles[i] != 64'hFFFF_FFFF && request_cycle - wn_start_cycle[i] != wn_cycles[i])) begin
          fail($sformatf("%s, case %s, positions %0d to %0d: %0d overrides, %0d redirects, %0d cycles; expected %0d, %0d, %0d%s",
                         check_name(wn_id[i]), case_name, wn_first[i], wn_last[i], wn_seen_overrides[i],
                         wn_seen_redirects[i], request_cycle - wn_start_cycle[i], wn_overrides[i], wn_redirects[i],
                         wn_cycles[i], (wn_cycles[i] == 64'hFFFF_FFFF) ? " (cycles not checked)" : ""));
        end
        $display("  %s: positions %0d to %0d took %0d cycles with %0d overrides and %0d redirects, as expected",
                 check_name(wn_id[i]), wn_first[i], wn_last[i], request_cycle - wn_start_cycle[i],
                 wn_seen_overrides[i], wn_seen_redirects[i]);
        continue;
      end
      wn_seen_overrides[i] += tr_override[tslot(position)];
      wn_seen_redirects[i] += redirected ? 1 : 0;
    end
  endfunction

  // ------------------------------------------------------------------ core-domain bench process

  always @(posedge clk_core) begin
    longint now;
    bit pin;
    bit in_reset_window;
    bit redirect_accepted;
    bit commit_accepted;
    bit fetch_accepted;
    bit l2_accepted;
    bit redirect_flush_now;
    int k;
    int e;
    int t;
    int position;
    int slot;
    longint start;
    longint next;
    int length;
    int exit_type;
    bit taken;
    bit mismatch;
    int mode;
    int delay;
    int when;
    bit response;
    int run;
    bit drive_commit;
    bit next_fetch_ready;
    bit next_l2_ready;
    int hint_xor;

    now = cyc;
    pin = rst_core_n;

    // Track the core reset and its synchronizer tail
    if (!pin) begin
      core_edges_since_rise = 0;
    end else if (!core_pin_previous || core_edges_since_rise < 100) begin
      core_edges_since_rise++;
    end

    // Count the cycles after the rise from the first edge that sees the pin high
    if (pin && !core_pin_previous) begin
      pin_rise_cycle = now;
    end
    core_pin_previous = pin;
    in_reset_window = !pin || core_edges_since_rise <= 2;

    // Check R9: every valid and ready output is low in reset
    if (in_reset_window) begin
      n_reset_cycles_checked++;
      if (dp_req_valid !== 1'b0 || dp_flush !== 1'b0 || dp_rsp_ready !== 1'b0 || fetch_valid !== 1'b0
          || fetch_flush !== 1'b0 || be_redirect_ready !== 1'b0 || be_commit_ready !== 1'b0 || l2_valid !== 1'b0) begin
        fail($sformatf("R9 no handshake in reset: a valid or ready output is high %0d cycles after the core reset pin rose (pin %0d): dp_req_valid %b dp_flush %b dp_rsp_ready %b fetch_valid %b fetch_flush %b be_redirect_ready %b be_commit_ready %b l2_valid %b",
                       core_edges_since_rise, pin, dp_req_valid, dp_flush, dp_rsp_ready, fetch_valid, fetch_flush,
                       be_redirect_ready, be_commit_ready, l2_valid));
      end
      core_state_reset();
      core_release_cycle = now + 1;
      // Offer transfers through the reset when asked, so that none may be taken
      be_redirect_valid <= entry_in_reset && case_active && !hold_entry ? 1'b1 : offer_in_reset && core_edges_since_rise < 2;
      be_redirect_ftq_index <= 6'd63;
      be_redirect_addr <= case_entry[46:0];
      be_redirect_kind <= 3'(case_entry_kind);
      be_redirect_length <= 4'(case_entry_length);
      be_commit_valid <= offer_in_reset && core_edges_since_rise < 2;
      be_commit_ftq_index <= 6'd0;
      dp_rsp_valid <= offer_in_reset && core_edges_since_rise < 2;
      dp_rsp_tag <= 6'd0;
      fetch_ready <= 1'b1;
      l2_ready <= 1'b1;
      if (entry_in_reset && case_active && !hold_entry) begin
        rd_state = 2;
        rd_slot = 63;
        rd_named = 63;
        rd_address = case_entry;
        rd_kind = case_entry_kind;
        rd_length = case_entry_length;
        rd_base_position = -1;
        entry_needed = 1'b0;
      end
      cyc <= cyc + 1;
    end else begin
      // Check that the ready outputs are 1 from the first cycle out of the reset window on
      if (dp_rsp_ready !== 1'b1 || be_redirect_ready !== 1'b1) begin
        fail($sformatf("E2 ready after reset: dp_rsp_ready %b and be_redirect_ready %b must be 1 from %0d cycles after the core reset pin rose, they are low %0d cycles after it",
                       dp_rsp_ready, be_redirect_ready, READY_DELAY, now - pin_rise_cycle));
      end
      if (dp_rsp_ready !== be_redirect_ready) begin
        fail("dp_rsp_ready and be_redirect_ready leave reset in different cycles");
      end
      if (first_ready_cycle < 0 && be_redirect_ready === 1'b1) begin
        first_ready_cycle = now;
        if (reset_ready_delay < 0) begin
          reset_ready_delay = int'(now - pin_rise_cycle);
          $display("  E2 ready after reset: the ready outputs rise %0d cycles after the core reset pin", reset_ready_delay);
        end
      end

      // Sample the handshakes of this cycle
      redirect_accepted = be_redirect_valid && be_redirect_ready;
      commit_accepted = be_commit_valid && be_commit_ready;
      fetch_accepted = fetch_valid && fetch_ready;
      l2_accepted = l2_valid && l2_ready;
      if (fetch_valid === 1'bx || dp_req_valid === 1'bx || dp_flush === 1'bx || l2_valid === 1'bx
          || fetch_flush === 1'bx || be_commit_ready === 1'bx) begin
        fail($sformatf("a valid, flush or ready output is unknown out of reset: fetch_valid %b dp_req_valid %b dp_flush %b l2_valid %b fetch_flush %b be_commit_ready %b",
                       fetch_valid, dp_req_valid, dp_flush, l2_valid, fetch_flush, be_commit_ready));
      end

      // Count cycles in which a full write buffer holds commits back
      if (wb_watch && sweep_ready_cycle >= 0 && be_commit_ready === 1'b0) begin
        n_ready_low++;
      end

      // Watch the initialization sweep (R15)
      if (be_commit_ready && sweep_ready_cycle < 0) begin
        sweep_ready_cycle = now;
        $display("  E3 commit ready after reset: be_commit_ready rose %0d cycles after the core reset pin rose",
                 now - pin_rise_cycle);
        if (now - pin_rise_cycle != COMMIT_READY_DELAY) begin
          fail($sformatf("E3 commit ready after reset: be_commit_ready rose %0d cycles after the core reset pin rose, expected exactly %0d",
                         now - pin_rise_cycle, COMMIT_READY_DELAY));
        end
      end

      // Take a commit
      if (commit_accepted) begin
        if (cm_bogus) begin
          $display("  C2 redirect to the last committed slot: commit with index %0d (head %0d) offered and taken, to be ignored",
                   be_commit_ftq_index, commit_head);
          cm_bogus = 1'b0;
          cm_driving = 1'b0;
        end else begin
          if (req_count == 0 || rq_slot[ring(0)] != commit_head) begin
            fail($sformatf("commit of slot %0d has no surviving lookup", commit_head));
          end
          if (sweep_ready_cycle == now && n_commit == 0) begin
            $display("  R15 commit during the sweep: the first commit waited for the sweep and was taken at cycle %0d",
                     now);
          end
          req_head = ring(1);
          req_count--;
          n_committed_requests++;
          last_commit_cycle = now;
          slot_resolved[commit_head] = 1'b0;
          n_commit++;
          n_case_commits++;
          any_commit = 1'b1;
          cm_driving = 1'b0;
          position = slot_position[commit_head];
          if (hint_commit_pending) begin
            hint_commit_cycle = now;
            hint_commit_pending = 1'b0;
          end
          if (position >= 0 && !first_commit_cycle.exists(tr_start[tslot(position)])) begin
            first_commit_cycle[tr_start[tslot(position)]] = now;
          end
          if (position >= 0) begin
            if (!hints_committed.exists(ftb_key(tr_start[tslot(position)]))) begin
              hints_committed[ftb_key(tr_start[tslot(position)])] = 4'b0000;
            end
            hints_committed[ftb_key(tr_start[tslot(position)])][be_commit_way_hint] = 1'b1;
          end
          for (int i = 0; i < action_count; i++) begin
            if (!ac_done[i] && ac_position[i] == position && ac_code[i] == ACTION_LAST_COMMITTED && rd_state == 0) begin
              ac_done[i] = 1'b1;
              $display("  %s: redirect names slot %0d right after its commit",
                       case_name.substr(0, 1) == "q1" ? "Q1 entry rewrite meeting a redirect"
                                                      : "C2 redirect to the last committed slot", commit_head);
              decide_redirect(commit_head, position, now + 1);
            end
          end

          // Arm the interrupt that follows the committed block
          k = next_interrupt(position, ACTION_INTERRUPT);
          if (position >= 0 && k >= 0) begin
            ac_done[k] = 1'b1;
            irq_pending = 1'b1;
            irq_action = k;
            irq_slot = commit_head;
            irq_position = position;
            irq_ready = now + ac_delay[k];
          end
          commit_head = (commit_head + 1) % 64;
        end
      end

      // Take a redirect
      if (redirect_accepted) begin
        if (rd_state != 2) begin
          fail("be_redirect_valid handshake without a driven redirect");
        end
        if (pair_check) begin
          if (!commit_accepted) begin
            fail($sformatf("%s: the redirect naming slot %0d was taken without the commit of slot %0d in the same cycle (be_commit_ready %b), so the case cannot be made",
                           pair_label(), rd_named, rd_slot, be_commit_ready));
          end
          $display("  %s: commit and redirect taken together in cycle %0d", pair_label(), now);
          pair_check = 1'b0;
        end
        rd_state = 3;
        rd_accept_cycle = now;
        n_redirect++;
        be_redirect_valid <= 1'b0;
      end

      // A redirect flush this cycle replaces the lookup that an override would start
      redirect_flush_now = rd_state == 3 && now == rd_accept_cycle + 2;
      if (req_count >= 56) begin
        near_full_cycle = now;
      end

      // Record a lookup
      if (dp_req_valid) begin
        n_lookup++;
        if (last_request_tag < 0) begin
          if (dp_req_tag != 6'd0) begin
            fail($sformatf("the first dp_req_tag after reset is %0d, expected 0", dp_req_tag));
          end
        end else if (int'(dp_req_tag) != (last_request_tag + 1) % 64) begin
          fail($sformatf("dp_req_tag %0d follows %0d", dp_req_tag, last_request_tag));
        end
        if (now == last_request_cycle + 1) begin
          n_back_to_back++;
        end
        last_request_tag = int'(dp_req_tag);
        last_request_cycle = now;

        // Expect an FTB hit for a block whose first commit lies well behind, for the exact counter check
        if (first_commit_cycle.exists(longint'(dp_req_addr))) begin
          if (now - first_commit_cycle[longint'(dp_req_addr)] > WRITE_LANDED_CYCLES) begin
            n_expected_ftb_hits++;
          end else begin
            n_ambiguous_lookups++;
          end
        end
        if (expect_request_cycle >= 0 && now == expect_request_cycle) begin
          if (expect_request_address >= 0 && longint'(dp_req_addr) != expect_request_address) begin
            fail($sformatf("R11 registered start address: lookup after the redirect is for %h, expected %h",
                           longint'(dp_req_addr) << 1, expect_request_address << 1));
          end
          expect_request_cycle = -1;
        end

        // Place it on the true path after the previous surviving block
        position = tail_position >= 0 ? tail_position + 1 : -1;
        if (position >= 0) begin
          truth_extend(position);
          if (tr_start[tslot(position)] != longint'(dp_req_addr)) begin
            position = -1;
          end
        end
        if (req_count >= REQ_SIZE) begin
          fail("more surviving lookups than the bench can hold");
        end
        e = ring(req_count);
        rq_tag[e] = int'(dp_req_tag);
        rq_address[e] = longint'(dp_req_addr);
        rq_position[e] = position;
        rq_cycle[e] = now;
        rq_slot[e] = next_slot;
        rq_overridden[e] = 1'b0;
        tail_position = position;
        slot_tag[next_slot] = int'(dp_req_tag);
        slot_tag_valid[next_slot] = 1'b1;
        next_slot = (next_slot + 1) % 64;
        req_count++;

        // Record the address's line for the prefetch check
        recent_lines[recent_fill % RECENT_LINES] = longint'(dp_req_addr) >> 5;
        recent_cycles[recent_fill % RECENT_LINES] = now;
        recent_fill++;

        // Schedule the predictor's response
        if (random_traffic) begin
          k = rng_below(100);
          mode = k < 70 ? DP_ON_TIME : k < 78 ? DP_ON_TIME_WRONG : k < 85 ? DP_LATE_WRONG : k < 92 ? DP_MISSING
                 : k < 96 ? DP_EARLY_WRONG : DP_WRONG_TAG;
        end else begin
          mode = position >= 0 ? dp_plan_mode(position) : DP_ON_TIME;
        end
        if (position >= 0 && tr_exit[tslot(position)] == EXIT_COND) begin
          response = tr_taken[tslot(position)];
        end else begin
          response = static_direction(longint'(dp_req_addr));
        end
        if (mode != DP_ON_TIME) begin
          response = !response;
        end
        delay = mode == DP_LATE_WRONG ? 3 : mode == DP_EARLY_WRONG ? 1 : 2;
        when = int'((now + delay) % 8);
        if (mode != DP_MISSING && (!sc_valid[when] || (!sc_planned[when] && mode != DP_ON_TIME && !random_traffic))) begin
          sc_valid[when] = 1'b1;
          sc_tag[when] = mode == DP_WRONG_TAG ? (int'(dp_req_tag) ^ 32) : int'(dp_req_tag);
          sc_taken[when] = response;
          sc_planned[when] = mode != DP_ON_TIME;
        end
        if (req_count > 63) begin
          fail($sformatf("%0d blocks are uncommitted or in flight, more than the queue's 63", req_count));
        end
      end else if (expect_request_cycle >= 0 && now == expect_request_cycle) begin
        // The loop may hold back near the queue's 63-block limit, whose accounting is not fixed to the cycle
        if (now - near_full_cycle > 3 && !redirect_flush_now) begin
          if (expect_request_address >= 0) begin
            fail($sformatf("R11 registered start address: no lookup in cycle %0d, three cycles after the redirect (%0d blocks uncommitted or in flight)",
                           now, req_count));
          end else begin
            fail($sformatf("R2 predictor timing: no lookup in cycle %0d, one cycle after the override flush (%0d blocks uncommitted or in flight)",
                           now, req_count));
          end
        end
        expect_request_cycle = -1;
      end

      // Check flushes against the redirect accepted two cycles ago
      if (redirect_flush_now) begin
        if (!dp_flush || !fetch_flush) begin
          fail($sformatf("redirect taken in cycle %0d: dp_flush %b and fetch_flush %b in cycle r+2, expected both 1",
                         rd_accept_cycle, dp_flush, fetch_flush));
        end
        if (int'(fetch_flush_index) != rd_slot) begin
          fail($sformatf("fetch_flush_index %0d, the redirect named slot %0d", fetch_flush_index, rd_slot));
        end
        if (slot_tag_valid[rd_slot] && int'(dp_flush_tag) != slot_tag[rd_slot]) begin
          fail($sformatf("R5 dp_flush tag: redirect naming slot %0d flushes with tag %0d, the slot's lookup had tag %0d",
                         rd_slot, dp_flush_tag, slot_tag[rd_slot]));
        end
        n_tag_checks++;
        n_flush++;
        n_redirect_latency_checks++;

        // Drop what is younger than the named slot
        e = entry_of_slot(rd_slot);
        if (rd_interrupt) begin
          run = 0;
          for (int j = e + 1; j < req_count; j++) begin
            if (rq_cycle[ring(j)] <= now - 4) begin
              run++;
            end
          end
          $display("  E1 redirect naming the last committed slot: acts on slot %0d with %0d younger blocks in the queue",
                   rd_slot, run);
        end
        squash_after(e + 1, now, 1'b1);
        tail_position = rd_base_position;
        next_slot = (rd_slot + 1) % 64;
        if (slot_distance(commit_head, rd_slot) == 63) begin
          for (int s = 0; s < 64; s++) begin
            slot_resolved[s] = 1'b0;
          end
        end else begin
          for (int s = 0; s < 64; s++) begin
            if (slot_distance(commit_head, s) > slot_distance(commit_head, rd_slot)) begin
              slot_resolved[s] = 1'b0;
            end
          end
        end
        true_position = rd_base_position + 1;
        fetch_expect_index = (rd_slot + 1) % 64;
        fetch_expect_start = rd_address;
        flush_wait = !rd_interrupt && interrupt_action(rd_base_position) >= 0;

        // Send a second interrupt naming the same slot right after the first one acts
        k = rd_interrupt ? next_interrupt(rd_base_position, ACTION_INTERRUPT) : -1;
        if (k >= 0) begin
          ac_done[k] = 1'b1;
          irq_pending = 1'b1;
          irq_action = k;
          irq_slot = rd_slot;
          irq_position = rd_base_position;
          irq_ready = now + ac_delay[k];
          flush_wait = 1'b1;
        end
        expect_request_cycle = now + 1;
        expect_request_address = rd_address;
        last_flush_cycle = now;
        filter_fill = 0;
        rd_state = 0;
      end else begin
        if (fetch_flush) begin
          fail("fetch_flush without a backend redirect two cycles before");
        end
        if (rd_state == 3 && now > rd_accept_cycle + 2) begin
          fail("no flush two cycles after a backend redirect");
        end
        if (dp_flush) begin
          // An override of the block whose lookup carried the tag
          n_flush++;
          n_override++;
          e = youngest_with_tag(int'(dp_flush_tag));
          if (e < 0) begin
            fail($sformatf("R5 dp_flush tag: override flush names tag %0d, which is no surviving lookup",
                           dp_flush_tag));
          end
          if (rq_cycle[ring(e)] != now - 4) begin
            fail($sformatf("R2 predictor timing: override of the block looked up in cycle %0d reaches dp_flush in cycle %0d, expected t+4",
                           rq_cycle[ring(e)], now));
          end
          rq_overridden[ring(e)] = 1'b1;
          if (rq_position[ring(e)] >= 0) begin
            tr_override[tslot(rq_position[ring(e)])]++;
          end
          squash_after(e + 1, now, 1'b0);
          next_slot = (rq_slot[ring(e)] + 1) % 64;
          n_tag_checks++;
          n_override_latency_checks++;
          expect_request_cycle = now + 1;
          expect_request_address = -1;
        end
      end

      // Check a fetched block
      if (fetch_accepted && !fetch_flush) begin
        n_fetch++;
        start = longint'(fetch_start_addr);
        next = longint'(fetch_next_addr);
        length = int'(fetch_length);
        exit_type = int'(fetch_exit_type);
        taken = fetch_taken;
        if (fetch_expect_index >= 0 && int'(fetch_ftq_index) != fetch_expect_index) begin
          fail($sformatf("fetch_ftq_index %0d, expected %0d", fetch_ftq_index, fetch_expect_index));
        end
        fetch_expect_index = (int'(fetch_ftq_index) + 1) % 64;
        if (fetch_expect_start >= 0 && start != fetch_expect_start) begin
          fail($sformatf("block after fetch_flush starts at %h, the redirect address is %h", start << 1,
                         fetch_expect_start << 1));
        end
        if (fetch_expect_start < 0 && fetch_chain_valid && start != fetch_previous_next) begin
          fail($sformatf("fetched block starts at %h, the previous block's next address is %h", start << 1,
                         fetch_previous_next << 1));
        end
        fetch_expect_start = -1;
        fetch_chain_valid = 1'b1;
        fetch_previous_next = next;
        if (int'(start & 31) + length > 31) begin
          fail($sformatf("block at %h with length %0d crosses its 64-byte line", start << 1, length + 1));
        end
        if (exit_type > 5) begin
          fail($sformatf("fetch_exit_type %0d is reserved", exit_type));
        end
        if (exit_type == EXIT_FALL && taken) begin
          fail("a fall-through block is marked taken");
        end
        if (exit_type >= 2 && !taken) begin
          fail($sformatf("an exit of type %0d is marked not taken", exit_type));
        end
        if (!taken && next != ((start + length + 1) & MASK47)) begin
          fail($sformatf("not-taken block at %h: next %h is not the fall-through address", start << 1, next << 1));
        end
        if ((next >> 11) != (start >> 11) && !fetch_page_cross) begin
          fail($sformatf("fetch_page_cross is 0 for block %h whose next address %h is on another page",
                         start << 1, next << 1));
        end
        if (start == last_fetch_start) begin
          n_same_start++;
        end else begin
          n_same_start = 0;
        end
        last_fetch_start = start;

        // Match the block to its lookup
        e = entry_of_slot(int'(fetch_ftq_index));
        if (e < 0) begin
          fail($sformatf("fetched slot %0d has no surviving lookup", fetch_ftq_index));
        end
        if (rq_address[ring(e)] != start) begin
          fail($sformatf("fetched slot %0d starts at %h, its lookup was for %h", fetch_ftq_index, start << 1,
                         rq_address[ring(e)] << 1));
        end

        // Check a way hint from the FTB against the hints committed for blocks of its set and start tag
        if (fetch_way_hint != 2'd0
            && !(hints_committed.exists(ftb_key(start)) && hints_committed[ftb_key(start)][fetch_way_hint])) begin
          fail($sformatf("fetched block %h has way hint %0d, which no commit of a block with its FTB set and start tag carried",
                         start << 1, fetch_way_hint));
        end

        // Count blocks whose lookup a forced write displaced, which shows as way hint 0
        if (wb_watch && fetch_way_hint == 2'd0) begin
          n_zero_hints++;
          last_zero_hint_cycle = now;
          if (wb_first_delay < 0 && hint_commit_cycle >= 0 && rq_cycle[ring(e)] > hint_commit_cycle) begin
            wb_first_delay = rq_cycle[ring(e)] - hint_commit_cycle;
          end
        end

        // Resolve the block against the true path
        if (!flush_wait && case_active) begin
          position = true_position;
          truth_extend(position + 1);
          t = tslot(position);
          if (start != tr_start[t]) begin
            fail($sformatf("fetched block %h is off the true path, which continues at %h (position %0d)",
                           start << 1, tr_start[t] << 1, position));
          end
          mismatch = length != tr_length[t] || next != tr_next[t];
          if (exit_type != tr_exit[t]
              && (exit_type == EXIT_CALL || exit_type == EXIT_RETURN || tr_exit[t] == EXIT_CALL
                  || tr_exit[t] == EXIT_RETURN)) begin
            mismatch = 1'b1;
          end
          slot = int'(fetch_ftq_index);
          slot_position[slot] = position;
          slot_resolved[slot] = 1'b1;
          slot_resolved_cycle[slot] = now;
          last_fetched_slot = slot;
          true_position = position + 1;
          n_positions++;
          for (int i = 0; i < check_count; i++) begin
            if (!ck_done[i] && ck_position[i] == position) begin
              ck_done[i] = 1'b1;
              block_check(i, start, length, exit_type, taken, next, fetch_page_cross, int'(fetch_way_hint),
                          rq_overridden[ring(e)], mismatch);
            end
          end
          window_step(position, rq_cycle[ring(e)], mismatch);
          if (mismatch) begin
            if (rd_state != 0) begin
              fail("a second redirect while one is outstanding");
            end
            delay = random_traffic ? rng_below(knob_redirect_delay + 1) : knob_redirect_delay;
            decide_redirect(slot, position, now + 1 + delay);
          end

          // Leave the blocks after an interrupted one unresolved: the interrupt discards them
          if (interrupt_action(position) >= 0) begin
            flush_wait = 1'b1;
          end
        end
      end

      // Check a prefetch request, noting when its line entered the output register
      if (l2_valid && !l2_holding) begin
        l2_present_cycle = now;
        l2_present_flush = last_flush_cycle;
      end
      l2_holding = l2_valid && !l2_accepted;
      if (l2_accepted || (l2_valid && expect_no_l2)) begin
        if (expect_no_l2) begin
          fail($sformatf("l2_valid with line %h while prefetch is disabled", longint'(l2_line_addr) << 6));
        end
        n_l2++;
        last_l2_line = longint'(l2_line_addr);
        if (first_l2_line < 0) begin
          first_l2_line = longint'(l2_line_addr);
        end
        run = 0;
        for (int i = 0; i < RECENT_LINES && i < recent_fill; i++) begin
          if (recent_lines[i] == longint'(l2_line_addr)) begin
            run = 1;
          end
        end
        if (run == 0) begin
          fail($sformatf("prefetch of line %h, which no recent lookup touched", longint'(l2_line_addr) << 6));
        end

        // A line loaded well after a redirect flush must belong to a block looked up since then
        if (l2_present_cycle >= last_flush_cycle + 3 && l2_present_cycle < last_flush_cycle + 100) begin
          run = 0;
          for (int i = 0; i < RECENT_LINES && i < recent_fill; i++) begin
            if (recent_lines[i] == longint'(l2_line_addr) && recent_cycles[i] > last_flush_cycle
                && recent_cycles[i] <= l2_present_cycle - 3) begin
              run = 1;
            end
          end
          if (run == 0) begin
            fail($sformatf("prefetch of line %h loaded %0d cycles after the redirect flush, but no block looked up since the flush was in the queue with that line (a discarded slot)",
                           longint'(l2_line_addr) << 6, l2_present_cycle - last_flush_cycle));
          end
        end
        if (filter_enabled && l2_present_flush == last_flush_cycle
            && !(l2_present_cycle >= last_flush_cycle && l2_present_cycle <= last_flush_cycle + 2)) begin
          for (int i = 0; i < filter_fill && i < 8; i++) begin
            if (filter_lines[i] == longint'(l2_line_addr)) begin
              fail($sformatf("line %h sent to L2 again while it is among the last 8 lines sent (sent in cycle %0d, last flush in cycle %0d)",
                             longint'(l2_line_addr) << 6, filter_cycles[i], last_flush_cycle));
            end
          end
          filter_lines[filter_fill % 8] = longint'(l2_line_addr);
          filter_cycles[filter_fill % 8] = now;
          filter_fill++;
        end
      end

      // Drive the predictor response of the next cycle
      when = int'((now + 1) % 8);
      dp_rsp_valid <= sc_valid[when];
      dp_rsp_tag <= sc_tag[when][5:0];
      dp_rsp_taken <= sc_taken[when];
      sc_valid[when] = 1'b0;
      sc_planned[when] = 1'b0;

      // Send the entry redirect after a reset
      if (case_active && !hold_entry && entry_needed && rd_state == 0
          && (!entry_after_sweep || sweep_ready_cycle >= 0)) begin
        rd_state = 1;
        rd_slot = 63;
        rd_named = 63;
        rd_address = case_entry;
        rd_kind = case_entry_kind;
        rd_length = case_entry_length;
        rd_release = now + 1;
        if (case_entry_kind != 0) begin
          $display("  C7 first redirect after reset: names slot 63 with kind %0d and length %0d, which must move no stack entry",
                   case_entry_kind, case_entry_length);
        end
        rd_base_position = -1;
        entry_needed = 1'b0;
      end

      // Re-steer at a random resolved slot
      if (random_traffic && case_active && !hold_traffic && rd_state == 0 && !flush_wait && !cm_driving
          && rng_below(1000) < knob_resteer) begin
        if (any_commit && rng_below(100) < knob_last_committed) begin
          slot = (commit_head + 63) % 64;
          if (slot_position[slot] >= 0) begin
            decide_redirect(slot, slot_position[slot], now + 1);
          end
        end else if (last_fetched_slot >= 0 && slot_resolved[last_fetched_slot]) begin
          decide_redirect(last_fetched_slot, slot_position[last_fetched_slot], now + 1);
        end
      end

      // Re-steer once at the last fetched slot when the sequencer asks
      if (force_resteer && case_active && !hold_traffic && rd_state == 0 && !flush_wait && !cm_driving
          && last_fetched_slot >= 0 && slot_resolved[last_fetched_slot]) begin
        force_resteer = 1'b0;
        $display("  PREFETCH: redirect naming slot %0d, which empties the filter", last_fetched_slot);
        decide_redirect(last_fetched_slot, slot_position[last_fetched_slot], now + 1);
      end

      // Send an interrupt once its block is the last committed one and no redirect is outstanding
      if (irq_pending && rd_state == 0 && now >= irq_ready) begin
        irq_pending = 1'b0;
        if ((commit_head + 63) % 64 != irq_slot) begin
          fail($sformatf("E1: slot %0d is no longer the last committed slot when its interrupt is due", irq_slot));
        end
        decide_interrupt(irq_action, irq_slot, irq_slot, irq_position, now + 1);
        $display("  E1 redirect naming the last committed slot: slot %0d (position %0d), kind %0d, to %h, %0d cycles after its commit",
                 irq_slot, irq_position, rd_kind, rd_address << 1, now + 1 - (irq_ready - ac_delay[irq_action]));
      end

      // Drive a redirect that is due
      if (rd_state == 1 && now + 1 >= rd_release) begin
        rd_state = 2;
        be_redirect_valid <= 1'b1;
        be_redirect_ftq_index <= rd_named[5:0];
        be_redirect_addr <= rd_address[46:0];
        be_redirect_kind <= rd_kind[2:0];
        be_redirect_length <= rd_length[3:0];
      end

      // Choose the next commit
      drive_commit = 1'b0;
      // Commit nothing younger than a redirect's slot, nor that slot before its redirect is taken
      // A commit that an interrupt joins in its own cycle also waits until no redirect is outstanding.
      if (!cm_driving && case_active && !hold_traffic && !irq_pending && slot_resolved[commit_head]
          && !(rd_state != 0 && next_interrupt(slot_position[commit_head], ACTION_INTERRUPT_SAME_CYCLE) >= 0)
          && !(stop_at_commits && n_case_commits >= case_commits)
          && !(rd_state != 0 && slot_distance(commit_head, rd_slot) == 63)
          && !((rd_state == 1 || rd_state == 2) && rd_slot == commit_head)) begin
        run = 0;
        for (int s = 0; s < 64; s++) begin
          if (!slot_resolved[(commit_head + s) % 64]) begin
            break;
          end
          run++;
        end
        if (run >= case_batch || cm_burst || now - slot_resolved_cycle[commit_head] >= 12) begin
          drive_commit = random_traffic ? chance(knob_commit) : 1'b1;
          cm_burst = 1'b1;
        end
      end else if (!cm_driving && !slot_resolved[commit_head]) begin
        cm_burst = 1'b0;
      end
      if (drive_commit) begin
        position = slot_position[commit_head];
        t = tslot(position);
        cm_bogus = 1'b0;
        for (int i = 0; i < action_count; i++) begin
          if (!ac_done[i] && ac_position[i] == position && ac_code[i] == ACTION_BAD_INDEX) begin
            ac_done[i] = 1'b1;
            cm_bogus = 1'b1;
          end
          if (!ac_done[i] && ac_position[i] == position && rd_state == 0
              && (ac_code[i] == ACTION_SAME_CYCLE || ac_code[i] == ACTION_LAST_SAME_CYCLE)) begin
            ac_done[i] = 1'b1;

            // Name the committed slot itself, or the last committed slot, which the commit then replaces
            decide_redirect(commit_head, position, now + 1);
            if (ac_code[i] == ACTION_LAST_SAME_CYCLE) begin
              rd_named = (commit_head + 63) % 64;
            end
            $display("  %s: commit of slot %0d and a redirect naming slot %0d offered in one cycle (kind %0d), to act on slot %0d",
                     pair_label(), commit_head, rd_named, rd_kind, rd_slot);
            rd_state = 2;
            pair_check = 1'b1;
            be_redirect_valid <= 1'b1;
            be_redirect_ftq_index <= rd_named[5:0];
            be_redirect_addr <= rd_address[46:0];
            be_redirect_kind <= rd_kind[2:0];
            be_redirect_length <= rd_length[3:0];
          end
          if (!ac_done[i] && ac_position[i] == position && rd_state == 0 && ac_code[i] == ACTION_INTERRUPT_SAME_CYCLE) begin
            ac_done[i] = 1'b1;

            // Name the last committed slot in the cycle of the commit, so that it acts on the committed slot
            decide_interrupt(i, commit_head, (commit_head + 63) % 64, position, now + 1);
            $display("  E1 redirect naming the last committed slot: commit of slot %0d and a redirect naming slot %0d offered in one cycle (kind %0d, to %h), to act on slot %0d",
                     commit_head, rd_named, rd_kind, rd_address << 1, rd_slot);
            rd_state = 2;
            pair_check = 1'b1;
            be_redirect_valid <= 1'b1;
            be_redirect_ftq_index <= rd_named[5:0];
            be_redirect_addr <= rd_address[46:0];
            be_redirect_kind <= rd_kind[2:0];
            be_redirect_length <= rd_length[3:0];
          end
        end
        cm_driving = 1'b1;
        be_commit_valid <= 1'b1;
        be_commit_ftq_index <= cm_bogus ? 6'((commit_head + 3) % 64) : 6'(commit_head);
        be_commit_exit_type <= 3'(exit_code(tr_exit[t]));
        be_commit_taken <= tr_taken[t];
        be_commit_length <= tr_length[t][3:0];
        be_commit_target <= tr_target[t][46:0];
        // Change the way hint of planned commits, so that each writes the FTB
        hint_xor = hint_plan.size() != 0 ? hint_plan.pop_front() : 0;
        be_commit_way_hint <= ((tr_exit[t] == EXIT_FALL) ? 2'd0 : 2'(way_of(tr_target[t]))) ^ 2'(hint_xor);
        if (hint_xor != 0 && hint_commit_cycle < 0 && !hint_commit_pending) begin
          $display("  WB write buffer: commit of slot %0d carries way hint %0d, which the FTB does not hold",
                   commit_head, ((tr_exit[t] == EXIT_FALL) ? 0 : way_of(tr_target[t])) ^ hint_xor);
          hint_commit_pending = 1'b1;
        end
      end else if (!cm_driving) begin
        be_commit_valid <= 1'b0;
      end

      // Drive fetch and L2 backpressure
      next_fetch_ready = random_traffic ? chance(knob_fetch_ready) : 1'b1;
      next_l2_ready = random_traffic ? chance(knob_l2_ready) : 1'b1;
      if (hold_traffic) begin
        next_fetch_ready = 1'b0;
        next_l2_ready = 1'b0;
      end
      if (fetch_stall) begin
        next_fetch_ready = 1'b0;
      end
      fetch_ready <= next_fetch_ready;
      l2_ready <= next_l2_ready;

      // Fail a hung run
      if (!case_active || hold_traffic || hold_entry || entry_needed || commit_accepted || fetch_stall) begin
        watchdog_base = now;
      end
      if (now - watchdog_base > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no commit for %0d cycles in case %s", WATCHDOG_CYCLES, case_name));
      end
      if (now > RUN_LIMIT_CYCLES) begin
        fail($sformatf("watchdog: run exceeds %0d cycles", RUN_LIMIT_CYCLES));
      end
      cyc <= cyc + 1;
    end
  end

  // ------------------------------------------------------------------ APB master and pclk-domain checks

  int apb_edges_since_rise = 100;
  bit apb_pin_previous = 1'b0;

  // Check that apb_pready stays low through the APB reset and its synchronizer
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges_since_rise = 0;
    end else if (!apb_pin_previous || apb_edges_since_rise < 100) begin
      apb_edges_since_rise++;
    end
    apb_pin_previous = presetn;
    if ((!presetn || apb_edges_since_rise <= 2) && apb_pready !== 1'b0) begin
      fail($sformatf("R9 no handshake in reset: apb_pready is high %0d pclk cycles after presetn rose",
                     apb_edges_since_rise));
    end
  end

  realtime apb_start_time;
  realtime apb_end_time;

  // Run one APB access; completed is 0 when an APB reset cut it short
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_start_time = $realtime;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    completed = 1'b0;
    rdata = 32'h0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is unknown in an access to %h", address));
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("APB access to %h hung for 300 pclk cycles", address));
      end
    end
    apb_end_time = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    if (completed && (^rdata === 1'bx || error === 1'bx)) begin
      fail($sformatf("APB access to %h returns unknown data or pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit completed;
    apb_access(1'b0, address, 32'h0, value, error, completed);
    if (!completed) begin
      fail($sformatf("APB read of %h did not complete", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] ignored;
    bit completed;
    apb_access(1'b1, address, value, ignored, error, completed);
    if (!completed) begin
      fail($sformatf("APB write of %h did not complete", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error || value !== expected) begin
      fail($sformatf("%s: register %h reads %h (pslverr %0d), expected %h", what, address, value, error, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit expected_error,
                              input string what);
    bit error;
    apb_write(address, value, error);
    if (error != expected_error) begin
      fail($sformatf("%s: write of %h to register %h gives pslverr %0d, expected %0d", what, value, address, error,
                     expected_error));
    end
  endtask

  // ------------------------------------------------------------------ accesses near a core reset

  // Outcome that Accesses near a reset allows for an access that a fall of rst_core_n meets
  localparam int END_NORMAL = 0;
  localparam int END_EITHER = 1;
  localparam int END_ERROR = 2;
  localparam int NORMAL_WAITS = 5;

  // Number a pclk edge as Fk after a fall of rst_core_n, or 0 when it is not after the fall
  function automatic int edge_after_fall(input realtime fall, input realtime edge_time);
    longint distance_ps;
    distance_ps = longint'((edge_time - fall) * 1000.0);
    if (distance_ps <= 0) begin
      return 0;
    end
    return int'((distance_ps - 1) / longint'(PCLK_NS * 1000.0)) + 1;
  endfunction

  // Pick the outcome from the edge Fk at which apb_pready would rise for a normal end
  // An edge at or before the fall counts as 0: apb_pready has already risen, so the access ends normally.
  function automatic int reset_outcome(input realtime fall, input realtime pready_time);
    int pready_edge;
    pready_edge = edge_after_fall(fall, pready_time);
    if (pready_edge <= 2) begin
      return END_NORMAL;
    end
    return pready_edge == 3 ? END_EITHER : END_ERROR;
  endfunction

  // Check the last access against the outcome that a fall of rst_core_n allows, and return that outcome
  task automatic check_reset_end(input string what, input realtime fall, input bit write, input bit error,
                                 input logic [31:0] value, input logic [31:0] old_value, output int allowed);
    realtime pready_time;
    int pready_edge;
    int begin_edge;
    int end_edge;
    int last_edge;
    pready_time = apb_start_time + real'(NORMAL_WAITS + 1) * PCLK_NS;
    allowed = reset_outcome(fall, pready_time);
    pready_edge = edge_after_fall(fall, pready_time);
    begin_edge = edge_after_fall(fall, apb_start_time + PCLK_NS);
    end_edge = edge_after_fall(fall, apb_end_time);

    // An access phase that begins at F3 or later is refused after one wait state
    last_edge = begin_edge < 3 ? 5 : begin_edge + 2;
    $display("  %s: fall %0.3f ns after the setup edge, normal apb_pready at F%0d; pslverr %0d, prdata %h, ended at F%0d",
             what, fall - apb_start_time, pready_edge, error, value, end_edge);
    if (error) begin
      if (allowed == END_NORMAL) begin
        fail($sformatf("%s: pslverr, but apb_pready would rise at F%0d, so the access must end normally", what,
                       pready_edge));
      end
      if (!write && value !== 32'h0) begin
        fail($sformatf("%s: the read ended with pslverr and prdata %h, expected 0", what, value));
      end
      if (end_edge > last_edge) begin
        fail($sformatf("%s: the access ended with pslverr at F%0d, expected by F%0d", what, end_edge, last_edge));
      end
    end else begin
      if (allowed == END_ERROR) begin
        fail($sformatf("%s: no pslverr, but apb_pready would rise at F%0d, after F3", what, pready_edge));
      end
      if (!write && value !== old_value) begin
        fail($sformatf("%s: the read ended without pslverr and prdata %h, expected the value from before the reset, %h",
                       what, value, old_value));
      end
      if (longint'((apb_end_time - pready_time - PCLK_NS) * 1000.0) != 0) begin
        fail($sformatf("%s: the access ended normally %0.3f ns after its setup edge, expected %0.3f ns", what,
                       apb_end_time - apb_start_time, pready_time + PCLK_NS - apb_start_time));
      end
    end
  endtask

  // ------------------------------------------------------------------ sequencer helpers

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait until the APB side has seen the core leave reset
  task automatic apb_settle();
    repeat (8) @(posedge pclk);
  endtask

  // Hold the core in reset for some cycles, loading a case meanwhile
  task automatic core_reset(input int cycles, input string next_case);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    if (next_case != "") begin
      case_active = 1'b0;
      load_case(next_case);
    end
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    if (next_case != "") begin
      case_active = 1'b1;
    end

    apb_settle();
  endtask

  // Wait for the case to reach its commit count
  task automatic run_case();
    longint start_cycle;
    start_cycle = cyc;
    while (n_case_commits < case_commits) begin
      @(negedge clk_core);
    end
    $display("case %s: %0d commits in %0d cycles, %0d redirects, %0d overrides", case_name, n_case_commits,
             cyc - start_cycle, n_redirect, n_override);
  endtask

  // Fail a case whose expectations were never reached
  task automatic close_case();
    for (int i = 0; i < check_count; i++) begin
      if (!ck_done[i]) begin
        fail($sformatf("%s, case %s: block check at position %0d never reached", check_name(ck_id[i]), case_name,
                       ck_position[i]));
      end
    end
    for (int i = 0; i < window_count; i++) begin
      if (!wn_done[i]) begin
        fail($sformatf("%s, case %s: window %0d to %0d never closed", check_name(wn_id[i]), case_name, wn_first[i],
                       wn_last[i]));
      end
    end
    for (int i = 0; i < action_count; i++) begin
      if (!ac_done[i]) begin
        fail($sformatf("case %s: action at position %0d never taken", case_name, ac_position[i]));
      end
    end
    if (irq_pending) begin
      fail($sformatf("case %s: the interrupt after position %0d was never sent", case_name, irq_position));
    end
  endtask

  // Stop the traffic so that every counter holds still
  task automatic quiesce();
    hold_traffic = 1'b1;
    while (cm_driving || rd_state != 0) begin
      @(negedge clk_core);
    end
    core_cycles(200);
  endtask

  task automatic resume();
    hold_traffic = 1'b0;
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] raw;
    bit error;
    apb_read(address, raw, error);
    if (error) begin
      fail($sformatf("counter %h answers pslverr", address));
    end
    value = longint'(raw);
  endtask

  // Compare every counter with the bench's own counts while the traffic stands still
  task automatic check_counters(input string what);
    longint lookup;
    longint micro_hit;
    longint ftb_hit;
    longint override_count;
    longint redirect_count;
    longint enqueue;
    longint fetch_count;
    longint prefetch;
    longint line_count;
    longint commit_count;
    longint ftb_write;
    longint forced;
    longint micro_alloc;
    longint again;
    longint enqueue_low;
    longint enqueue_high;
    read_counter(CNT_LOOKUP, lookup);
    read_counter(CNT_MICRO_HIT, micro_hit);
    read_counter(CNT_FTB_HIT, ftb_hit);
    read_counter(CNT_OVERRIDE, override_count);
    read_counter(CNT_REDIRECT, redirect_count);
    read_counter(CNT_ENQUEUE, enqueue);
    read_counter(CNT_FETCH, fetch_count);
    read_counter(CNT_PREFETCH, prefetch);
    read_counter(CNT_L2_LINE, line_count);
    read_counter(CNT_COMMIT, commit_count);
    read_counter(CNT_FTB_WRITE, ftb_write);
    read_counter(CNT_WB_FORCED, forced);
    read_counter(CNT_MICRO_ALLOC, micro_alloc);
    read_counter(CNT_LOOKUP, again);
    enqueue_low = n_committed_requests + req_count + n_enqueue_low;
    enqueue_high = n_committed_requests + req_count + n_enqueue_high;
    $display("  counters (%s): lookup %0d micro_hit %0d ftb_hit %0d override %0d redirect %0d enqueue %0d fetch %0d prefetch %0d l2_line %0d commit %0d ftb_write %0d wb_forced %0d micro_alloc %0d",
             what, lookup, micro_hit, ftb_hit, override_count, redirect_count, enqueue, fetch_count, prefetch,
             line_count, commit_count, ftb_write, forced, micro_alloc);
    if (again != lookup) begin
      fail($sformatf("%s: CNT_LOOKUP moves while the traffic is held (%0d then %0d)", what, lookup, again));
    end
    if (lookup != n_lookup || fetch_count != n_fetch || commit_count != n_commit || redirect_count != n_redirect
        || line_count != n_l2) begin
      fail($sformatf("%s: counters lookup %0d fetch %0d commit %0d redirect %0d l2_line %0d; the bench saw %0d %0d %0d %0d %0d",
                     what, lookup, fetch_count, commit_count, redirect_count, line_count, n_lookup, n_fetch, n_commit,
                     n_redirect, n_l2));
    end
    if (override_count < n_override || override_count > n_override + n_redirect) begin
      fail($sformatf("%s: CNT_OVERRIDE %0d, the bench saw %0d override flushes and %0d redirects", what,
                     override_count, n_override, n_redirect));
    end
    if (enqueue < enqueue_low || enqueue > enqueue_high) begin
      fail($sformatf("%s: CNT_ENQUEUE %0d outside %0d to %0d", what, enqueue, enqueue_low, enqueue_high));
    end
    if (prefetch > enqueue || prefetch < line_count) begin
      fail($sformatf("%s: CNT_PREFETCH %0d against enqueue %0d and l2_line %0d", what, prefetch, enqueue,
                     line_count));
    end
    // Each L0 hit goes on to a lookup unless a flush removes it from L0
    if (micro_hit > lookup + override_count + redirect_count || ftb_hit > lookup || ftb_write > commit_count
        || forced > ftb_write
        || micro_alloc > lookup + commit_count) begin
      fail($sformatf("%s: counters out of range: micro_hit %0d against lookup %0d plus %0d flushes, ftb_hit %0d, ftb_write %0d against %0d commits, wb_forced %0d, micro_alloc %0d",
                     what, micro_hit, lookup, override_count + redirect_count, ftb_hit, ftb_write, commit_count, forced,
                     micro_alloc));
    end
  endtask

  // ------------------------------------------------------------------ tests

  task automatic power_on();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    core_cycles(4);
    rst_core_n = 1'b1;
    core_cycles(3);
  endtask

  // Compare the update counters with the case's expectation after exactly its commits
  task automatic check_case_counts();
    longint ftb_write;
    longint micro_alloc;
    longint forced;
    longint commits;
    longint ftb_hit;
    longint override_count;
    string what;
    quiesce();
    what = $sformatf("%s, case %s", check_name(counts_id), case_name);
    read_counter(CNT_FTB_WRITE, ftb_write);
    read_counter(CNT_MICRO_ALLOC, micro_alloc);
    read_counter(CNT_WB_FORCED, forced);
    read_counter(CNT_COMMIT, commits);
    read_counter(CNT_FTB_HIT, ftb_hit);
    $display("  %s: after %0d commits CNT_FTB_WRITE %0d, CNT_MICRO_ALLOC %0d, CNT_WB_FORCED %0d; the model expects %0d, %s, %0d",
             what, commits, ftb_write, micro_alloc, forced, counts_ftb_write,
             counts_micro_fixed ? $sformatf("%0d", counts_micro_alloc) : "a count that the specification leaves open",
             counts_forced);
    if (commits != case_commits) begin
      fail($sformatf("%s: CNT_COMMIT %0d, the bench made exactly %0d commits", what, commits, case_commits));
    end
    if (ftb_write != counts_ftb_write || (counts_micro_fixed && micro_alloc != counts_micro_alloc)
        || forced != counts_forced) begin
      fail($sformatf("%s: CNT_FTB_WRITE %0d, CNT_MICRO_ALLOC %0d, CNT_WB_FORCED %0d; expected %0d, %0d, %0d",
                     what, ftb_write, micro_alloc, forced, counts_ftb_write, counts_micro_alloc, counts_forced));
    end

    // Check that CNT_OVERRIDE counts exactly the overrides that acted, none dropped for a redirect
    if (counts_exact_overrides) begin
      read_counter(CNT_OVERRIDE, override_count);
      $display("  %s: CNT_OVERRIDE %0d, the bench saw %0d override flushes and %0d redirects", what, override_count,
               n_override, n_redirect);
      if (override_count != n_override) begin
        fail($sformatf("%s: CNT_OVERRIDE %0d, the bench saw %0d override flushes (overrides that acted)", what,
                       override_count, n_override));
      end
    end

    // Check FTB hits where every lookup of a committed block must hit and no other can
    if (case_name == "counts_cold") begin
      $display("  %s: CNT_FTB_HIT %0d; %0d lookups came more than %0d cycles after their block's first commit, %0d sooner",
               what, ftb_hit, n_expected_ftb_hits, WRITE_LANDED_CYCLES, n_ambiguous_lookups);
      if (n_ambiguous_lookups != 0) begin
        fail($sformatf("%s: %0d lookups came within %0d cycles of their block's first commit, so the hit count is not fixed",
                       what, n_ambiguous_lookups, WRITE_LANDED_CYCLES));
      end
      if (ftb_hit != n_expected_ftb_hits) begin
        fail($sformatf("%s: CNT_FTB_HIT %0d, expected %0d (every lookup of a learned block, no other)", what, ftb_hit,
                       n_expected_ftb_hits));
      end
    end
    resume();
  endtask

  // Run a list of directed cases with a core reset between them
  task automatic run_directed(input string names[]);
    entry_after_sweep = 1'b1;
    stop_at_commits = 1'b1;
    foreach (names[i]) begin
      core_reset(6, names[i]);
      run_case();
      if (counts_expected) begin
        check_case_counts();
      end
      close_case();
    end
    stop_at_commits = 1'b0;
  endtask

  // Measure one workload window of exactly 909 pclk cycles, which is 10,000 cycles of 0.909 ns
  task automatic workload_window(input string phase, output longint enqueue_rate, output longint fetch_rate,
                                 output longint prefetch_rate, output realtime start_time, output realtime end_time);
    longint start_cycle;
    longint prefetch0;
    longint enqueue0;
    longint prefetch1;
    longint enqueue1;
    longint fetch0;
    longint lookup0;
    longint flush0;
    longint redirect0;
    longint commit0;
    longint window_cycles;
    longint fetches;
    longint lookups;
    longint commits;
    longint writes0;
    longint writes1;
    longint forced0;
    longint forced1;
    @(posedge pclk);
    start_cycle = cyc;
    start_time = $realtime;
    fetch0 = n_fetch;
    lookup0 = n_lookup;
    flush0 = n_flush;
    redirect0 = n_redirect;
    commit0 = n_commit;
    read_counter(CNT_PREFETCH, prefetch0);
    read_counter(CNT_ENQUEUE, enqueue0);
    read_counter(CNT_FTB_WRITE, writes0);
    read_counter(CNT_WB_FORCED, forced0);
    #(start_time + 9089.0 - $realtime);
    @(posedge pclk);
    window_cycles = cyc - start_cycle;
    end_time = $realtime;
    fetches = n_fetch - fetch0;
    lookups = n_lookup - lookup0;
    commits = n_commit - commit0;
    $display("workload %s: window of %0d cycles from %0t to %0t: %0d lookups, %0d fetches, %0d commits, %0d flushes",
             phase, window_cycles, start_time, end_time, lookups, fetches, commits, n_flush - flush0);
    if (n_flush != flush0 || n_redirect != redirect0) begin
      fail($sformatf("workload %s: %0d flushes and %0d redirects in the window", phase, n_flush - flush0,
                     n_redirect - redirect0));
    end
    read_counter(CNT_PREFETCH, prefetch1);
    read_counter(CNT_ENQUEUE, enqueue1);
    read_counter(CNT_FTB_WRITE, writes1);
    read_counter(CNT_WB_FORCED, forced1);
    enqueue_rate = ((enqueue1 - enqueue0) * 1000 + window_cycles / 2) / window_cycles;
    fetch_rate = (fetches * 1000 + window_cycles / 2) / window_cycles;
    prefetch_rate = ((prefetch1 - prefetch0) * 1000 + window_cycles / 2) / window_cycles;
    $display("workload %s: enqueue %0d, fetch %0d, prefetch %0d per 1,000 cycles (%0d, %0d, %0d in %0d cycles)",
             phase, enqueue_rate, fetch_rate, prefetch_rate, enqueue1 - enqueue0, fetches, prefetch1 - prefetch0,
             window_cycles);
    if (enqueue_rate != 1000 || fetch_rate != 1000 || prefetch_rate != 1000 || commits != window_cycles
        || lookups != window_cycles) begin
      fail($sformatf("workload %s: enqueue %0d, fetch %0d, prefetch %0d per 1,000 cycles, %0d lookups and %0d commits in %0d cycles; each must be one per cycle",
                     phase, enqueue_rate, fetch_rate, prefetch_rate, lookups, commits, window_cycles));
    end

    // Check R1: a steady loop rewrites nothing, so no write waits for or displaces a lookup
    $display("  R1 single-block loop: %0d FTB writes, %0d of them forced, during the %s window", writes1 - writes0,
             forced1 - forced0, phase);
    if (writes1 != writes0 || forced1 != forced0) begin
      fail($sformatf("R1 single-block loop: %0d FTB writes (%0d forced) during the steady %s window, where no descriptor changes",
                     writes1 - writes0, forced1 - forced0, phase));
    end
  endtask

  task automatic test_workload();
    longint enqueue_a;
    longint fetch_a;
    longint prefetch_a;
    longint enqueue_b;
    longint fetch_b;
    longint prefetch_b;
    realtime start_a;
    realtime end_a;
    realtime start_b;
    realtime end_b;
    entry_after_sweep = 1'b1;
    core_reset(6, "workload");
    while (n_positions < 2400) begin
      core_cycles(1);
    end
    workload_window("loop", enqueue_a, fetch_a, prefetch_a, start_a, end_a);
    $display("workload: waiting for the single block looping on itself");
    while (n_same_start < 400) begin
      core_cycles(1);
    end
    workload_window("self-loop", enqueue_b, fetch_b, prefetch_b, start_b, end_b);
    close_case();
    $display("FIGURE enqueue_per_kcycle %0d", enqueue_a < enqueue_b ? enqueue_a : enqueue_b);
    $display("FIGURE fetch_per_kcycle %0d", fetch_a < fetch_b ? fetch_a : fetch_b);
    $display("FIGURE prefetch_per_kcycle %0d", prefetch_a < prefetch_b ? prefetch_a : prefetch_b);
    $display("FIGURE workload_start_ns %0d", longint'(start_a));
    $display("FIGURE workload_end_ns %0d", longint'(end_a));
    quiesce();
    check_counters("workload");
  endtask

  task automatic test_directed_a();
    string names[] = '{"c5_one_block_callee", "r3_call_push", "r4_far_call", "r6_two_pages", "c1_page_alias",
                       "c3_line_cut", "c4_far_indirect", "c8_far_move", "ras_overflow", "ras_underflow",
                       "c7_reset_call", "c7_reset_return", "c9_restore_top", "c10_alias_length", "ras_drift",
                       "c11_alias_call", "d2_restore_slots"};
    run_directed(names);
    quiesce();
    check_counters("directed");
  endtask

  task automatic test_directed_b();
    string names[] = '{"r16_alias_pair", "r17_miss_costs", "r2_predictor_timing", "c2_last_committed",
                       "c6_commit_redirect", "counts_cold", "sweep_rows", "sweep_rows", "micro_capacity",
                       "micro_fill_a", "micro_fill_b", "dup_self_loop", "r14_four_cold", "r14_four_ways",
                       "r14_same_set", "d2_recent_writes", "d2_micro_rewrites", "e1_first_call", "e1_first_early",
                       "e1_return_early", "e1_return_same_cycle", "e1_last_committed", "e2_jump_to_call",
                       "e2_call_to_jump", "e2_call_fall_through", "e2_return_indirect",
                       "e2_override_meets_redirect", "q1_jump_to_call", "q1_call_to_jump",
                       "q1_rewrite_meets_redirect"};
    run_directed(names);
    quiesce();
    check_counters("directed");
  endtask

  // Read every register and check the access rules while the core is idle
  task automatic register_map(input bit idle);
    logic [31:0] value;
    bit error;
    expect_read(REG_ID, ID_VALUE, "R7 reset of counters and registers: ID");
    expect_read(REG_CTRL, 32'h3, "R7 reset of counters and registers: CTRL");
    expect_read(REG_WB_TIMEOUT, 32'h8, "R7 reset of counters and registers: WB_TIMEOUT");
    expect_read(REG_PF_DISTANCE, 32'h30, "R7 reset of counters and registers: PF_DISTANCE");
    for (int a = 'h100; a <= 'h130; a += 4) begin
      if (idle) begin
        expect_read(12'(a), 32'h0, "R7 reset of counters and registers: counter");
      end
    end

    // Check the access rules
    expect_write(REG_ID, 32'h1234_5678, 1'b1, "write to read-only ID");
    expect_read(REG_ID, ID_VALUE, "ID after a refused write");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1, "write to read-only STATUS");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] hole;
      hole = i == 0 ? 12'h014 : i == 1 ? 12'h0FC : i == 2 ? 12'h134 : i == 3 ? 12'h200 : 12'hFFC;
      apb_read(hole, value, error);
      if (!error || value != 32'h0) begin
        fail($sformatf("unmapped address %h reads %h with pslverr %0d, expected 0 with pslverr", hole, value, error));
      end
      expect_write(hole, 32'hA5A5_A5A5, 1'b1, "write to an unmapped address");
    end
    expect_read(12'h003, ID_VALUE, "ID read with address bits [1:0] set");
    expect_write(REG_CTRL, 32'h1, 1'b0, "CTRL write");
    expect_read(REG_CTRL, 32'h1, "CTRL read back");
    expect_write(REG_CTRL, 32'h2, 1'b0, "CTRL write");
    expect_read(12'h005, 32'h2, "CTRL read back with address bit 0 set");
    expect_write(REG_CTRL, 32'h3, 1'b0, "CTRL write");
    expect_write(REG_WB_TIMEOUT, 32'hF, 1'b0, "WB_TIMEOUT write");
    expect_read(REG_WB_TIMEOUT, 32'hF, "WB_TIMEOUT read back");
    expect_write(REG_WB_TIMEOUT, 32'h8, 1'b0, "WB_TIMEOUT write");
    expect_write(REG_PF_DISTANCE, 32'h2A, 1'b0, "PF_DISTANCE write");
    expect_read(REG_PF_DISTANCE, 32'h2A, "PF_DISTANCE read back");
    expect_write(REG_PF_DISTANCE, 32'h30, 1'b0, "PF_DISTANCE write");
    if (idle) begin
      for (int a = 'h100; a <= 'h130; a += 4) begin
        expect_write(12'(a), 32'hC0DE_0000 + 32'(a), 1'b0, "counter write");
        expect_read(12'(a), 32'hC0DE_0000 + 32'(a), "counter read back");
        expect_write(12'(a), 32'h0, 1'b0, "counter write");
      end
    end
  endtask

  // Core reset a few cycles long that overlaps an APB write (R8)
  int write_allowed_seen [3] = '{0, 0, 0};
  int write_errors_seen [3] = '{0, 0, 0};

  task automatic overlap_write(input real delay_ns, input int length_cycles);
    logic [31:0] ignored;
    bit error;
    bit completed;
    realtime fall;
    realtime rise;
    logic [31:0] value;
    int allowed;
    fork
      begin
        apb_access(1'b1, REG_PF_DISTANCE, 32'h11, ignored, error, completed);
      end
      begin
        @(posedge apb_psel);
        #(delay_ns);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        fall = $realtime;
        repeat (length_cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
        rise = $realtime;
      end
    join
    $display("  R8 core reset during an APB write: reset from %0t to %0t, access from %0t to %0t, pslverr %0d",
             fall, rise, apb_start_time, apb_end_time, error);
    if (!completed) begin
      fail("R8 core reset during an APB write: the write did not complete");
    end
    check_reset_end("R8 core reset during an APB write", fall, 1'b1, error, 32'h0, 32'h0, allowed);
    write_allowed_seen[allowed]++;
    if (error) begin
      write_errors_seen[allowed]++;
    end

    // Either outcome leaves the reset value, because a write that ends normally took effect before the reset
    apb_settle();
    apb_read(REG_PF_DISTANCE, value, error);
    if (error || value != 32'h30) begin
      fail($sformatf("R8 core reset during an APB write: PF_DISTANCE reads %h (pslverr %0d) after the reset, expected the reset value 30",
                     value, error));
    end
    expect_read(REG_PF_DISTANCE, 32'h30, "R8 core reset during an APB write: the next access");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    bit error;
    bit completed;
    longint commits_before;
    longint commits_after;

    // Start idle and check every register's reset value (R7)
    hold_entry = 1'b1;
    core_reset(6, "reset_traffic");
    apb_read(REG_STATUS, value, error);
    if (error || value[0] !== 1'b0 || value[7:2] !== 6'd0) begin
      fail($sformatf("STATUS reads %h (pslverr %0d) during the sweep, expected SWEEP_DONE 0 and occupancy 0", value,
                     error));
    end
    register_map(n_lookup == 0);
    if (n_lookup != 0) begin
      $display("  note: the loop ran before the first redirect (%0d lookups)", n_lookup);
    end
    expect_read(REG_STATUS, 32'h1, "STATUS after the sweep");

    // Run traffic, then reset the core alone in mid-traffic with transfers offered (R9, R7)
    hold_entry = 1'b0;
    core_cycles(1500);
    expect_write(REG_CTRL, 32'h2, 1'b0, "CTRL write");
    expect_write(REG_WB_TIMEOUT, 32'h3, 1'b0, "WB_TIMEOUT write");
    expect_write(REG_PF_DISTANCE, 32'h10, 1'b0, "PF_DISTANCE write");
    core_cycles(300);
    $display("R9 no handshake in reset: core reset in mid-traffic with every input transfer offered");
    hold_entry = 1'b1;
    offer_in_reset = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(10);
    rst_core_n = 1'b1;
    offer_in_reset = 1'b0;
    apb_settle();
    $display("R7 reset of counters and registers: reading every register after the core reset");
    expect_read(REG_CTRL, 32'h3, "R7 reset of counters and registers: CTRL");
    expect_read(REG_WB_TIMEOUT, 32'h8, "R7 reset of counters and registers: WB_TIMEOUT");
    expect_read(REG_PF_DISTANCE, 32'h30, "R7 reset of counters and registers: PF_DISTANCE");
    for (int a = 'h100; a <= 'h130; a += 4) begin
      if (n_lookup == 0) begin
        expect_read(12'(a), 32'h0, "R7 reset of counters and registers: counter");
      end
    end

    // Reset again in mid-traffic with the entry redirect offered through it
    hold_entry = 1'b0;
    core_cycles(1200);
    $display("R9 no handshake in reset: redirect offered through a core reset, taken in the first cycle after it");
    entry_in_reset = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(8);
    rst_core_n = 1'b1;
    while (n_redirect == 0) begin
      core_cycles(1);
    end
    entry_in_reset = 1'b0;
    if (first_ready_cycle != rd_accept_cycle || rd_accept_cycle != pin_rise_cycle + READY_DELAY) begin
      fail($sformatf("E2 ready after reset: the redirect offered through the reset was taken %0d cycles after the core reset pin rose, expected %0d (first ready %0d cycles after)",
                     rd_accept_cycle - pin_rise_cycle, READY_DELAY, first_ready_cycle - pin_rise_cycle));
    end
    $display("  E2 ready after reset: the redirect offered through the reset was taken in the first cycle out of reset (%0d cycles after the pin rose)",
             rd_accept_cycle - pin_rise_cycle);

    // An APB access in the first pclk cycle after a core reset ends
    core_cycles(400);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(4);
    @(posedge pclk);
    #1.0;
    rst_core_n = 1'b1;
    apb_read(REG_ID, value, error);
    if (!error && value != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after a core reset gives %h without pslverr", value));
    end
    $display("  APB read in the first pclk cycle after the core reset: %s",
             error ? "pslverr (the core was still in reset as the access began)" : "answered");
    expect_read(REG_ID, ID_VALUE, "the second access after a core reset");

    // Short core resets overlapping APB writes (R8)
    core_cycles(600);
    overlap_write(0.5, 3);
    core_cycles(400);
    overlap_write(4.0, 3);
    core_cycles(400);
    overlap_write(9.0, 3);
    core_cycles(400);
    overlap_write(13.0, 4);
    core_cycles(400);
    overlap_write(25.0, 3);
    core_cycles(400);
    overlap_write(2.0, 30);
    core_cycles(800);

    // Sweep the reset's fall across the whole access in steps that walk through the clock phases
    for (int k = 0; k < 40; k++) begin
      overlap_write(0.3 + 1.7 * real'(k), 2 + k % 3);
      core_cycles(150);
    end
    $display("R8 core reset during an APB write: %0d falls; normal end required in %0d, order free in %0d (%0d ended with pslverr), pslverr required in %0d",
             write_allowed_seen.sum(), write_allowed_seen[END_NORMAL], write_allowed_seen[END_EITHER],
             write_errors_seen[END_EITHER], write_allowed_seen[END_ERROR]);

    // Reset the APB side alone in mid-traffic and during an access
    $display("APB reset alone in mid-traffic, during a read");
    expect_write(REG_PF_DISTANCE, 32'h22, 1'b0, "PF_DISTANCE write");
    read_counter(CNT_COMMIT, commits_before);
    fork
      begin
        apb_access(1'b0, CNT_FETCH, 32'h0, value, error, completed);
      end
      begin
        @(posedge apb_penable);
        #15.0;
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (completed) begin
      $display("  the read finished before the APB reset");
    end

    // An access in the first pclk cycle after the APB reset ends
    expect_read(REG_PF_DISTANCE, 32'h22, "PF_DISTANCE after an APB reset alone (first access after it)");
    read_counter(CNT_COMMIT, commits_after);
    if (commits_after <= commits_before) begin
      fail($sformatf("CNT_COMMIT %0d after an APB reset alone, %0d before: the core counters must keep counting",
                     commits_after, commits_before));
    end
    expect_write(REG_PF_DISTANCE, 32'h30, 1'b0, "PF_DISTANCE write");
    core_cycles(500);
    quiesce();
    check_counters("after the resets");
    resume();
    read_reset_sweep();
  endtask

  // Core reset that falls in each clk_core cycle of a read's handshake in turn (D1)
  task automatic read_reset_sweep();
    localparam logic [31:0] OLD_VALUE = 32'hFFFF_FFFF;
    localparam int STEPS = 99;
    logic [31:0] value;
    bit error;
    bit completed;
    realtime fall;
    realtime normal_span;
    int length;
    int allowed;
    int allowed_seen [3];
    int errors_seen [3];

    // Stop the loop, so that the counter read below holds its written value
    $display("D1 reset in each cycle of a read's handshake");
    hold_entry = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(4);
    rst_core_n = 1'b1;
    apb_settle();
    expect_write(CNT_WB_FORCED, OLD_VALUE, 1'b0, "D1: counter write");
    expect_read(CNT_WB_FORCED, OLD_VALUE, "D1: counter read without a reset");
    normal_span = apb_end_time - apb_start_time;
    if (normal_span != 70.0) begin
      fail($sformatf("D1: a read with no reset near took %0.3f ns from its setup edge, expected 5 wait states (70 ns)",
                     normal_span));
    end

    // Let the fall walk from the setup edge to one pclk cycle after the access ends
    allowed_seen = '{0, 0, 0};
    errors_seen = '{0, 0, 0};
    for (int step = 0; step < STEPS; step++) begin
      expect_write(CNT_WB_FORCED, OLD_VALUE, 1'b0, "D1: counter write");
      length = 2 + step % 3;
      fork
        apb_access(1'b0, CNT_WB_FORCED, 32'h0, value, error, completed);
        begin
          @(posedge apb_psel);
          repeat (step + 1) @(negedge clk_core);
          rst_core_n = 1'b0;
          fall = $realtime;
          repeat (length) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join

      // Pace the steps by half a pclk cycle, which sets the clock phases that the sweep covers
      @(negedge pclk);
      if (!completed) begin
        fail($sformatf("D1 step %0d: the read did not complete", step));
      end
      check_reset_end($sformatf("D1 step %0d, %0d cycles long", step, length), fall, 1'b0, error, value, OLD_VALUE,
                      allowed);
      allowed_seen[allowed]++;
      if (error) begin
        errors_seen[allowed]++;
      end
      apb_settle();
    end
    $display("D1 reset in each cycle of a read's handshake: %0d falls; normal end required in %0d, order free in %0d (%0d ended with pslverr), pslverr required in %0d",
             STEPS, allowed_seen[END_NORMAL], allowed_seen[END_EITHER], errors_seen[END_EITHER], allowed_seen[END_ERROR]);
  endtask

  // Configuration effects on the prefetch walker and a counter's wrap
  task automatic test_config();
    longint p0;
    longint p1;
    longint l0;
    longint l1;
    longint f0;
    longint fetches;
    longint value;
    bit error;
    core_reset(6, "reset_traffic");
    core_cycles(1500);

    // Turn the filter off and see every walked slot sent
    filter_enabled = 1'b0;
    expect_write(REG_CTRL, 32'h1, 1'b0, "CTRL write (filter off)");
    core_cycles(50);
    read_counter(CNT_PREFETCH, p0);
    read_counter(CNT_L2_LINE, l0);
    core_cycles(1000);
    read_counter(CNT_PREFETCH, p1);
    read_counter(CNT_L2_LINE, l1);
    $display("  filter off: %0d slots walked, %0d lines sent", p1 - p0, l1 - l0);
    if (p1 - p0 < 100 || (l1 - l0) + 8 < (p1 - p0)) begin
      fail($sformatf("with FILTER_EN 0 the walker took %0d slots and sent %0d lines; every slot must be sent",
                     p1 - p0, l1 - l0));
    end

    // Turn the walker off
    expect_write(REG_CTRL, 32'h2, 1'b0, "CTRL write (prefetch off)");
    core_cycles(30);
    expect_no_l2 = 1'b1;
    core_cycles(800);
    expect_no_l2 = 1'b0;
    $display("  prefetch off: no L2 request for 800 cycles");

    // Stop it through a zero distance
    expect_write(REG_CTRL, 32'h3, 1'b0, "CTRL write");
    expect_write(REG_PF_DISTANCE, 32'h0, 1'b0, "PF_DISTANCE write (zero)");
    core_cycles(30);
    expect_no_l2 = 1'b1;
    read_counter(CNT_PREFETCH, p0);
    core_cycles(600);
    read_counter(CNT_PREFETCH, p1);
    expect_no_l2 = 1'b0;
    if (p1 != p0) begin
      fail($sformatf("PF_DISTANCE 0 must stop the walker, CNT_PREFETCH moved from %0d to %0d", p0, p1));
    end
    $display("  zero distance: the walker stands still");

    // Limit the run-ahead while fetch stalls
    expect_write(REG_PF_DISTANCE, 32'h4, 1'b0, "PF_DISTANCE write (4)");
    core_cycles(50);
    fetch_stall = 1'b1;
    core_cycles(30);
    read_counter(CNT_PREFETCH, p0);
    core_cycles(300);
    read_counter(CNT_PREFETCH, p1);
    fetch_stall = 1'b0;
    $display("  distance 4 with fetch stalled: %0d slots walked", p1 - p0);
    if (p1 - p0 > 4) begin
      fail($sformatf("PF_DISTANCE 4: the walker took %0d slots while fetch stood still", p1 - p0));
    end
    expect_write(REG_PF_DISTANCE, 32'h30, 1'b0, "PF_DISTANCE write");
    core_cycles(100);

    // Let a counter wrap
    quiesce();
    expect_write(CNT_FETCH, 32'hFFFF_FFF0, 1'b0, "CNT_FETCH write");
    f0 = n_fetch;
    resume();
    core_cycles(300);
    quiesce();
    fetches = n_fetch - f0;
    read_counter(CNT_FETCH, value);
    if (value != ((64'hFFFF_FFF0 + fetches) & 64'hFFFF_FFFF)) begin
      fail($sformatf("CNT_FETCH reads %h after %0d fetches from FFFFFFF0", value, fetches));
    end
    $display("  CNT_FETCH wrapped to %h after %0d fetches", value, fetches);
    expect_write(CNT_FETCH, 32'(n_fetch), 1'b0, "CNT_FETCH write");
    check_counters("configuration");
    resume();
    test_prefetch_exact();
    test_write_buffer();
  endtask

  // Wait for some blocks of the true path to be fetched
  task automatic wait_positions(input longint count);
    longint start;
    start = n_positions;
    while (n_positions < start + count) begin
      core_cycles(1);
    end
  endtask

  // Stop fetch until the loop and the prefetch walker stand still, or let fetch run
  task automatic freeze();
    fetch_stall = 1'b1;
    core_cycles(300);
  endtask

  task automatic release_fetch(input int cycles);
    fetch_stall = 1'b0;
    core_cycles(cycles);
  endtask

  // Line of the block in a queue slot
  function automatic longint slot_line(input int slot);
    int e;
    e = entry_of_slot(slot % 64);
    if (e < 0) begin
      fail($sformatf("PREFETCH: slot %0d holds no block the bench knows", slot % 64));
    end
    return rq_address[ring(e)] >> 5;
  endfunction

  // Note the prefetch counts at a point where the walker stands still
  task automatic prefetch_mark(output longint walked, output longint sent);
    read_counter(CNT_PREFETCH, walked);
    sent = n_l2;
    first_l2_line = -1;
  endtask

  task automatic expect_prefetch(input string what, input longint walked0, input longint sent0,
                                 input longint walked_expected, input longint sent_expected);
    longint walked;
    read_counter(CNT_PREFETCH, walked);
    $display("  PREFETCH %s: %0d slots walked, %0d lines sent", what, walked - walked0, n_l2 - sent0);
    if ((walked_expected >= 0 && walked - walked0 != walked_expected) || n_l2 - sent0 != sent_expected) begin
      fail($sformatf("PREFETCH %s: %0d slots walked and %0d lines sent, expected %0d and %0d", what, walked - walked0,
                     n_l2 - sent0, walked_expected, sent_expected));
    end
  endtask

  // Exact effects of FILTER_EN, PREFETCH_EN and PF_DISTANCE on rings of 8 and 9 lines
  task automatic test_prefetch_exact();
    longint walked0;
    longint sent0;
    longint walked;
    int fetch_slot;
    core_reset(6, "prefetch_lines_8");
    wait_positions(600);
    freeze();

    // Check that the 8-line filter drops every line of an 8-line ring
    prefetch_mark(walked0, sent0);
    release_fetch(1000);
    freeze();
    read_counter(CNT_PREFETCH, walked);
    expect_prefetch("FILTER_EN 1, ring of 8 lines", walked0, sent0, -1, 0);
    if (walked - walked0 < 900) begin
      fail($sformatf("PREFETCH FILTER_EN 1: the walker took only %0d slots in 1,000 cycles of fetch", walked - walked0));
    end

    // Send every walked slot with the filter off
    filter_enabled = 1'b0;
    expect_write(REG_CTRL, 32'h1, 1'b0, "CTRL write (filter off)");
    prefetch_mark(walked0, sent0);
    release_fetch(1000);
    freeze();
    read_counter(CNT_PREFETCH, walked);
    expect_prefetch("FILTER_EN 0, ring of 8 lines", walked0, sent0, walked - walked0, walked - walked0);

    // Empty the filter with a redirect while it is off; it records the ring again meanwhile
    release_fetch(100);
    force_resteer = 1'b1;
    while (force_resteer) begin
      core_cycles(1);
    end
    release_fetch(1000);
    freeze();

    // The filter kept recording, so turning it on again sends nothing
    expect_write(REG_CTRL, 32'h3, 1'b0, "CTRL write (filter on)");
    filter_enabled = 1'b1;
    prefetch_mark(walked0, sent0);
    release_fetch(1000);
    freeze();
    expect_prefetch("FILTER_EN 1 again after recording while off", walked0, sent0, -1, 0);

    // Walk exactly PF_DISTANCE slots ahead of fetch
    filter_enabled = 1'b0;
    expect_write(REG_CTRL, 32'h1, 1'b0, "CTRL write (filter off)");
    expect_write(REG_PF_DISTANCE, 32'd4, 1'b0, "PF_DISTANCE write (4)");
    release_fetch(300);
    freeze();
    fetch_slot = int'(fetch_ftq_index);
    $display("  PREFETCH PF_DISTANCE 4: fetch offers slot %0d, the last line sent is %h, slot %0d's line is %h",
             fetch_slot, last_l2_line << 6, (fetch_slot + 3) % 64, slot_line(fetch_slot + 3) << 6);
    if (!fetch_valid || last_l2_line != slot_line(fetch_slot + 3) || l2_valid) begin
      fail($sformatf("PREFETCH PF_DISTANCE 4: with fetch at slot %0d the last line sent is %h, expected slot %0d's line %h",
                     fetch_slot, last_l2_line << 6, (fetch_slot + 3) % 64, slot_line(fetch_slot + 3) << 6));
    end
    prefetch_mark(walked0, sent0);
    expect_write(REG_PF_DISTANCE, 32'd17, 1'b0, "PF_DISTANCE write (17)");
    core_cycles(100);
    expect_prefetch("PF_DISTANCE 4 to 17 with fetch stopped", walked0, sent0, 13, 13);
    if (first_l2_line != slot_line(fetch_slot + 4) || last_l2_line != slot_line(fetch_slot + 16)) begin
      fail($sformatf("PREFETCH PF_DISTANCE 17: lines %h to %h sent, expected the lines of slots %0d to %0d",
                     first_l2_line << 6, last_l2_line << 6, (fetch_slot + 4) % 64, (fetch_slot + 16) % 64));
    end

    // Stop the walker with a distance of 0 while fetch runs
    expect_write(REG_PF_DISTANCE, 32'd0, 1'b0, "PF_DISTANCE write (0)");
    prefetch_mark(walked0, sent0);
    release_fetch(300);
    freeze();
    expect_prefetch("PF_DISTANCE 0 while fetch runs", walked0, sent0, 0, 0);

    // Leave the walker off while fetch passes it, then turn it on at the fetch pointer
    expect_write(REG_CTRL, 32'h0, 1'b0, "CTRL write (prefetch off, filter off)");
    expect_write(REG_PF_DISTANCE, 32'd10, 1'b0, "PF_DISTANCE write (10)");
    expect_no_l2 = 1'b1;
    prefetch_mark(walked0, sent0);
    release_fetch(300);
    freeze();
    expect_no_l2 = 1'b0;
    expect_prefetch("PREFETCH_EN 0 while fetch runs", walked0, sent0, 0, 0);
    fetch_slot = int'(fetch_ftq_index);
    prefetch_mark(walked0, sent0);
    expect_write(REG_CTRL, 32'h1, 1'b0, "CTRL write (prefetch on, filter off)");
    core_cycles(100);
    expect_prefetch("PREFETCH_EN 1 again with fetch stopped at distance 10", walked0, sent0, 10, 10);
    if (first_l2_line != slot_line(fetch_slot) || last_l2_line != slot_line(fetch_slot + 9)) begin
      fail($sformatf("PREFETCH_EN 1 again: lines %h to %h sent, expected the lines of slots %0d to %0d from the fetch pointer",
                     first_l2_line << 6, last_l2_line << 6, fetch_slot, (fetch_slot + 9) % 64));
    end
    expect_write(REG_CTRL, 32'h3, 1'b0, "CTRL write");
    expect_write(REG_PF_DISTANCE, 32'h30, 1'b0, "PF_DISTANCE write");
    filter_enabled = 1'b1;
    fetch_stall = 1'b0;

    // Check that a ring of 9 lines misses the 8-line filter every time
    core_reset(6, "prefetch_lines_9");
    wait_positions(600);
    freeze();
    prefetch_mark(walked0, sent0);
    release_fetch(1000);
    freeze();
    read_counter(CNT_PREFETCH, walked);
    expect_prefetch("FILTER_EN 1, ring of 9 lines", walked0, sent0, walked - walked0, walked - walked0);
    fetch_stall = 1'b0;
  endtask

  // Measure how long a write waits for a lookup's bank, for several WB_TIMEOUT values
  task automatic test_write_buffer();
    int timeouts[] = '{1, 3, 8, 15, 0};
    longint delays[5];
    longint forced0;
    longint forced1;
    longint writes0;
    longint writes1;
    longint zeros0;
    longint ready0;
    longint start_cycle;
    int effective;
    core_reset(6, "wb_self_loop");
    while (n_same_start < 300) begin
      core_cycles(1);
    end
    wb_watch = 1'b1;
    foreach (timeouts[i]) begin
      expect_write(REG_WB_TIMEOUT, 32'(timeouts[i]), 1'b0, "WB_TIMEOUT write");
      core_cycles(50);
      read_counter(CNT_WB_FORCED, forced0);
      read_counter(CNT_FTB_WRITE, writes0);
      zeros0 = n_zero_hints;
      ready0 = n_ready_low;
      wb_first_delay = -1;
      hint_commit_cycle = -1;
      hint_plan.push_back(1);
      start_cycle = cyc;
      while (wb_first_delay < 0) begin
        core_cycles(1);
        if (cyc - start_cycle > 2000) begin
          fail($sformatf("WB write buffer: no lookup displaced within 2,000 cycles of a write into the looping block's bank (WB_TIMEOUT %0d)",
                         timeouts[i]));
        end
      end
      while (cyc - last_zero_hint_cycle < 300) begin
        core_cycles(1);
      end
      read_counter(CNT_WB_FORCED, forced1);
      read_counter(CNT_FTB_WRITE, writes1);
      delays[i] = wb_first_delay;
      $display("  WB write buffer: WB_TIMEOUT %0d: the first displaced lookup came %0d cycles after the commit; %0d lookups displaced (way hint 0), CNT_WB_FORCED +%0d, CNT_FTB_WRITE +%0d",
               timeouts[i], wb_first_delay, n_zero_hints - zeros0, forced1 - forced0, writes1 - writes0);
      if (forced1 - forced0 != n_zero_hints - zeros0 || forced1 == forced0 || writes1 - writes0 < forced1 - forced0) begin
        fail($sformatf("WB write buffer: WB_TIMEOUT %0d: CNT_WB_FORCED +%0d and CNT_FTB_WRITE +%0d, while %0d lookups were displaced",
                       timeouts[i], forced1 - forced0, writes1 - writes0, n_zero_hints - zeros0));
      end
    end

    // The write heads the buffer in the 5th cycle after its commit and then waits WB_TIMEOUT cycles, 0 acting as 1
    foreach (timeouts[i]) begin
      effective = timeouts[i] == 0 ? 1 : timeouts[i];
      if (delays[i] != 5 + effective) begin
        fail($sformatf("WB write buffer: with WB_TIMEOUT %0d the write displaced the lookup %0d cycles after its commit, expected %0d (5 to reach the buffer, then the timeout)",
                       timeouts[i], delays[i], 5 + effective));
      end
    end
    $display("  WB write buffer: each write displaced the lookup exactly 5 + WB_TIMEOUT cycles after its commit, and 0 acted as 1");

    // Fill the buffer with four writes and see be_commit_ready fall
    expect_write(REG_WB_TIMEOUT, 32'd15, 1'b0, "WB_TIMEOUT write");
    core_cycles(50);
    read_counter(CNT_WB_FORCED, forced0);
    zeros0 = n_zero_hints;
    ready0 = n_ready_low;
    hint_commit_cycle = -1;
    hint_plan = '{1, 0, 1, 0};
    start_cycle = cyc;
    while (cyc - start_cycle < 100 || cyc - last_zero_hint_cycle < 300) begin
      core_cycles(1);
    end
    read_counter(CNT_WB_FORCED, forced1);
    $display("  WB write buffer: four writes in a row: be_commit_ready low for %0d cycles, %0d lookups displaced, CNT_WB_FORCED +%0d",
             n_ready_low - ready0, n_zero_hints - zeros0, forced1 - forced0);
    if (n_ready_low == ready0) begin
      fail("WB write buffer: four writes waited in the buffer but be_commit_ready never fell");
    end
    if (forced1 - forced0 != n_zero_hints - zeros0) begin
      fail($sformatf("WB write buffer: CNT_WB_FORCED +%0d while %0d lookups were displaced", forced1 - forced0,
                     n_zero_hints - zeros0));
    end
    wb_watch = 1'b0;
    expect_write(REG_WB_TIMEOUT, 32'd8, 1'b0, "WB_TIMEOUT write");
  endtask

  // Run one directed case that +case names
  task automatic test_case();
    string names[1];
    names[0] = "";
    void'($value$plusargs("case=%s", names[0]));
    if (names[0] == "") begin
      fail("test case needs +case=NAME");
    end
    run_directed(names);
    quiesce();
    check_counters(names[0]);
  endtask

  task automatic test_random(input int seed);
    string names[2];
    longint value;
    logic [31:0] raw;
    bit error;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    random_traffic = 1'b1;
    knob_fetch_ready = seed == 2 ? 40 : 80;
    knob_l2_ready = seed == 3 ? 30 : 85;
    knob_commit = seed == 2 ? 50 : 85;
    knob_redirect_delay = seed == 3 ? 12 : 4;
    knob_resteer = seed == 3 ? 8 : 3;
    knob_last_committed = 30;
    names[0] = $sformatf("random_%0d", 2 * seed - 1);
    names[1] = $sformatf("random_%0d", 2 * seed);
    foreach (names[i]) begin
      core_reset(6, names[i]);
      if (seed == 3) begin
        expect_write(REG_WB_TIMEOUT, 32'h1, 1'b0, "WB_TIMEOUT write");
        expect_write(REG_PF_DISTANCE, 32'h8, 1'b0, "PF_DISTANCE write");
      end
      while (n_case_commits < case_commits) begin
        core_cycles(200 + rng_below(400));
        apb_read(12'(4 * rng_below(20)), raw, error);
        apb_read(REG_ID, raw, error);
        if (error || raw != ID_VALUE) begin
          fail("ID reads wrong during traffic");
        end
      end
      $display("case %s: %0d commits, %0d redirects, %0d overrides, %0d lookups", case_name, n_case_commits,
               n_redirect, n_override, n_lookup);
      quiesce();
      check_counters(case_name);
      resume();
    end
    random_traffic = 1'b0;
  endtask

  // ------------------------------------------------------------------ main sequence

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("hallway_ftb_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "workload": test_workload();
      "directed_a": test_directed_a();
      "directed_b": test_directed_b();
      "reset": test_reset();
      "config": test_config();
      "random": test_random(seed);
      "case": test_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("R5 dp_flush tag: %0d flush tags checked; R2 predictor timing: %0d overrides at t+4",
             n_tag_checks, n_override_latency_checks);
    $display("R10 one-cycle loop and R11 registered start address: %0d lookups one cycle after the previous one, %0d redirects restarting at r+3",
             n_back_to_back, n_redirect_latency_checks);
    $display("R9 no handshake in reset: outputs checked low in %0d reset cycles", n_reset_cycles_checked);
    $display("R12 scan chain balance and R13 clock trunk layer are layout findings, outside this testbench");
    $display("test %s finished at cycle %0d", test_name, cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
