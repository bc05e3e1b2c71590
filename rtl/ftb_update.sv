// Commit intake, FTB update and write buffer

module ftb_update
  import ftb_pkg::*;
#(
  // A recent write counts only while no later one of the 8 wrote its set and way; 0 gives release 3.0's rule
  parameter bit LATEST_WRITE_ONLY = 1'b1
)
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Backend commit
  input  logic         be_commit_valid,
  input  logic [5:0]   be_commit_ftq_index,
  input  logic [2:0]   be_commit_exit_type,
  input  logic         be_commit_taken,
  input  logic [3:0]   be_commit_length,
  input  address_t     be_commit_target,
  input  logic [1:0]   be_commit_way_hint,
  output logic         be_commit_ready,

  input  logic         sweep_done,
  input  logic [3:0]   wb_timeout,

  // FTQ head and update copy
  output logic         commit_valid,
  output logic [5:0]   commit_index,
  input  logic         commit_accept,
  input  address_t     copy_start,
  input  logic         copy_ftb_hit,
  input  logic [1:0]   copy_ftb_way,
  input  descriptor_t  copy_descriptor,
  input  logic [1:0]   copy_victim,
  input  logic         copy_displaced,

  // FTB write
  input  logic [3:0]   bank_busy,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [1:0]   write_way,
  output descriptor_t  write_data,
  output logic         write_allocate,

  // Micro-buffer allocation of far targets
  output logic         micro_write_valid,
  output micro_entry_t micro_write_data,
  input  logic         micro_write_ready,

  // Events
  output logic         event_ftb_write,
  output logic         event_wb_forced
);

  // Write buffer entry
  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  row;
    logic [1:0]  way;
    logic        allocate;
    descriptor_t data;
  } buffered_t;

  // Recent write, kept for allocations
  typedef struct packed {
    logic [9:0]  set;
    logic [11:0] tag;
    logic [1:0]  way;
  } recent_t;

  localparam int RECENT = 8;

  logic        c1_valid_q;
  logic [2:0]  c1_exit_q;
  logic        c1_taken_q;
  logic [3:0]  c1_length_q;
  address_t    c1_target_q;
  logic [1:0]  c1_hint_q;
  logic        c2_valid_q;
  logic [2:0]  c2_exit_q;
  logic        c2_taken_q;
  logic [3:0]  c2_length_q;
  address_t    c2_target_q;
  logic [1:0]  c2_hint_q;
  logic        c3_valid_q;
  logic [2:0]  c3_exit_q;
  logic        c3_taken_q;
  logic [3:0]  c3_length_q;
  address_t    c3_target_q;
  logic [1:0]  c3_hint_q;
  address_t    c3_start_q;
  logic [9:0]  c3_set_q;
  logic [11:0] c3_tag_q;
  logic        c3_hit_q;
  logic [1:0]  c3_way_q;
  descriptor_t c3_descriptor_q;
  logic [1:0]  c3_victim_q;
  logic        c3_displaced_q;

  logic [9:0]  set;
  logic [11:0] tag;
  logic [2:0]  exit_type;
  logic        no_target;
  descriptor_t merged;
  descriptor_t stored;
  logic        far;
  logic        sequential;
  logic        older_duplicate;
  logic        oldest_duplicate;
  logic [3:0]  older_written;
  logic [3:0]  oldest_written;

  logic        c4_hit_q;
  logic        c4_allocate_q;
  logic        c4_far_q;
  logic        c4_changed_q;
  logic [9:0]  c4_set_q;
  logic [1:0]  c4_way_q;
  logic [1:0]  c4_victim_q;
  descriptor_t c4_data_q;
  logic        c4_older_duplicate_q;
  logic        c4_oldest_duplicate_q;
  logic [3:0]  c4_older_written_q;
  logic [3:0]  c4_oldest_written_q;
  logic        shifted_q;

  logic [RECENT-1:0] recent_valid_q;
  logic [RECENT-1:0] recent_kept;
  recent_t     recent_q [RECENT];
  logic        newest_same_set;
  logic        newest_cancels;
  logic        duplicate;
  logic [3:0]  written;
  logic [3:0]  free;
  logic [1:0]  lowest_free;
  logic [1:0]  allocate_way;
  logic        buffered_match;
  descriptor_t buffered_data;
  logic        changed;
  logic        insert;

  buffered_t   entry [4];
  buffered_t   insert_entry;
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic [2:0]  count_next;
  logic [3:0]  wait_q;
  logic [3:0]  timeout;
  logic        full;
  logic        head_present;
  logic        bank_free;
  logic        due;

  // Accept a commit at the east edge
  // The registered ready leaves out the raw reset pin, which gates only the port. A commit taken as the pin
  // falls is cleared by the synchronized reset two cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= be_commit_valid & be_commit_ready;
    end
  end

  always_ff @(posedge clk) begin
    commit_index <= be_commit_ftq_index;
    c1_exit_q <= (be_commit_exit_type > EXIT_INDIRECT) ? EXIT_INDIRECT : be_commit_exit_type;
    c1_taken_q <= be_commit_taken;
    c1_length_q <= be_commit_length;
    c1_target_q <= be_commit_target;
    c1_hint_q <= be_commit_way_hint;
  end

  // Ask the FTQ to retire its head and read the update copy
  assign commit_valid = c1_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid_q <= 1'b0;
      c3_valid_q <= 1'b0;
    end else begin
      c2_valid_q <= commit_accept;
      c3_valid_q <= c2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    c2_exit_q <= c1_exit_q;
    c2_taken_q <= c1_taken_q;
    c2_length_q <= c1_length_q;
    c2_target_q <= c1_target_q;
    c2_hint_q <= c1_hint_q;
    c3_exit_q <= c2_exit_q;
    c3_taken_q <= c2_taken_q;
    c3_length_q <= c2_length_q;
    c3_target_q <= c2_target_q;
    c3_hint_q <= c2_hint_q;
  end

  // Capture the update copy as it arrives, with its set and tag
  always_ff @(posedge clk) begin
    if (c2_valid_q) begin
      c3_start_q <= copy_start;
      c3_set_q <= set_index(copy_start);
      c3_tag_q <= start_tag(copy_start);
      c3_hit_q <= copy_ftb_hit;
      c3_way_q <= copy_ftb_way;
      c3_descriptor_q <= copy_descriptor;
      c3_victim_q <= copy_victim;
      c3_displaced_q <= copy_displaced;
    end
  end

  // Merge the commit into a descriptor; returns and fall-throughs keep no target
  assign set = c3_set_q;
  assign tag = c3_tag_q;
  assign exit_type = c3_exit_q;
  assign no_target = (exit_type == EXIT_FALL) | (exit_type == EXIT_RETURN);

  assign merged.valid = 1'b1;
  assign merged.tag = tag;
  assign merged.length = c3_length_q;
  assign merged.exit_type = exit_type;
  assign merged.target = no_target ? 41'd0 : c3_target_q[40:0];
  assign merged.way_hint = c3_hint_q;
  assign merged.page_cross = ~no_target & (c3_target_q[46:11] != c3_start_q[46:11]);

  assign far = ~no_target & (c3_target_q[46:41] != c3_start_q[46:41]);
  assign sequential = (exit_type == EXIT_FALL) & (c3_length_q == default_length(c3_start_q[4:0]));

  // See the newest buffered write to the hit way
  always_comb begin
    stored = c3_descriptor_q;
    for (int p = 0; p < 4; p++) begin
      logic [1:0] slot;
      slot = head_q + 2'(p);
      if ((3'(p) < count_q) & (entry[slot].bank == set[1:0]) & (entry[slot].row == set[9:2])
          & (entry[slot].way == c3_way_q)) begin
        stored = entry[slot].data;
      end
    end
  end

  // Compare the set and tag with the recent writes; the oldest is kept apart for a shift in between
  always_comb begin
    older_duplicate = 1'b0;
    oldest_duplicate = 1'b0;
    older_written = 4'd0;
    oldest_written = 4'd0;
    for (int k = 0; k < RECENT; k++) begin
      logic same_set;
      same_set = recent_valid_q[k] & (recent_q[k].set == set);
      if (k < RECENT - 1) begin
        older_duplicate = older_duplicate | (same_set & (recent_q[k].tag == tag));
        older_written[recent_q[k].way] = older_written[recent_q[k].way] | same_set;
      end else begin
        oldest_duplicate = same_set & (recent_q[k].tag == tag);
        oldest_written[recent_q[k].way] = same_set;
      end
    end
  end

  // Register the commit's decision inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      c4_hit_q <= 1'b0;
      c4_allocate_q <= 1'b0;
    end else begin
      c4_hit_q <= c3_valid_q & ~c3_displaced_q & c3_hit_q;
      c4_allocate_q <= c3_valid_q & ~c3_displaced_q & ~c3_hit_q & ~far & ~sequential;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid_q) begin
      c4_far_q <= far;
      c4_changed_q <= merged != stored;
      c4_set_q <= set;
      c4_way_q <= c3_way_q;
      c4_victim_q <= c3_victim_q;
      c4_data_q <= {~far, merged[62:0]};
      c4_older_duplicate_q <= older_duplicate;
      c4_oldest_duplicate_q <= oldest_duplicate;
      c4_older_written_q <= older_written;
      c4_oldest_written_q <= oldest_written;
    end
  end

  // Add the write inserted last cycle, which has pushed the oldest recent write out
  assign newest_same_set = recent_valid_q[0] & (recent_q[0].set == c4_set_q);

  always_comb begin
    if (shifted_q) begin
      duplicate = (c4_older_duplicate_q & ~newest_cancels) | (newest_same_set & (recent_q[0].tag == c4_data_q.tag));
      written = c4_older_written_q;
      written[recent_q[0].way] = written[recent_q[0].way] | newest_same_set;
      if (LATEST_WRITE_ONLY & (recent_q[0].set == c4_set_q)) begin
        written[recent_q[0].way] = recent_valid_q[0];
      end
    end else begin
      duplicate = c4_older_duplicate_q | c4_oldest_duplicate_q;
      written = c4_older_written_q | c4_oldest_written_q;
    end
  end

  // End a record when a later write reaches its set and way, and cancel a match that the write in between ended
  if (LATEST_WRITE_ONLY) begin : g_latest
    logic [3:0] older_match;
    logic [3:0] c4_older_match_q;
    logic [3:0] other_ways;

    always_comb begin
      older_match = 4'd0;
      for (int k = 0; k < RECENT - 1; k++) begin
        older_match[recent_q[k].way] = older_match[recent_q[k].way]
            | (recent_valid_q[k] & (recent_q[k].set == set) & (recent_q[k].tag == tag));
      end
    end

    always_ff @(posedge clk) begin
      if (c3_valid_q) begin
        c4_older_match_q <= older_match;
      end
    end

    always_comb begin
      for (int k = 0; k < RECENT; k++) begin
        recent_kept[k] = ~((recent_q[k].set == c4_set_q) & (recent_q[k].way == insert_entry.way));
      end
    end

    assign other_ways = c4_older_match_q & ~(4'd1 << recent_q[0].way);
    assign newest_cancels = (recent_q[0].set == c4_set_q) & c4_older_match_q[recent_q[0].way] & (other_ways == 4'd0);
  end else begin : g_every_write
    assign recent_kept = '1;
    assign newest_cancels = 1'b0;
  end

  // Take the recorded victim unless a recent write holds it, else the lowest way free of them
  assign free = ~written;
  assign lowest_free = free[0] ? 2'd0 : (free[1] ? 2'd1 : (free[2] ? 2'd2 : 2'd3));
  assign allocate_way = (free[c4_victim_q] | (free == 4'd0)) ? c4_victim_q : lowest_free;

  // See a write buffered since, which is newer still
  always_comb begin
    buffered_match = 1'b0;
    buffered_data = c4_data_q;
    for (int p = 0; p < 4; p++) begin
      logic [1:0] slot;
      slot = head_q + 2'(p);
      if ((3'(p) < count_q) & (entry[slot].bank == c4_set_q[1:0]) & (entry[slot].row == c4_set_q[9:2])
          & (entry[slot].way == c4_way_q)) begin
        buffered_match = 1'b1;
        buffered_data = entry[slot].data;
      end
    end
  end

  assign changed = buffered_match ? (c4_data_q != buffered_data) : c4_changed_q;

  // Write the hit way on a change or invalid for a far target, or allocate a way on a miss.
  // A lookup that a write displaced learns nothing, so that forced writes cannot feed each other.
  assign insert = (c4_hit_q & (c4_far_q | changed)) | (c4_allocate_q & ~duplicate);

  assign insert_entry.bank = c4_set_q[1:0];
  assign insert_entry.row = c4_set_q[9:2];
  assign insert_entry.way = c4_hit_q ? c4_way_q : allocate_way;
  assign insert_entry.allocate = ~c4_hit_q;
  assign insert_entry.data = c4_data_q;

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    gated_register #(
      .WIDTH ($bits(buffered_t))
    ) u_entry (
      .clk     (clk),
      .enable  (insert & (tail_q == 2'(i))),
      .scan_en (scan_en),
      .d       (insert_entry),
      .q       (entry[i])
    );
  end

  // Remember every write put into the buffer; a write that invalidates a way matches nothing
  always_ff @(posedge clk) begin
    if (reset) begin
      shifted_q <= 1'b0;
      recent_valid_q <= '0;
    end else begin
      shifted_q <= insert;
      if (insert) begin
        recent_valid_q <= {recent_valid_q[RECENT-2:0] & recent_kept[RECENT-2:0], c4_data_q.valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      recent_q[0].set <= c4_set_q;
      recent_q[0].tag <= c4_data_q.tag;
      recent_q[0].way <= insert_entry.way;
      for (int k = 1; k < RECENT; k++) begin
        recent_q[k] <= recent_q[k - 1];
      end
    end
  end

  // Write the head when its bank is free, when it has waited long enough, or when the buffer is full
  assign head_present = count_q != 3'd0;
  assign full = count_q == 3'd4;
  assign timeout = (wb_timeout == 4'd0) ? 4'd1 : wb_timeout;
  assign due = wait_q >= timeout;
  assign bank_free = ~bank_busy[entry[head_q].bank];
  assign write_valid = head_present & (bank_free | due | full);

  assign write_bank = entry[head_q].bank;
  assign write_row = entry[head_q].row;
  assign write_way = entry[head_q].way;
  assign write_data = entry[head_q].data;
  assign write_allocate = entry[head_q].allocate;

  // A full buffer writes every cycle, so an insert never finds it without room
  assign count_next = count_q + {2'd0, insert} - {2'd0, write_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
      wait_q <= 4'd0;
      be_commit_ready <= 1'b0;
    end else begin
      head_q <= head_q + {1'b0, write_valid};
      tail_q <= tail_q + {1'b0, insert};
      count_q <= count_next;
      wait_q <= (write_valid | ~head_present) ? 4'd0 : wait_q + 4'd1;
      be_commit_ready <= sweep_done & (count_next != 3'd4);
    end
  end

  // Hand far targets to the micro-buffer; a newer one replaces a waiting one
  always_ff @(posedge clk) begin
    if (reset) begin
      micro_write_valid <= 1'b0;
    end else begin
      micro_write_valid <= (c3_valid_q & far) | (micro_write_valid & ~micro_write_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid_q & far) begin
      micro_write_data.ptag <= partial_tag(c3_start_q);
      micro_write_data.length <= c3_length_q;
      micro_write_data.exit_type <= exit_type;
      micro_write_data.counter <= c3_taken_q ? 2'd2 : 2'd1;
      micro_write_data.target <= c3_target_q;
      micro_write_data.taken_ptag <= partial_tag(c3_target_q);
      micro_write_data.fall_ptag <= partial_tag(fall_through(c3_start_q, c3_length_q));
    end
  end

  // Events
  assign event_ftb_write = write_valid;
  assign event_wb_forced = write_valid & ~bank_free;

  // Check the buffer never overflows
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(full & insert & !write_valid));

endmodule
