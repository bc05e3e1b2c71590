// Random traffic for the lockstep

`timescale 1ns / 100fs

module cycles_random_tb;

  localparam int POOL_SIZE = 256;
  localparam int NEAR_SIZE = 224;
  localparam int STACK_SIZE = 64;
  localparam int PHASE_CYCLES = 400;

  localparam logic [2:0] EXIT_FALL = 3'd0;
  localparam logic [2:0] EXIT_COND = 3'd1;
  localparam logic [2:0] EXIT_JUMP = 3'd2;
  localparam logic [2:0] EXIT_CALL = 3'd3;
  localparam logic [2:0] EXIT_RETURN = 3'd4;
  localparam logic [2:0] EXIT_INDIRECT = 3'd5;

  // Run settings
  longint seed = 1;
  longint run_cycles = 60000;
  longint report_every = 10000;
  bit trace = 1'b0;

  // ------------------------------------------------------------------ random numbers

  // One stream for each process, so a run repeats in any simulator whatever order it runs them in
  localparam int CORE = 0;
  localparam int APB = 1;
  localparam int RESETS = 2;
  longint unsigned rng_state [3];

  function automatic longint unsigned mix(input longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned rng_next(input int stream);
    rng_state[stream] = rng_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    return mix(rng_state[stream]);
  endfunction

  function automatic int below(input int stream, input int limit);
    return int'(rng_next(stream) % longint'(limit));
  endfunction

  function automatic bit chance(input int stream, input int per_mille);
    return below(stream, 1000) < per_mille;
  endfunction

  // ------------------------------------------------------------------ clocks

  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  // Put clk_core edges on whole picoseconds and pclk edges half a picosecond off them, so the two
  // asynchronous clocks never meet in one time step. Each seed gets its own pclk period and phase.
  initial begin
    real period_ns;
    longint period_ps;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    longint unsigned pclk_seed;
    longint half_ps;
    longint phase_ps;
    pclk_seed = 1;
    void'($value$plusargs("seed=%d", pclk_seed));
    pclk_seed = mix(pclk_seed ^ 64'h5043_4C4B);
    half_ps = 4900 + longint'(pclk_seed % 201);
    phase_ps = longint'((pclk_seed >> 16) % 10000);
    #(real'(phase_ps) / 1000.0 + 0.0005);
    forever begin
      pclk = 1'b1;
      #(real'(half_ps) / 1000.0);
      pclk = 1'b0;
      #(real'(half_ps) / 1000.0);
    end
  end

  // ------------------------------------------------------------------ design under test

  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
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

  hallway_ftb dut (.*);

  // ------------------------------------------------------------------ program

  // Block starts: most in one 64 KB region, so that blocks repeat and train the buffers, the rest far
  // apart and across pages
  logic [46:0] pool [POOL_SIZE];
  longint unsigned program_key;
  bit setup_done = 1'b0;

  function automatic logic [3:0] limit_length(input logic [46:0] start);
    return start[4] ? ~start[3:0] : 4'hf;
  endfunction

  function automatic logic [46:0] fall_through(input logic [46:0] start, input logic [3:0] length);
    return start + 47'(length) + 47'd1;
  endfunction

  function automatic longint unsigned block_hash(input logic [46:0] start);
    return mix(program_key ^ longint'(start));
  endfunction

  // Exit type of the block at start, fixed for the program
  function automatic logic [2:0] block_exit(input logic [46:0] start);
    int pick;
    pick = int'(block_hash(start) % 100);
    return pick < 15 ? EXIT_FALL : pick < 55 ? EXIT_COND : pick < 69 ? EXIT_JUMP
         : pick < 81 ? EXIT_CALL : pick < 92 ? EXIT_RETURN : EXIT_INDIRECT;
  endfunction

  function automatic logic [3:0] block_length(input logic [46:0] start);
    logic [3:0] limit;
    limit = limit_length(start);
    if (block_exit(start) == EXIT_FALL) begin
      return limit;
    end
    return 4'((block_hash(start) >> 8) % (longint'(limit) + 1));
  endfunction

  function automatic logic [46:0] block_target(input logic [46:0] start, input int choice);
    return pool[int'(((block_hash(start) >> 16) + longint'(choice) * 7) % POOL_SIZE)];
  endfunction

  // Taken chance of a conditional exit in per mille: mostly taken, mostly not, or either
  function automatic int taken_per_mille(input logic [46:0] start);
    case ((block_hash(start) >> 40) % 10)
      0, 1, 2, 3: return 970;
      4, 5, 6: return 30;
      7, 8: return 850;
      default: return 500;
    endcase
  endfunction

  // ------------------------------------------------------------------ backend model

  // Per FTQ slot: what fetch offered and what the block really does
  logic [46:0] slot_start [64];
  logic [3:0] slot_length [64];
  logic [2:0] slot_exit [64];
  logic [46:0] slot_next [64];
  logic [3:0] true_length [64];
  logic [2:0] true_exit [64];
  logic true_taken [64];
  logic [46:0] true_target [64];
  logic [46:0] true_next [64];

  // The committed state and the resolved path ahead of it, each with its return stack
  logic [46:0] commit_next;
  logic [46:0] commit_stack [STACK_SIZE];
  int commit_depth;
  logic [46:0] resolve_next;
  logic [46:0] resolve_stack [STACK_SIZE];
  int resolve_depth;

  // Slots: the oldest uncommitted, how many fetch took, how many of them are resolved
  int oldest;
  int last_committed;
  int fetched;
  int resolved;
  bit started;
  bit resync;
  longint discard_until;

  // Redirect on the port and what it does once taken
  bit redirect_to_committed;
  int redirect_slot;

  // Commit on the port
  bit commit_bogus;
  int commit_slot;

  // Predictor responses planned for the next edges
  logic plan_valid [4];
  logic [5:0] plan_tag [4];
  logic plan_taken [4];

  // Traffic phases
  int fetch_ready_per_mille;
  int l2_ready_per_mille;
  int commit_per_mille;
  int resolve_per_mille;

  // Counts
  longint cycle = 0;
  longint count_fetch = 0;
  longint count_commit = 0;
  longint count_bogus_commit = 0;
  longint count_redirect = 0;
  longint count_redirect_committed = 0;
  longint count_redirect_kind [8];
  longint count_response = 0;
  longint count_l2 = 0;
  longint count_commit_stall = 0;
  longint count_resync = 0;
  longint count_core_reset = 0;
  longint count_apb_reset = 0;
  longint count_apb_read = 0;
  longint count_apb_write = 0;
  longint count_apb_error = 0;
  longint count_apb_abandoned = 0;
  int peak_fetched = 0;

  function automatic void push(ref logic [46:0] stack [STACK_SIZE], ref int depth, input logic [46:0] value);
    stack[depth % STACK_SIZE] = value;
    depth++;
  endfunction

  function automatic logic [46:0] pop(ref logic [46:0] stack [STACK_SIZE], ref int depth);
    if (depth == 0) begin
      return pool[below(CORE, POOL_SIZE)];
    end
    depth--;
    return stack[depth % STACK_SIZE];
  endfunction

  // Start the model afresh, as a core reset leaves the block
  function automatic void reset_model();
    oldest = 0;
    last_committed = 63;
    fetched = 0;
    resolved = 0;
    started = 1'b0;
    resync = 1'b0;
    commit_depth = 0;
    resolve_depth = 0;
    commit_next = pool[below(CORE, POOL_SIZE)];
    resolve_next = commit_next;
    for (int i = 0; i < 4; i++) begin
      plan_valid[i] = 1'b0;
    end
  endfunction

  // Resolve the next fetched block on the path, deciding its conditional and indirect outcome
  function automatic void resolve_block(input int slot);
    logic [46:0] start;
    start = slot_start[slot];
    true_exit[slot] = block_exit(start);
    true_length[slot] = block_length(start);
    true_taken[slot] = 1'b1;
    case (true_exit[slot])
      EXIT_FALL: true_target[slot] = block_target(start, 0);
      EXIT_COND: begin
        true_taken[slot] = chance(CORE, taken_per_mille(start));
        true_target[slot] = block_target(start, 0);
      end
      EXIT_RETURN: true_target[slot] = pop(resolve_stack, resolve_depth);
      EXIT_INDIRECT: true_target[slot] = block_target(start, below(CORE, 3));
      default: true_target[slot] = block_target(start, 0);
    endcase
    if (true_exit[slot] == EXIT_CALL) begin
      push(resolve_stack, resolve_depth, fall_through(start, true_length[slot]));
    end
    true_next[slot] = (true_exit[slot] == EXIT_FALL || !true_taken[slot]) ? fall_through(start, true_length[slot])
                    : true_target[slot];
    if (true_exit[slot] == EXIT_FALL) begin
      true_taken[slot] = 1'b0;
    end
    resolve_next = true_next[slot];
  endfunction

  // Take a commit into the committed state
  function automatic void commit_block(input int slot);
    if (true_exit[slot] == EXIT_CALL) begin
      push(commit_stack, commit_depth, fall_through(slot_start[slot], true_length[slot]));
    end else if (true_exit[slot] == EXIT_RETURN && commit_depth > 0) begin
      commit_depth--;
    end
    commit_next = true_next[slot];
    last_committed = slot;
    oldest = (slot + 1) % 64;
    fetched--;
    resolved--;
  endfunction

  // Drive a redirect: to the committed state, or after the resolved block at slot
  task automatic drive_redirect(input bit to_committed, input int slot, input logic [46:0] address,
                                input logic [2:0] kind, input logic [3:0] length);
    redirect_to_committed = to_committed;
    redirect_slot = slot;
    be_redirect_valid <= 1'b1;
    be_redirect_ftq_index <= 6'(slot);
    be_redirect_addr <= address;
    be_redirect_kind <= kind;
    be_redirect_length <= length;
  endtask

  // Drive a redirect that names the last committed slot, with a kind and length that it ignores
  task automatic drive_exception(input logic [46:0] address);
    logic [2:0] kind;
    logic [3:0] length;
    kind = 3'(below(CORE, 8));
    length = 4'(below(CORE, 16));
    drive_redirect(1'b1, last_committed, address, kind, length);
  endtask

  // Take a redirect into the model when the block takes it
  function automatic void take_redirect();
    int position;
    count_redirect++;
    count_redirect_kind[be_redirect_kind]++;
    discard_until = cycle + 1;
    started = 1'b1;
    if (redirect_to_committed || redirect_slot == last_committed) begin
      count_redirect_committed++;
      fetched = 0;
      resolved = 0;
      resolve_depth = commit_depth;
      for (int i = 0; i < STACK_SIZE; i++) begin
        resolve_stack[i] = commit_stack[i];
      end
      resolve_next = be_redirect_addr;
      return;
    end
    position = (redirect_slot - oldest + 64) % 64;
    if (position >= fetched) begin
      resync = 1'b1;
      return;
    end
    fetched = position + 1;
    if (resolved > fetched) begin
      resolved = fetched;
    end
  endfunction

  // ------------------------------------------------------------------ clk_core traffic

  // Read the settings, then lay out the program and start the model
  initial begin
    logic [46:0] base;
    longint unsigned value;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("report=%d", report_every));
    trace = $test$plusargs("trace");
    for (int stream = 0; stream < 3; stream++) begin
      rng_state[stream] = mix(longint'(seed) * 3 + longint'(stream));
    end
    setup_done = 1'b1;
    program_key = mix(longint'(seed) ^ 64'h5052_4F47);
    base = 47'(mix(program_key) & 64'h7FFF_FFFF_FFFF) & ~47'hFFFF;
    for (int i = 0; i < POOL_SIZE; i++) begin
      value = mix(program_key + longint'(i) * 64'h1000_0001);
      if (i < NEAR_SIZE) begin
        pool[i] = base + 47'(value % 32768);
      end else if (i % 4 == 0) begin
        pool[i] = base + 47'h800 * 47'(i) - 47'(value % 4);
      end else begin
        pool[i] = 47'(value);
      end
    end
    reset_model();
    fetch_ready_per_mille = 1000;
    l2_ready_per_mille = 1000;
    commit_per_mille = 700;
    resolve_per_mille = 600;
  end

  // Change the rates now and then, so the FTQ fills, the write buffer backs up and the walker waits
  function automatic int pick_rate();
    case (below(CORE, 8))
      0: return 0;
      1: return 100;
      2: return 400;
      3: return 700;
      4: return 900;
      default: return 1000;
    endcase
  endfunction

  always @(posedge clk_core) begin
    bit redirect_taken;
    bit commit_taken;
    int slot;
    int now;
    cycle++;

    if (cycle % PHASE_CYCLES == 0) begin
      fetch_ready_per_mille = pick_rate();
      l2_ready_per_mille = pick_rate();
      commit_per_mille = pick_rate();
      resolve_per_mille = 200 + below(CORE, 800);
    end

    // Observe the handshakes of the edge: commit first, as the block orders a commit before a redirect
    commit_taken = be_commit_valid && be_commit_ready;
    redirect_taken = be_redirect_valid && be_redirect_ready;
    if (!rst_core_n) begin
      reset_model();
      commit_taken = 1'b0;
      redirect_taken = 1'b0;
    end
    if (be_commit_valid && !be_commit_ready) begin
      count_commit_stall++;
    end
    if (trace && commit_taken) begin
      $display("trace %0d: commit slot %0d, oldest %0d, fetched %0d, resolved %0d, ignored %0d", cycle,
               be_commit_ftq_index, oldest, fetched, resolved, commit_bogus);
    end
    if (trace && redirect_taken) begin
      $display("trace %0d: redirect slot %0d to %0h kind %0d, oldest %0d, fetched %0d, resolved %0d, committed %0d",
               cycle, be_redirect_ftq_index, be_redirect_addr, be_redirect_kind, oldest, fetched, resolved,
               redirect_to_committed);
    end
    if (trace && rst_core_n && fetch_valid && fetch_ready) begin
      $display("trace %0d: fetch slot %0d start %0h length %0d exit %0d next %0h, discarded %0d", cycle,
               fetch_ftq_index, fetch_start_addr, fetch_length, fetch_exit_type, fetch_next_addr,
               cycle <= discard_until);
    end
    if (commit_taken) begin
      if (commit_bogus) begin
        count_bogus_commit++;
      end else if (commit_slot == oldest && resolved > 0) begin
        count_commit++;
        commit_block(commit_slot);
      end
    end
    if (redirect_taken) begin
      take_redirect();
    end
    if (rst_core_n && fetch_valid && fetch_ready && cycle > discard_until) begin
      count_fetch++;
      slot = (oldest + fetched) % 64;
      if (!started || fetch_ftq_index != 6'(slot) || fetched >= 63) begin
        resync = 1'b1;
      end else begin
        slot_start[slot] = fetch_start_addr;
        slot_length[slot] = fetch_length;
        slot_exit[slot] = fetch_exit_type;
        slot_next[slot] = fetch_next_addr;
        fetched++;
        if (fetched > peak_fetched) begin
          peak_fetched = fetched;
        end
      end
    end
    if (l2_valid && l2_ready) begin
      count_l2++;
    end

    // Plan a predictor response for the request of this edge, mostly two cycles on
    now = int'(cycle % 4);
    if (dp_req_valid && rst_core_n) begin
      int delay;
      int pick;
      pick = below(CORE, 100);
      delay = pick < 84 ? 1 : pick < 89 ? 0 : pick < 94 ? 2 : -1;
      if (delay >= 0) begin
        plan_valid[(now + delay) % 4] = 1'b1;
        plan_tag[(now + delay) % 4] = chance(CORE, 30) ? 6'(below(CORE, 64)) : dp_req_tag;
        plan_taken[(now + delay) % 4] = chance(CORE, taken_per_mille(dp_req_addr));
        plan_taken[(now + delay) % 4] ^= chance(CORE, 150);
      end
    end
    if (chance(CORE, 10)) begin
      plan_valid[now] = 1'b1;
      plan_tag[now] = 6'(below(CORE, 64));
      plan_taken[now] = chance(CORE, 500);
    end
    dp_rsp_valid <= plan_valid[now];
    dp_rsp_tag <= plan_tag[now];
    dp_rsp_taken <= plan_taken[now];
    if (plan_valid[now]) begin
      count_response++;
    end
    plan_valid[now] = 1'b0;

    // Drop a commit of a slot that a redirect discarded, or that fell without a transfer
    if (commit_taken || (be_commit_valid && !commit_bogus && (commit_slot - oldest + 64) % 64 >= resolved)
        || chance(CORE, 20)) begin
      be_commit_valid <= 1'b0;
    end

    // Commit the oldest resolved block, now and then a slot that is not the oldest
    if ((commit_taken || !be_commit_valid) && chance(CORE, commit_per_mille)) begin
      if (chance(CORE, 15)) begin
        commit_bogus = 1'b1;
        commit_slot = below(CORE, 64);
        be_commit_valid <= 1'b1;
        be_commit_ftq_index <= 6'(commit_slot == oldest ? (oldest + 1) % 64 : commit_slot);
        be_commit_exit_type <= 3'(below(CORE, 8));
        be_commit_taken <= chance(CORE, 500);
        be_commit_length <= 4'(below(CORE, 16));
        be_commit_target <= pool[below(CORE, POOL_SIZE)];
        be_commit_way_hint <= 2'(below(CORE, 4));
      end else if (started && resolved > 0) begin
        commit_bogus = 1'b0;
        commit_slot = oldest;
        be_commit_valid <= 1'b1;
        be_commit_ftq_index <= 6'(oldest);
        be_commit_exit_type <= true_exit[oldest] == EXIT_INDIRECT ? 3'(5 + below(CORE, 3)) : true_exit[oldest];
        be_commit_taken <= true_taken[oldest];
        be_commit_length <= true_length[oldest];
        be_commit_target <= true_target[oldest];
        be_commit_way_hint <= 2'(true_target[oldest][4:3] ^ true_target[oldest][6:5]);
      end
    end

    // Redirect: once after reset to slot 63, on a model that lost its place, on a wrong prediction, or
    // now and then as an exception at the committed state
    if (redirect_taken || (be_redirect_valid && chance(CORE, 200))) begin
      be_redirect_valid <= 1'b0;
    end
    if (!be_redirect_valid || redirect_taken) begin
      if (!started || resync) begin
        if (chance(CORE, started ? 1000 : 150)) begin
          if (resync) begin
            count_resync++;
            resync = 1'b0;
          end
          drive_exception(commit_next);
        end
      end else if (chance(CORE, 2)) begin
        drive_exception(pool[below(CORE, POOL_SIZE)]);
      end else if (resolved < fetched && chance(CORE, resolve_per_mille)) begin
        slot = (oldest + resolved) % 64;
        if (slot_start[slot] != resolve_next) begin
          if (resolved == 0) begin
            drive_exception(resolve_next);
          end else begin
            drive_redirect(1'b0, (slot + 63) % 64, resolve_next, true_exit[(slot + 63) % 64],
                           true_length[(slot + 63) % 64]);
          end
        end else begin
          resolve_block(slot);
          resolved++;
          if (slot_next[slot] != true_next[slot] || slot_length[slot] != true_length[slot]
              || slot_exit[slot] != true_exit[slot] || chance(CORE, 3)) begin
            drive_redirect(1'b0, slot, true_next[slot],
                           true_exit[slot] == EXIT_INDIRECT ? 3'(5 + below(CORE, 3)) : true_exit[slot],
                           true_length[slot]);
          end
        end
      end
    end

    // Drive the readies and the scan inputs, which stay unused with scan_en low
    fetch_ready <= chance(CORE, fetch_ready_per_mille);
    l2_ready <= chance(CORE, l2_ready_per_mille);
    scan_in <= 16'(below(CORE, 65536));

    if (report_every > 0 && cycle > 0 && cycle % report_every == 0) begin
      $display("cycles_random: seed %0d, cycle %0d of %0d: %0d fetches, %0d commits, %0d redirects, %0d L2 lines, %0d APB accesses, %0d core and %0d APB resets",
               seed, cycle, run_cycles, count_fetch, count_commit, count_redirect, count_l2,
               count_apb_read + count_apb_write, count_core_reset, count_apb_reset);
    end
    if (cycle >= run_cycles) begin
      report_counts();
      $finish;
    end
  end

  // ------------------------------------------------------------------ APB traffic

  localparam int REGISTER_COUNT = 18;
  logic [11:0] register_address [REGISTER_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h100, 12'h104, 12'h108, 12'h10C,
    12'h110, 12'h114, 12'h118, 12'h11C, 12'h120, 12'h124, 12'h128, 12'h12C, 12'h130
  };
  logic [31:0] last_read [REGISTER_COUNT];
  longint reads_nonzero [REGISTER_COUNT];

  function automatic logic [31:0] write_value(input logic [11:0] address);
    logic [31:0] value;
    case (address & 12'hFFC)
      12'h004: begin
        if (chance(APB, 700)) begin
          return 32'h3;
        end
        value = 32'(below(APB, 4));
        return chance(APB, 100) ? value | 32'(rng_next(APB)) : value;
      end
      12'h008: return 32'(below(APB, 16));
      12'h00C: return chance(APB, 600) ? 32'h30 : 32'(below(APB, 64));
      default: return chance(APB, 500) ? 32'(rng_next(APB)) : 32'(below(APB, 16));
    endcase
  endfunction

  // Run one APB3 access and wait for pready; leave it when presetn falls
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        count_apb_abandoned++;
        break;
      end
      if (apb_pready === 1'b1) begin
        if (apb_pslverr === 1'b1) begin
          count_apb_error++;
        end
        if (!write) begin
          for (int i = 0; i < REGISTER_COUNT; i++) begin
            if (register_address[i] == (address & 12'hFFC)) begin
              last_read[i] = apb_prdata;
              if (apb_prdata != 0) begin
                reads_nonzero[i]++;
              end
            end
          end
        end
        break;
      end
      waited++;
      if (waited > 400) begin
        $display("cycles_random: APB access to 'h%0h got no pready in 400 pclk cycles", address);
        count_apb_abandoned++;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (write) begin
      count_apb_write++;
    end else begin
      count_apb_read++;
    end
  endtask

  initial begin
    logic [11:0] address;
    bit write;
    @(posedge pclk);
    forever begin
      if (!presetn) begin
        wait (presetn);
        if (!chance(APB, 300)) begin
          repeat (below(APB, 12)) @(posedge pclk);
        end
      end
      @(posedge pclk);
      if (!presetn) begin
        continue;
      end
      write = chance(APB, 300);
      case (below(APB, 10))
        0: address = 12'(below(APB, 4096));
        1: begin
          address = register_address[below(APB, REGISTER_COUNT)];
          address |= 12'(below(APB, 4));
        end
        default: address = register_address[below(APB, REGISTER_COUNT)];
      endcase
      apb_access(write, address, write_value(address));
      if (chance(APB, 600)) begin
        repeat (below(APB, 6)) @(posedge pclk);
      end
    end
  end

  // ------------------------------------------------------------------ resets

  // Pull each reset low alone, both together in either order, or for less than a cycle, in the middle
  // of traffic; the pin changes 0.2 ps off every clock edge
  task automatic pulse_core(input int cycles);
    #(real'(below(RESETS, 800)) / 1000.0 + 0.0002);
    rst_core_n = 1'b0;
    count_core_reset++;
    if (cycles == 0) begin
      #(real'(below(RESETS, 700)) / 1000.0);
    end else begin
      repeat (cycles) @(negedge clk_core);
      #(real'(below(RESETS, 800)) / 1000.0 + 0.0002);
    end
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb(input int cycles);
    #(real'(below(RESETS, 9000)) / 1000.0 + 0.0002);
    presetn = 1'b0;
    count_apb_reset++;
    if (cycles == 0) begin
      #(real'(below(RESETS, 9000)) / 1000.0);
    end else begin
      repeat (cycles) @(negedge pclk);
      #(real'(below(RESETS, 9000)) / 1000.0 + 0.0002);
    end
    presetn = 1'b1;
  endtask

  initial begin
    int pick;
    wait (setup_done);
    repeat (4 + below(RESETS, 30)) @(negedge clk_core);
    #0.0002;
    rst_core_n = 1'b1;
    repeat (below(RESETS, 3)) @(negedge pclk);
    #0.0002;
    presetn = 1'b1;
    forever begin
      repeat (1500 + below(RESETS, 9000)) @(negedge clk_core);
      pick = below(RESETS, 100);
      if (pick < 35) begin
        pulse_core(2 + below(RESETS, 60));
      end else if (pick < 60) begin
        pulse_apb(2 + below(RESETS, 8));
      end else if (pick < 90) begin
        fork
          pulse_core(2 + below(RESETS, 300));
          pulse_apb(2 + below(RESETS, 8));
        join
      end else if (pick < 95) begin
        pulse_core(0);
      end else begin
        pulse_apb(0);
      end
    end
  end

  // ------------------------------------------------------------------ summary

  function automatic void report_counts();
    string line;
    $display("cycles_random: seed %0d finished at cycle %0d", seed, cycle);
    $display("cycles_random: %0d fetches, %0d commits and %0d ignored commits (%0d cycles held by be_commit_ready), peak %0d fetched blocks uncommitted",
             count_fetch, count_commit, count_bogus_commit, count_commit_stall, peak_fetched);
    line = "";
    for (int kind = 0; kind < 8; kind++) begin
      line = {line, $sformatf(" %0d", count_redirect_kind[kind])};
    end
    $display("cycles_random: %0d redirects (%0d to the committed state), by kind 0 to 7:%s; %0d model restarts",
             count_redirect, count_redirect_committed, line, count_resync);
    $display("cycles_random: %0d predictor responses, %0d L2 lines, %0d core and %0d APB resets",
             count_response, count_l2, count_core_reset, count_apb_reset);
    $display("cycles_random: %0d APB reads and %0d writes, %0d with pslverr, %0d abandoned",
             count_apb_read, count_apb_write, count_apb_error, count_apb_abandoned);
    line = "";
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      line = {line, $sformatf(" %0h:%0d", register_address[i], reads_nonzero[i])};
    end
    $display("cycles_random: nonzero reads by register:%s", line);
  endfunction

endmodule
