// Way and descriptor of a missed block in the update unit

// The update unit reads the way and descriptor of the update copy only for a block that hit the FTB, so two copies
// that differ only in those fields of missed blocks give the same outputs in every cycle
module proof_update_copy
  import ftb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         be_commit_valid,
  input  logic [5:0]   be_commit_ftq_index,
  input  logic [2:0]   be_commit_exit_type,
  input  logic         be_commit_taken,
  input  logic [3:0]   be_commit_length,
  input  address_t     be_commit_target,
  input  logic [1:0]   be_commit_way_hint,
  input  logic         sweep_done,
  input  logic [3:0]   wb_timeout,
  input  logic         commit_accept,
  input  address_t     copy_start,
  input  logic         copy_ftb_hit,
  input  logic [1:0]   copy_ftb_way,
  input  descriptor_t  copy_descriptor,
  input  logic [1:0]   other_ftb_way,
  input  descriptor_t  other_descriptor,
  input  logic [1:0]   copy_victim,
  input  logic         copy_displaced,
  input  logic [3:0]   bank_busy,
  input  logic         micro_write_ready
);

  typedef struct packed {
    logic         be_commit_ready;
    logic         commit_valid;
    logic [5:0]   commit_index;
    logic         write_valid;
    logic [1:0]   write_bank;
    logic [7:0]   write_row;
    logic [1:0]   write_way;
    descriptor_t  write_data;
    logic         write_allocate;
    logic         micro_write_valid;
    micro_entry_t micro_write_data;
    logic         event_ftb_write;
    logic         event_wb_forced;
  } outputs_t;

  logic     first_q = 1'b1;
  outputs_t design_outputs;
  outputs_t other_outputs;
  logic     registers_equal;

  ftb_update u_design (
    .clk (clk), .reset (reset), .scan_en (1'b0), .be_commit_valid (be_commit_valid),
    .be_commit_ftq_index (be_commit_ftq_index), .be_commit_exit_type (be_commit_exit_type),
    .be_commit_taken (be_commit_taken), .be_commit_length (be_commit_length), .be_commit_target (be_commit_target),
    .be_commit_way_hint (be_commit_way_hint), .be_commit_ready (design_outputs.be_commit_ready),
    .sweep_done (sweep_done), .wb_timeout (wb_timeout), .commit_valid (design_outputs.commit_valid),
    .commit_index (design_outputs.commit_index), .commit_accept (commit_accept), .copy_start (copy_start),
    .copy_ftb_hit (copy_ftb_hit), .copy_ftb_way (copy_ftb_way), .copy_descriptor (copy_descriptor),
    .copy_victim (copy_victim), .copy_displaced (copy_displaced), .bank_busy (bank_busy),
    .write_valid (design_outputs.write_valid), .write_bank (design_outputs.write_bank),
    .write_row (design_outputs.write_row), .write_way (design_outputs.write_way),
    .write_data (design_outputs.write_data), .write_allocate (design_outputs.write_allocate),
    .micro_write_valid (design_outputs.micro_write_valid), .micro_write_data (design_outputs.micro_write_data),
    .micro_write_ready (micro_write_ready), .event_ftb_write (design_outputs.event_ftb_write),
    .event_wb_forced (design_outputs.event_wb_forced)
  );

  ftb_update u_other (
    .clk (clk), .reset (reset), .scan_en (1'b0), .be_commit_valid (be_commit_valid),
    .be_commit_ftq_index (be_commit_ftq_index), .be_commit_exit_type (be_commit_exit_type),
    .be_commit_taken (be_commit_taken), .be_commit_length (be_commit_length), .be_commit_target (be_commit_target),
    .be_commit_way_hint (be_commit_way_hint), .be_commit_ready (other_outputs.be_commit_ready),
    .sweep_done (sweep_done), .wb_timeout (wb_timeout), .commit_valid (other_outputs.commit_valid),
    .commit_index (other_outputs.commit_index), .commit_accept (commit_accept), .copy_start (copy_start),
    .copy_ftb_hit (copy_ftb_hit), .copy_ftb_way (other_ftb_way), .copy_descriptor (other_descriptor),
    .copy_victim (copy_victim), .copy_displaced (copy_displaced), .bank_busy (bank_busy),
    .write_valid (other_outputs.write_valid), .write_bank (other_outputs.write_bank),
    .write_row (other_outputs.write_row), .write_way (other_outputs.write_way),
    .write_data (other_outputs.write_data), .write_allocate (other_outputs.write_allocate),
    .micro_write_valid (other_outputs.micro_write_valid), .micro_write_data (other_outputs.micro_write_data),
    .micro_write_ready (micro_write_ready), .event_ftb_write (other_outputs.event_ftb_write),
    .event_wb_forced (other_outputs.event_wb_forced)
  );

  always_ff @(posedge clk) first_q <= 1'b0;

  // Read the same update copy in both, but for the way and descriptor of a missed block
  always_comb if (copy_ftb_hit) assume (other_ftb_way == copy_ftb_way && other_descriptor == copy_descriptor);

  // Compare every register but the way, the descriptor and the change flag taken from them
  always_comb begin
    registers_equal = 1'b1;
    registers_equal &= u_design.be_commit_ready == u_other.be_commit_ready;
    registers_equal &= u_design.c1_exit_q == u_other.c1_exit_q;
    registers_equal &= u_design.c1_hint_q == u_other.c1_hint_q;
    registers_equal &= u_design.c1_length_q == u_other.c1_length_q;
    registers_equal &= u_design.c1_taken_q == u_other.c1_taken_q;
    registers_equal &= u_design.c1_target_q == u_other.c1_target_q;
    registers_equal &= u_design.c1_valid_q == u_other.c1_valid_q;
    registers_equal &= u_design.c2_exit_q == u_other.c2_exit_q;
    registers_equal &= u_design.c2_hint_q == u_other.c2_hint_q;
    registers_equal &= u_design.c2_length_q == u_other.c2_length_q;
    registers_equal &= u_design.c2_taken_q == u_other.c2_taken_q;
    registers_equal &= u_design.c2_target_q == u_other.c2_target_q;
    registers_equal &= u_design.c2_valid_q == u_other.c2_valid_q;
    registers_equal &= u_design.c3_displaced_q == u_other.c3_displaced_q;
    registers_equal &= u_design.c3_exit_q == u_other.c3_exit_q;
    registers_equal &= u_design.c3_hint_q == u_other.c3_hint_q;
    registers_equal &= u_design.c3_hit_q == u_other.c3_hit_q;
    registers_equal &= u_design.c3_length_q == u_other.c3_length_q;
    registers_equal &= u_design.c3_set_q == u_other.c3_set_q;
    registers_equal &= u_design.c3_start_q == u_other.c3_start_q;
    registers_equal &= u_design.c3_tag_q == u_other.c3_tag_q;
    registers_equal &= u_design.c3_taken_q == u_other.c3_taken_q;
    registers_equal &= u_design.c3_target_q == u_other.c3_target_q;
    registers_equal &= u_design.c3_valid_q == u_other.c3_valid_q;
    registers_equal &= u_design.c3_victim_q == u_other.c3_victim_q;
    registers_equal &= u_design.c4_allocate_q == u_other.c4_allocate_q;
    registers_equal &= u_design.c4_data_q == u_other.c4_data_q;
    registers_equal &= u_design.c4_far_q == u_other.c4_far_q;
    registers_equal &= u_design.c4_hit_q == u_other.c4_hit_q;
    registers_equal &= u_design.c4_older_duplicate_q == u_other.c4_older_duplicate_q;
    registers_equal &= u_design.c4_older_written_q == u_other.c4_older_written_q;
    registers_equal &= u_design.c4_oldest_duplicate_q == u_other.c4_oldest_duplicate_q;
    registers_equal &= u_design.c4_oldest_written_q == u_other.c4_oldest_written_q;
    registers_equal &= u_design.c4_set_q == u_other.c4_set_q;
    registers_equal &= u_design.c4_victim_q == u_other.c4_victim_q;
    registers_equal &= u_design.g_latest.c4_older_match_q == u_other.g_latest.c4_older_match_q;
    registers_equal &= u_design.commit_index == u_other.commit_index;
    registers_equal &= u_design.count_q == u_other.count_q;
    registers_equal &= u_design.head_q == u_other.head_q;
    registers_equal &= u_design.micro_write_data == u_other.micro_write_data;
    registers_equal &= u_design.micro_write_valid == u_other.micro_write_valid;
    registers_equal &= u_design.recent_valid_q == u_other.recent_valid_q;
    registers_equal &= u_design.shifted_q == u_other.shifted_q;
    registers_equal &= u_design.tail_q == u_other.tail_q;
    registers_equal &= u_design.wait_q == u_other.wait_q;
    for (int i = 0; i < 4; i++) registers_equal &= u_design.entry[i] == u_other.entry[i];
    for (int k = 0; k < 8; k++) registers_equal &= u_design.recent_q[k] == u_other.recent_q[k];
    if (u_design.c3_hit_q) begin
      registers_equal &= u_design.c3_way_q == u_other.c3_way_q;
      registers_equal &= u_design.c3_descriptor_q == u_other.c3_descriptor_q;
    end
    if (u_design.c4_hit_q) begin
      registers_equal &= u_design.c4_way_q == u_other.c4_way_q;
      registers_equal &= u_design.c4_changed_q == u_other.c4_changed_q;
    end
  end

  // Start both from one state
  always_comb begin
    if (first_q) begin
      assume (registers_equal);
      assume (u_design.c3_way_q == u_other.c3_way_q && u_design.c3_descriptor_q == u_other.c3_descriptor_q);
      assume (u_design.c4_way_q == u_other.c4_way_q && u_design.c4_changed_q == u_other.c4_changed_q);
    end
  end

  always_comb begin
    assert (design_outputs == other_outputs);
    assert (registers_equal);
  end

endmodule
