// Fetch target queue

module ftq
  import ftb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Confirmed block from the check
  input  logic        enqueue,
  input  address_t    enqueue_start,
  input  logic [3:0]  enqueue_length,
  input  logic [2:0]  enqueue_exit_type,
  input  logic        enqueue_taken,
  input  address_t    enqueue_next,
  input  logic [1:0]  enqueue_way_hint,
  input  logic        enqueue_page_cross,
  input  logic        enqueue_ftb_hit,
  input  logic [1:0]  enqueue_ftb_way,
  input  descriptor_t enqueue_descriptor,
  input  logic [1:0]  enqueue_victim,
  input  logic        enqueue_displaced,
  input  logic [4:0]  enqueue_stack_ptr,
  input  address_t    enqueue_stack_top,
  input  logic [5:0]  enqueue_tag,

  // Backend redirect from the east register
  input  logic        redirect_valid,
  input  logic [5:0]  redirect_index,
  input  logic [2:0]  redirect_kind,
  input  logic [3:0]  redirect_length,
  output logic [5:0]  redirect_flush_tag,
  output logic [2:0]  restore_kind,
  output logic [3:0]  restore_length,
  output address_t    checkpoint_start,
  output logic [4:0]  checkpoint_ptr,
  output address_t    checkpoint_top,
  output logic        checkpoint_reset,
  output logic        redirect_apply,
  output logic [5:0]  redirect_apply_index,

  // Commit of the head
  input  logic        commit_valid,
  input  logic [5:0]  commit_index,
  output logic        commit_accept,
  output address_t    copy_start,
  output logic        copy_ftb_hit,
  output logic [1:0]  copy_ftb_way,
  output descriptor_t copy_descriptor,
  output logic [1:0]  copy_victim,
  output logic        copy_displaced,

  // Fetch output
  output logic        fetch_valid,
  output logic [5:0]  fetch_ftq_index,
  output address_t    fetch_start_addr,
  output logic [3:0]  fetch_length,
  output logic [2:0]  fetch_exit_type,
  output logic        fetch_taken,
  output address_t    fetch_next_addr,
  output logic [1:0]  fetch_way_hint,
  output logic        fetch_page_cross,
  output logic        fetch_flush,
  output logic [5:0]  fetch_flush_index,
  input  logic        fetch_ready,

  // Prefetch walker
  input  logic        prefetch_read,
  input  logic [5:0]  prefetch_index,
  output logic [41:0] prefetch_line,
  output logic [5:0]  head,
  output logic [5:0]  fetch_pointer,
  output logic [5:0]  enqueue_pointer,

  output logic [5:0]  occupancy,

  // Events
  output logic        event_enqueue,
  output logic        event_fetch,
  output logic        event_commit
);

  localparam int FETCH_WIDTH = 6 + 105;

  logic [5:0]   head_q;
  logic [5:0]   enqueue_q;
  logic [5:0]   read_q;
  logic [5:0]   fetch_next_q;
  logic [5:0]   tag_q [64];
  logic         redirect_apply_q;
  logic [5:0]   redirect_apply_index_q;
  logic         commit_passes;
  logic [5:0]   named_index;
  logic         reserved_unwritten_q;
  logic         checkpoint_reset_q;
  logic [5:0]   last_committed;
  logic [5:0]   head_next;
  logic         names_last;
  logic         younger_present;
  logic         younger_beyond;
  logic         after_held;
  logic         read_after;
  logic [5:0]   checkpoint_index;
  logic         after_state_held_q;
  logic         newest_push_q;
  logic         newest_pop_q;
  logic [3:0]   newest_length_q;

  logic [127:0] fetch_write;
  logic [127:0] fetch_read;
  logic [63:0]  prefetch_write;
  logic [63:0]  prefetch_word;
  logic [127:0] update_write;
  logic [127:0] update_read;
  logic [127:0] redirect_write;
  logic [127:0] redirect_read;

  logic         issue;
  logic         inflight_q;
  logic [5:0]   inflight_index_q;
  logic [1:0]   buffered;
  logic         handover;
  logic [1:0]   pending;
  logic         room;
  logic [FETCH_WIDTH-1:0] arrival;
  logic [FETCH_WIDTH-1:0] head_entry;

  logic [5:0]   distance_index;
  logic [5:0]   distance_fetch;
  logic [5:0]   restart_slot;
  logic         fetch_beyond;

  // Pack the copies
  assign fetch_write = {23'd0, enqueue_page_cross, enqueue_way_hint, enqueue_next, enqueue_taken, enqueue_exit_type, enqueue_length, enqueue_start};
  assign prefetch_write = {22'd0, enqueue_start[46:5]};
  assign update_write = {11'd0, enqueue_displaced, enqueue_victim, enqueue_descriptor, enqueue_ftb_way, enqueue_ftb_hit, enqueue_start};
  assign redirect_write = {29'd0, enqueue_stack_top, enqueue_stack_ptr, enqueue_start};

  // Copies, each written once at enqueue and read by its own reader
  regfile_ftq u_fetch_lo (
    .clk           (clk),
    .write_enable  (enqueue),
    .write_address (enqueue_q),
    .write_data    (fetch_write[63:0]),
    .read_enable   (issue),
    .read_address  (read_q),
    .read_data     (fetch_read[63:0])
  );

  regfile_ftq u_fetch_hi (
    .clk           (clk),
    .write_enable  (enqueue),
    .write_address (enqueue_q),
    .write_data    (fetch_write[127:64]),
    .read_enable   (issue),
    .read_address  (read_q),
    .read_data     (fetch_read[127:64])
  );

  regfile_ftq u_prefetch_copy (
    .clk           (clk),
    .write_enable  (enqueue),
    .write_address (enqueue_q),
    .write_data    (prefetch_write),
    .read_enable   (prefetch_read),
    .read_address  (prefetch_index),
    .read_data     (prefetch_word)
  );

  regfile_ftq u_update_lo (
    .clk           (clk),
    .write_enable  (enqueue),
    .write_address (enqueue_q),
    .write_data    (update_write[63:0]),
    .read_enable   (commit_accept),
    .read_address  (commit_index),
    .read_data     (update_read[63:0])
  );

  regfile_ftq u_update_hi (
    .clk           (clk),
    .write_enable  (enqueue),
    .write_address (enqueue_q),
    .write_data    (update_write[127:64]),
    .read_enable   (commit_accept),
    .read_address  (commit_index),
    .read_data     (update_read[127:64])
  );

  regfile_ftq u_redirect_lo (
    .clk           (clk),
    .write_enable  (enqueue),
    .write_address (enqueue_q),
    .write_data    (redirect_write[63:0]),
    .read_enable   (redirect_valid),
    .read_address  (checkpoint_index),
    .read_data     (redirect_read[63:0])
  );

  regfile_ftq u_redirect_hi (
    .clk           (clk),
    .write_enable  (enqueue),
    .write_address (enqueue_q),
    .write_data    (redirect_write[127:64]),
    .read_enable   (redirect_valid),
    .read_address  (checkpoint_index),
    .read_data     (redirect_read[127:64])
  );

  // Unpack what the readers use
  assign prefetch_line = prefetch_word[41:0];
  assign copy_start = update_read[46:0];
  assign copy_ftb_hit = update_read[47];
  assign copy_ftb_way = update_read[49:48];
  assign copy_descriptor = update_read[113:50];
  assign copy_victim = update_read[115:114];
  assign copy_displaced = update_read[116];
  assign checkpoint_start = redirect_read[46:0];
  assign checkpoint_ptr = redirect_read[51:47];
  assign checkpoint_top = redirect_read[98:52];
  assign checkpoint_reset = checkpoint_reset_q;

  // Keep each slot's predictor tag in flops, since the flush tag leaves a flop one cycle after the redirect register
  for (genvar s = 0; s < 63; s++) begin : g_tag
    always_ff @(posedge clk) begin
      if (enqueue & (enqueue_q == 6'(s))) begin
        tag_q[s] <= enqueue_tag;
      end
    end
  end

  // Start with slot 63 as the last committed, holding the tag before the first request
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_q[63] <= 6'h3f;
    end else if (enqueue & (enqueue_q == 6'd63)) begin
      tag_q[63] <= enqueue_tag;
    end
  end

  // Retire the head; a commit that names another slot, or an empty queue, is ignored
  assign commit_accept = commit_valid & (commit_index == head_q) & (head_q != enqueue_q);

  // A redirect that names the last committed slot in the cycle of a commit names the committed slot.
  // That commit is accepted here, one cycle after both handshakes, so both tags are read and the late
  // decision only picks one of them.
  assign last_committed = head_q - 6'd1;
  assign head_next = head_q + 6'd1;
  assign names_last = redirect_index == last_committed;
  assign commit_passes = commit_accept & names_last;
  assign named_index = commit_passes ? head_q : redirect_index;
  assign redirect_flush_tag = commit_passes ? tag_q[head_q] : tag_q[redirect_index];

  // Look for blocks after the head, with the enqueue pointer as a redirect of the previous cycle sets it
  assign younger_present = redirect_apply_q ? (redirect_apply_index_q != last_committed) : (head_q != enqueue_q);
  assign younger_beyond = redirect_apply_q ? (redirect_apply_index_q != head_q) : (head_next != enqueue_q);

  // Read the stack after the last committed block from the next slot's checkpoint, where that slot was
  // written after the block's own enqueue or redirect. The backend's kind for such a redirect describes no
  // exit of that block, so it is not applied.
  assign after_held = commit_accept ? younger_beyond : (younger_present | after_state_held_q);
  assign read_after = names_last & after_held;

  always_comb begin
    if (~names_last) begin
      checkpoint_index = redirect_index;
    end else if (commit_accept) begin
      checkpoint_index = younger_beyond ? head_next : head_q;
    end else begin
      checkpoint_index = after_held ? head_q : redirect_index;
    end
  end

  // Pick the exit that the restore applies on top of the checkpoint
  // A redirect of an uncommitted slot brings its own. With no later slot to read, the last committed block
  // is the newest one, and its own resolved exit is taken from the registers below.
  always_comb begin
    if (~names_last) begin
      restore_kind = redirect_kind;
      restore_length = redirect_length;
    end else if (read_after) begin
      restore_kind = EXIT_FALL;
      restore_length = redirect_length;
    end else begin
      restore_kind = newest_push_q ? EXIT_CALL : (newest_pop_q ? EXIT_RETURN : EXIT_FALL);
      restore_length = newest_length_q;
    end
  end

  // Keep the newest block's resolved stack action and length
  // A redirect outranks an enqueue in its own cycle, whose block it discards.
  always_ff @(posedge clk) begin
    if (reset) begin
      newest_push_q <= 1'b0;
      newest_pop_q <= 1'b0;
    end else if (redirect_valid) begin
      if (~names_last) begin
        newest_push_q <= redirect_kind == EXIT_CALL;
        newest_pop_q <= redirect_kind == EXIT_RETURN;
      end
    end else if (enqueue) begin
      newest_push_q <= enqueue_exit_type == EXIT_CALL;
      newest_pop_q <= enqueue_exit_type == EXIT_RETURN;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_valid) begin
      if (~names_last) begin
        newest_length_q <= redirect_length;
      end
    end else if (enqueue) begin
      newest_length_q <= enqueue_length;
    end
  end

  // Mark that the slot after the newest block still holds the stack after that block
  // It stays so until the next enqueue rewrites that slot. A block enqueued in the redirect cycle itself is
  // discarded, and when it writes that slot it is the first block after the last restart, whose checkpoint
  // is the same state.
  always_ff @(posedge clk) begin
    if (reset) begin
      after_state_held_q <= 1'b0;
    end else if (redirect_valid) begin
      after_state_held_q <= read_after;
    end else if (enqueue) begin
      after_state_held_q <= 1'b0;
    end
  end

  // Mark slot 63's redirect copy unwritten until its first enqueue, so that it reads as the reset checkpoint
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_unwritten_q <= 1'b1;
    end else if (enqueue & (enqueue_q == 6'd63)) begin
      reserved_unwritten_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checkpoint_reset_q <= 1'b0;
    end else if (redirect_valid) begin
      checkpoint_reset_q <= reserved_unwritten_q & (checkpoint_index == 6'd63);
    end
  end

  // Measure the named slot from the last committed one and fetch's slot from the head.
  // A full queue's enqueue slot is its last committed slot, so one base for both would wrap.
  assign distance_index = redirect_apply_index_q - head_q + 6'd1;
  assign distance_fetch = fetch_next_q - head_q;
  assign fetch_beyond = distance_fetch > distance_index;
  assign restart_slot = fetch_beyond ? redirect_apply_index_q + 6'd1 : fetch_next_q;

  // Register the redirect again beside the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      redirect_apply_q <= 1'b0;
      fetch_flush <= 1'b0;
    end else begin
      redirect_apply_q <= redirect_valid;
      fetch_flush <= redirect_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_valid) begin
      redirect_apply_index_q <= named_index;
      fetch_flush_index <= named_index;
    end
  end

  assign redirect_apply = redirect_apply_q;
  assign redirect_apply_index = redirect_apply_index_q;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 6'd0;
      enqueue_q <= 6'd0;
      read_q <= 6'd0;
      fetch_next_q <= 6'd0;
    end else begin
      head_q <= head_q + {5'd0, commit_accept};
      if (redirect_apply_q) begin
        enqueue_q <= redirect_apply_index_q + 6'd1;
        read_q <= restart_slot;
        fetch_next_q <= restart_slot;
      end else begin
        enqueue_q <= enqueue_q + {5'd0, enqueue};
        read_q <= read_q + {5'd0, issue};
        fetch_next_q <= fetch_next_q + {5'd0, handover};
      end
    end
  end

  assign occupancy = enqueue_q - head_q;
  assign head = head_q;
  assign fetch_pointer = fetch_next_q;
  assign enqueue_pointer = enqueue_q;

  // Read ahead into a two-entry buffer, one read in flight; a redirect drops both
  assign handover = fetch_valid & fetch_ready;
  assign pending = buffered + {1'b0, inflight_q};
  assign room = (pending < 2'd2) | ((pending == 2'd2) & handover);
  assign issue = room & (read_q != enqueue_q) & ~redirect_valid & ~redirect_apply_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_index_q <= read_q;
    end
  end

  assign arrival = {inflight_index_q, fetch_read[104:0]};

  stream_buffer #(
    .WIDTH (FETCH_WIDTH)
  ) u_fetch_buffer (
    .clk          (clk),
    .reset        (reset),
    .flush        (redirect_valid),
    .drop_waiting (1'b0),
    .push         (inflight_q & ~redirect_valid),
    .push_data    (arrival),
    .ready        (fetch_ready),
    .valid        (fetch_valid),
    .data         (head_entry),
    .count        (buffered)
  );

  assign fetch_ftq_index = head_entry[110:105];
  assign fetch_page_cross = head_entry[104];
  assign fetch_way_hint = head_entry[103:102];
  assign fetch_next_addr = head_entry[101:55];
  assign fetch_taken = head_entry[54];
  assign fetch_exit_type = head_entry[53:51];
  assign fetch_length = head_entry[50:47];
  assign fetch_start_addr = head_entry[46:0];

  // Events
  assign event_enqueue = enqueue;
  assign event_fetch = handover;
  assign event_commit = commit_accept;

  // Check that the queue never takes a block into the reserved slot
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(enqueue & (occupancy == 6'd63)));

endmodule
