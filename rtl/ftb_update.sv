// Commit intake, FTB update and write buffer

module ftb_update
  import ftb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_enable,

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
  logic        duplicate;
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
  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= be_commit_valid & be_commit_ready & port_enable;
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

  // Capture the update copy as it arrives
  always_ff @(posedge clk) begin
    if (c2_valid_q) begin
      c3_start_q <= copy_start;
      c3_hit_q <= copy_ftb_hit;
      c3_way_q <= copy_ftb_way;
      c3_descriptor_q <= copy_descriptor;
      c3_victim_q <= copy_victim;
      c3_displaced_q <= copy_displaced;
    end
  end

  // Merge the commit into a descriptor; returns and fall-throughs keep no target
  assign set = set_index(c3_start_q);
  assign tag = start_tag(c3_start_q);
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

  // See the newest buffered write to the hit way, and allocations of the same block
  always_comb begin
    stored = c3_descriptor_q;
    duplicate = 1'b0;
    for (int p = 0; p < 4; p++) begin
      logic [1:0] slot;
      logic       same_set;
      slot = head_q + 2'(p);
      same_set = (3'(p) < count_q) & (entry[slot].bank == set[1:0]) & (entry[slot].row == set[9:2]);
      if (same_set & (entry[slot].way == c3_way_q)) begin
        stored = entry[slot].data;
      end
      if (same_set & entry[slot].data.valid & (entry[slot].data.tag == tag)) begin
        duplicate = 1'b1;
      end
    end
  end

  // Write the hit way on a change or invalid for a far target, or allocate the victim on a miss.
  // A lookup that a write displaced learns nothing, so that forced writes cannot feed each other.
  assign insert = c3_valid_q & ~c3_displaced_q & (c3_hit_q ? (far | (merged != stored)) : (~far & ~sequential & ~duplicate));

  assign insert_entry.bank = set[1:0];
  assign insert_entry.row = set[9:2];
  assign insert_entry.way = c3_hit_q ? c3_way_q : c3_victim_q;
  assign insert_entry.allocate = ~c3_hit_q;
  assign insert_entry.data = {~far, merged[62:0]};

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
