// Micro-buffer and next-block loop

module ftb_micro
  import ftb_pkg::*;
#(
  parameter int MICRO_ENTRIES = 96
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Restart, stack restore and stall
  input  logic         restart_valid,
  input  logic [15:0]  restart_ptag,
  input  logic         restore_valid,
  input  logic [4:0]   restore_ptr,
  input  logic [15:0]  restore_top_ptag,
  input  logic [4:0]   restore_write_ptr,
  input  logic [15:0]  restore_write_ptag,
  input  logic         restore_push,
  input  logic         stall,

  // L0 block proceeds, and the loop state for a stall
  output logic         go,
  output logic         chain_valid,
  output logic [15:0]  key,

  // Selected entry in L1
  output logic         l1_hit,
  output logic         l1_call,
  output logic         l1_return,
  output logic [4:0]   l1_stack_ptr,
  output logic [3:0]   l1_length,
  output logic [2:0]   l1_exit_type,
  output logic [1:0]   l1_counter,
  output address_t     l1_target,

  // Entry writes
  input  logic         check_write_valid,
  input  micro_entry_t check_write_data,
  input  logic         update_write_valid,
  input  micro_entry_t update_write_data,
  output logic         update_write_ready,

  // Events
  output logic         event_micro_hit,
  output logic         event_micro_alloc
);

  localparam int INDEX_WIDTH = $clog2(MICRO_ENTRIES);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(MICRO_ENTRIES - 1);

  logic [15:0]              chain_ptag_q;
  logic [MICRO_ENTRIES-1:0] hit;
  logic [MICRO_ENTRIES-1:0] hit_q;
  logic [MICRO_ENTRIES-1:0] entry_valid;
  logic [MICRO_ENTRIES-1:0] entry_call;
  logic [MICRO_ENTRIES-1:0] entry_return;
  logic [MICRO_ENTRIES-1:0] entry_write;
  logic [MICRO_ENTRIES-1:0] write_match;
  logic [15:0]              entry_next [MICRO_ENTRIES];
  micro_entry_t             entry_contents [MICRO_ENTRIES];
  logic                     hit_any;
  logic                     hit_call;
  logic                     hit_return;
  logic [15:0]              select_next;
  logic [15:0]              select_fall;
  logic [15:0]              next_ptag;

  logic [4:0]               stack_ptr_q;
  logic [15:0]              stack_top_q;
  logic [15:0]              stack_ptag [32];
  logic [4:0]               current_ptr;
  logic [15:0]              current_top;
  logic [15:0]              below_top;
  logic [15:0]              pop_ptag;

  micro_entry_t             w1_data;
  logic                     w1_valid;
  logic                     w1_same;
  logic [MICRO_ENTRIES-1:0] w1_match;
  logic                     w2_valid_q;
  micro_entry_t             w2_data_q;
  logic [MICRO_ENTRIES-1:0] w2_match_q;
  logic [MICRO_ENTRIES-1:0] w2_target;
  logic [MICRO_ENTRIES-1:0] w2_busy;
  logic [MICRO_ENTRIES-1:0] invalid;
  logic [MICRO_ENTRIES-1:0] lowest_invalid;
  logic [MICRO_ENTRIES-1:0] round_robin;
  logic [INDEX_WIDTH-1:0]   round_robin_q;
  logic                     round_robin_advance;

  // Take a restart ahead of the chain; both come from registers
  assign key = restart_valid ? restart_ptag : chain_ptag_q;
  assign go = (restart_valid | chain_valid) & ~stall;

  // Entries
  for (genvar e = 0; e < MICRO_ENTRIES; e++) begin : g_entry
    ftb_micro_entry u_entry (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .write       (entry_write[e]),
      .write_data  (w2_data_q),
      .key         (key),
      .write_key   (w1_data.ptag),
      .return_ptag (stack_top_q),
      .valid       (entry_valid[e]),
      .hit         (hit[e]),
      .write_match (write_match[e]),
      .is_call     (entry_call[e]),
      .is_return   (entry_return[e]),
      .next_ptag   (entry_next[e]),
      .contents    (entry_contents[e])
    );
  end

  // Select the successor tag with the one-hot hit
  always_comb begin
    select_next = '0;
    select_fall = '0;
    for (int e = 0; e < MICRO_ENTRIES; e++) begin
      select_next = select_next | ({16{hit[e]}} & entry_next[e]);
      select_fall = select_fall | ({16{hit[e]}} & entry_contents[e].fall_ptag);
    end
  end

  assign hit_any = |hit;
  assign hit_call = |(hit & entry_call);
  assign hit_return = |(hit & entry_return);
  // Take the restored top on a return hit in a restart cycle, since it arrives late
  assign next_ptag = (restore_valid & hit_return) ? restore_top_ptag : select_next;

  // Advance the chain; a stalled block comes back as a restart
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= go & hit_any;
    end
  end

  always_ff @(posedge clk) begin
    chain_ptag_q <= next_ptag;
  end

  // Partial-tag copy of the return stack; a restart restores it first
  assign current_ptr = restore_valid ? restore_ptr : stack_ptr_q;
  assign current_top = restore_valid ? restore_top_ptag : stack_top_q;
  assign below_top = stack_ptag[current_ptr - 5'd1];

  // Bypass the restored entry that the restart's own push writes this cycle
  assign pop_ptag = (restore_valid & restore_push) ? restore_write_ptag : below_top;

  always_ff @(posedge clk) begin
    if (reset) begin
      stack_ptr_q <= 5'd0;
      stack_top_q <= 16'h0;
    end else if (go & hit_call) begin
      stack_ptr_q <= current_ptr + 5'd1;
      stack_top_q <= select_fall;
    end else if (go & hit_return) begin
      stack_ptr_q <= current_ptr - 5'd1;
      stack_top_q <= pop_ptag;
    end else begin
      stack_ptr_q <= current_ptr;
      stack_top_q <= current_top;
    end
  end

  // Write the top into its slot every cycle, and the checkpoint on a restore
  for (genvar s = 0; s < 32; s++) begin : g_stack
    logic restore_here;
    logic current_here;

    assign restore_here = restore_valid & (restore_write_ptr == 5'(s));
    assign current_here = current_ptr == 5'(s);

    gated_register #(
      .WIDTH (16)
    ) u_slot (
      .clk     (clk),
      .enable  (restore_here | current_here),
      .scan_en (scan_en),
      .d       (restore_here ? restore_write_ptag : current_top),
      .q       (stack_ptag[s])
    );
  end

  // Register the hit for the L1 select
  always_ff @(posedge clk) begin
    hit_q <= hit;
    l1_call <= hit_call;
    l1_return <= hit_return;
    l1_stack_ptr <= current_ptr;
  end

  // Select the entry fields in L1
  always_comb begin
    l1_length = '0;
    l1_exit_type = '0;
    l1_counter = '0;
    l1_target = '0;
    for (int e = 0; e < MICRO_ENTRIES; e++) begin
      l1_length = l1_length | ({4{hit_q[e]}} & entry_contents[e].length);
      l1_exit_type = l1_exit_type | ({3{hit_q[e]}} & entry_contents[e].exit_type);
      l1_counter = l1_counter | ({2{hit_q[e]}} & entry_contents[e].counter);
      l1_target = l1_target | ({47{hit_q[e]}} & entry_contents[e].target);
    end
  end

  assign l1_hit = |hit_q;

  // Take the check's write ahead of the update unit's
  assign update_write_ready = ~check_write_valid;
  assign w1_valid = check_write_valid | update_write_valid;
  assign w1_data = check_write_valid ? check_write_data : update_write_data;

  // Compare the write with every entry and with the write in flight
  assign w2_busy = {MICRO_ENTRIES{w2_valid_q}} & w2_target;
  assign w1_same = w2_valid_q & (w2_data_q.ptag == w1_data.ptag);
  assign w1_match = w1_same ? w2_target : (write_match & ~w2_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      w2_valid_q <= 1'b0;
    end else begin
      w2_valid_q <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      w2_data_q <= w1_data;
      w2_match_q <= w1_match;
    end
  end

  // Overwrite the match, else allocate the lowest invalid entry, else the round-robin one
  assign invalid = ~entry_valid;
  assign lowest_invalid = invalid & (~invalid + MICRO_ENTRIES'(1));
  assign round_robin = MICRO_ENTRIES'(1) << round_robin_q;
  assign w2_target = (|w2_match_q) ? w2_match_q : ((|invalid) ? lowest_invalid : round_robin);
  assign entry_write = {MICRO_ENTRIES{w2_valid_q}} & w2_target;
  assign round_robin_advance = w2_valid_q & ~(|w2_match_q) & ~(|invalid);

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin_q <= '0;
    end else if (round_robin_advance) begin
      round_robin_q <= (round_robin_q == LAST_INDEX) ? '0 : round_robin_q + 1'b1;
    end
  end

  // Events
  assign event_micro_hit = go & hit_any;
  assign event_micro_alloc = w2_valid_q;

  // Check that no two entries share a partial tag
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (hit & (hit - 1'b1)) == '0);

endmodule
