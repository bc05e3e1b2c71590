// Return stack, restarts and next-address generation

module ftb_target
  import ftb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // L0 and the selected entry in L1
  input  logic        go,
  input  logic        chain_valid,
  input  logic [15:0] key,
  input  logic        l1_hit,
  input  logic        l1_call,
  input  logic        l1_return,
  input  logic [4:0]  l1_stack_ptr,
  input  logic [3:0]  l1_length,
  input  logic [2:0]  l1_exit_type,
  input  logic        l1_counter_taken,
  input  address_t    l1_target,

  // Restart of the loop
  output logic        restart_valid,
  output logic [15:0] restart_ptag,
  output logic        restore_valid,
  output logic [4:0]  restore_ptr,
  output logic [15:0] restore_top_ptag,
  output logic [4:0]  restore_write_ptr,
  output logic [15:0] restore_write_ptag,
  output logic        restore_push,
  output logic        stall,

  // Backend redirect from the east register, with the kind and length that the FTQ picks for the restore,
  // and its FTQ checkpoint a cycle later
  input  logic        redirect_valid,
  input  address_t    redirect_addr,
  input  logic [2:0]  redirect_kind,
  input  logic [3:0]  redirect_length,
  input  logic [5:0]  redirect_flush_tag,
  input  address_t    checkpoint_start,
  input  logic [4:0]  checkpoint_ptr,
  input  address_t    checkpoint_top,
  input  logic        checkpoint_reset,

  // Override from the check
  input  logic        override,
  input  address_t    override_next,
  input  logic [4:0]  override_ptr,
  input  address_t    override_top,
  input  logic        override_push,
  input  logic        override_pop,
  input  address_t    override_push_value,
  input  logic [5:0]  override_tag,

  // Queue space
  input  logic [5:0]  occupancy,
  input  logic [2:0]  stages_valid,

  // L1 block
  output logic        kill,
  output logic        l1_valid,
  output address_t    l1_start,
  output logic [5:0]  l1_tag,
  output logic [3:0]  l1_chain_length,
  output address_t    l1_chain_next,
  output address_t    l1_stack_top,

  // Direction predictor
  output logic        dp_req_valid,
  output address_t    dp_req_addr,
  output logic [5:0]  dp_req_tag,
  output logic        dp_flush,
  output logic [5:0]  dp_flush_tag,

  // Events
  output logic        event_lookup,
  output logic        event_override
);

  logic        resume;
  logic        hold;
  address_t    restart_addr_q;
  address_t    restart_addr_d;
  logic [15:0] restart_ptag_d;
  logic        from_redirect_q;
  logic [2:0]  redirect_kind_q;
  logic [3:0]  redirect_length_q;
  logic [4:0]  override_ptr_q;
  address_t    override_top_q;
  logic        override_push_q;
  logic        override_pop_q;
  address_t    override_push_value_q;

  logic        take_checkpoint;
  logic        take_override;
  logic [4:0]  checkpoint_ptr_any;
  address_t    checkpoint_top_any;
  logic        push_any;
  logic        pop_any;
  address_t    push_value_any;
  address_t    top_after;

  address_t    stack_top_q;
  address_t    stack_address [32];
  logic [4:0]  read_ptr;
  address_t    below_top;
  logic [4:0]  write_ptr;
  logic        write_any;
  address_t    write_value;

  logic [3:0]  length;
  logic        taken;
  address_t    taken_target;
  address_t    fall;
  address_t    next;
  logic [6:0]  inflight;

  // Kill L1 to L4 on an override or a redirect
  assign kill = override | redirect_valid;

  // Resume after an L0 miss with the sequential successor
  assign resume = l1_valid & ~l1_hit;

  // Hold a stalled L0 block as a restart, so the loop register needs no enable
  assign hold = stall & (restart_valid | chain_valid);

  // Register the restart; a redirect beats an override, which beats a resume
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_valid <= 1'b0;
      restore_valid <= 1'b0;
    end else begin
      restart_valid <= kill | resume | hold;
      restore_valid <= kill;
    end
  end

  always_comb begin
    if (redirect_valid) begin
      restart_addr_d = redirect_addr;
    end else if (override) begin
      restart_addr_d = override_next;
    end else if (resume | ~restart_valid) begin
      restart_addr_d = next;
    end else begin
      restart_addr_d = restart_addr_q;
    end
  end

  // Hash each source before the select, so the late override only drives a mux
  always_comb begin
    if (redirect_valid) begin
      restart_ptag_d = partial_tag(redirect_addr);
    end else if (override) begin
      restart_ptag_d = partial_tag(override_next);
    end else if (resume) begin
      restart_ptag_d = partial_tag(next);
    end else begin
      restart_ptag_d = key;
    end
  end

  always_ff @(posedge clk) begin
    restart_addr_q <= restart_addr_d;
    restart_ptag <= restart_ptag_d;
    from_redirect_q <= redirect_valid;
    redirect_kind_q <= redirect_kind;
    redirect_length_q <= redirect_length;
    override_ptr_q <= override_ptr;
    override_top_q <= override_top;
    override_push_q <= override_push;
    override_pop_q <= override_pop;
    override_push_value_q <= override_push_value;
  end

  // Pick the checkpoint and the restarting block's own push or pop
  // Slot 63 holds no checkpoint before its first write, so a redirect naming it selects neither source, which
  // gives the reset state, and neither pushes nor pops. The selects come from flops, ahead of the copy data.
  assign take_checkpoint = from_redirect_q & ~checkpoint_reset;
  assign take_override = ~from_redirect_q;
  assign checkpoint_ptr_any = ({5{take_checkpoint}} & checkpoint_ptr) | ({5{take_override}} & override_ptr_q);
  assign checkpoint_top_any = ({47{take_checkpoint}} & checkpoint_top) | ({47{take_override}} & override_top_q);
  assign push_any = from_redirect_q ? (take_checkpoint & (redirect_kind_q == EXIT_CALL)) : override_push_q;
  assign pop_any = from_redirect_q ? (take_checkpoint & (redirect_kind_q == EXIT_RETURN)) : override_pop_q;
  assign push_value_any = from_redirect_q ? fall_through(checkpoint_start, redirect_length_q) : override_push_value_q;

  always_comb begin
    if (push_any) begin
      restore_ptr = checkpoint_ptr_any + 5'd1;
      top_after = push_value_any;
    end else if (pop_any) begin
      restore_ptr = checkpoint_ptr_any - 5'd1;
      top_after = below_top;
    end else begin
      restore_ptr = checkpoint_ptr_any;
      top_after = checkpoint_top_any;
    end
  end

  // Hand the restored state to the partial-tag copy
  assign restore_top_ptag = partial_tag(top_after);
  assign restore_write_ptr = checkpoint_ptr_any;
  assign restore_write_ptag = partial_tag(checkpoint_top_any);
  assign restore_push = push_any;

  // Read below the top; L1 is empty in a restore cycle, so both share one port
  assign read_ptr = (restore_valid ? checkpoint_ptr_any : l1_stack_ptr) - 5'd1;
  assign below_top = stack_address[read_ptr];

  // Write the top into its slot, or the checkpoint on a restore
  assign write_any = restore_valid | l1_valid;
  assign write_ptr = restore_valid ? checkpoint_ptr_any : l1_stack_ptr;
  assign write_value = restore_valid ? checkpoint_top_any : stack_top_q;

  for (genvar s = 0; s < 32; s++) begin : g_stack
    gated_register #(
      .WIDTH (47)
    ) u_slot (
      .clk     (clk),
      .enable  (write_any & (write_ptr == 5'(s))),
      .scan_en (scan_en),
      .d       (write_value),
      .q       (stack_address[s])
    );
  end

  // Push the fall-through on a call, pop on a return
  always_ff @(posedge clk) begin
    if (reset) begin
      stack_top_q <= '0;
    end else if (restore_valid) begin
      stack_top_q <= top_after;
    end else if (l1_valid & l1_call) begin
      stack_top_q <= fall;
    end else if (l1_valid & l1_return) begin
      stack_top_q <= below_top;
    end
  end

  // Form the L1 block's successor from the selected entry, or the sequential block
  assign length = l1_hit ? l1_length : default_length(l1_start[4:0]);
  assign taken = l1_hit & ((l1_exit_type == EXIT_COND) ? l1_counter_taken : (l1_exit_type != EXIT_FALL));
  assign taken_target = l1_return ? stack_top_q : l1_target;
  assign fall = fall_through(l1_start, length);
  assign next = taken ? taken_target : fall;

  assign l1_chain_length = length;
  assign l1_chain_next = next;
  assign l1_stack_top = stack_top_q;

  // Register the L1 block
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
      l1_tag <= 6'd0;
    end else begin
      l1_valid <= go & ~kill;
      l1_tag <= l1_tag + {5'd0, l1_valid};
    end
  end

  // Keep the start address while L1 is empty; a copy drives the predictor port
  always_ff @(posedge clk) begin
    if (restart_valid) begin
      l1_start <= restart_addr_q;
      dp_req_addr <= restart_addr_q;
    end else if (l1_valid) begin
      l1_start <= next;
      dp_req_addr <= next;
    end
  end

  assign dp_req_valid = l1_valid;
  assign dp_req_tag = l1_tag;

  // Count blocks that will need a queue slot and stop the loop before it overflows
  assign inflight = {1'b0, occupancy} + {6'd0, go} + {6'd0, l1_valid} + {6'd0, stages_valid[0]} + {6'd0, stages_valid[1]} + {6'd0, stages_valid[2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= inflight >= 7'd63;
    end
  end

  // Flush the predictor on every override and redirect
  always_ff @(posedge clk) begin
    if (reset) begin
      dp_flush <= 1'b0;
    end else begin
      dp_flush <= kill;
    end
  end

  always_ff @(posedge clk) begin
    if (kill) begin
      dp_flush_tag <= redirect_valid ? redirect_flush_tag : override_tag;
    end
  end

  // Events
  assign event_lookup = l1_valid;
  assign event_override = override & ~redirect_valid;

endmodule
