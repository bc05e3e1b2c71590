diff --git a/rtl/ftb_target.sv b/rtl/ftb_target.sv
--- a/rtl/ftb_target.sv
+++ b/rtl/ftb_target.sv
@@ -31,7 +31,8 @@ module ftb_target
   output logic        restore_push,
   output logic        stall,
 
-  // Backend redirect from the east register, and its FTQ checkpoint a cycle later
+  // Backend redirect from the east register, with the kind and length that the FTQ picks for the restore,
+  // and its FTQ checkpoint a cycle later
   input  logic        redirect_valid,
   input  address_t    redirect_addr,
   input  logic [2:0]  redirect_kind,
diff --git a/rtl/ftq.sv b/rtl/ftq.sv
--- a/rtl/ftq.sv
+++ b/rtl/ftq.sv
@@ -27,7 +27,11 @@ module ftq
   // Backend redirect from the east register
   input  logic        redirect_valid,
   input  logic [5:0]  redirect_index,
+  input  logic [2:0]  redirect_kind,
+  input  logic [3:0]  redirect_length,
   output logic [5:0]  redirect_flush_tag,
+  output logic [2:0]  restore_kind,
+  output logic [3:0]  restore_length,
   output address_t    checkpoint_start,
   output logic [4:0]  checkpoint_ptr,
   output address_t    checkpoint_top,
@@ -89,6 +93,18 @@ module ftq
   logic [5:0]   named_index;
   logic         reserved_unwritten_q;
   logic         checkpoint_reset_q;
+  logic [5:0]   last_committed;
+  logic [5:0]   head_next;
+  logic         names_last;
+  logic         younger_present;
+  logic         younger_beyond;
+  logic         after_held;
+  logic         read_after;
+  logic [5:0]   checkpoint_index;
+  logic         after_state_held_q;
+  logic         newest_push_q;
+  logic         newest_pop_q;
+  logic [3:0]   newest_length_q;
 
   logic [127:0] fetch_write;
   logic [127:0] fetch_read;
@@ -177,7 +193,7 @@ module ftq
     .write_address (enqueue_q),
     .write_data    (redirect_write[63:0]),
     .read_enable   (redirect_valid),
-    .read_address  (named_index),
+    .read_address  (checkpoint_index),
     .read_data     (redirect_read[63:0])
   );
 
@@ -187,7 +203,7 @@ module ftq
     .write_address (enqueue_q),
     .write_data    (redirect_write[127:64]),
     .read_enable   (redirect_valid),
-    .read_address  (named_index),
+    .read_address  (checkpoint_index),
     .read_data     (redirect_read[127:64])
   );
 
@@ -228,10 +244,90 @@ module ftq
   // A redirect that names the last committed slot in the cycle of a commit names the committed slot.
   // That commit is accepted here, one cycle after both handshakes, so both tags are read and the late
   // decision only picks one of them.
-  assign commit_passes = commit_accept & (redirect_index == head_q - 6'd1);
+  assign last_committed = head_q - 6'd1;
+  assign head_next = head_q + 6'd1;
+  assign names_last = redirect_index == last_committed;
+  assign commit_passes = commit_accept & names_last;
   assign named_index = commit_passes ? head_q : redirect_index;
   assign redirect_flush_tag = commit_passes ? tag_q[head_q] : tag_q[redirect_index];
 
+  // Look for blocks after the head, with the enqueue pointer as a redirect of the previous cycle sets it
+  assign younger_present = redirect_apply_q ? (redirect_apply_index_q != last_committed) : (head_q != enqueue_q);
+  assign younger_beyond = redirect_apply_q ? (redirect_apply_index_q != head_q) : (head_next != enqueue_q);
+
+  // Read the stack after the last committed block from the next slot's checkpoint, where that slot was
+  // written after the block's own enqueue or redirect. The backend's kind for such a redirect describes no
+  // exit of that block, so it is not applied.
+  assign after_held = commit_accept ? younger_beyond : (younger_present | after_state_held_q);
+  assign read_after = names_last & after_held;
+
+  always_comb begin
+    if (~names_last) begin
+      checkpoint_index = redirect_index;
+    end else if (commit_accept) begin
+      checkpoint_index = younger_beyond ? head_next : head_q;
+    end else begin
+      checkpoint_index = after_held ? head_q : redirect_index;
+    end
+  end
+
+  // Pick the exit that the restore applies on top of the checkpoint
+  // A redirect of an uncommitted slot brings its own. With no later slot to read, the last committed block
+  // is the newest one, and its own resolved exit is taken from the registers below.
+  always_comb begin
+    if (~names_last) begin
+      restore_kind = redirect_kind;
+      restore_length = redirect_length;
+    end else if (read_after) begin
+      restore_kind = EXIT_FALL;
+      restore_length = redirect_length;
+    end else begin
+      restore_kind = newest_push_q ? EXIT_CALL : (newest_pop_q ? EXIT_RETURN : EXIT_FALL);
+      restore_length = newest_length_q;
+    end
+  end
+
+  // Keep the newest block's resolved stack action and length
+  // A redirect outranks an enqueue in its own cycle, whose block it discards.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      newest_push_q <= 1'b0;
+      newest_pop_q <= 1'b0;
+    end else if (redirect_valid) begin
+      if (~names_last) begin
+        newest_push_q <= redirect_kind == EXIT_CALL;
+        newest_pop_q <= redirect_kind == EXIT_RETURN;
+      end
+    end else if (enqueue) begin
+      newest_push_q <= enqueue_exit_type == EXIT_CALL;
+      newest_pop_q <= enqueue_exit_type == EXIT_RETURN;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (redirect_valid) begin
+      if (~names_last) begin
+        newest_length_q <= redirect_length;
+      end
+    end else if (enqueue) begin
+      newest_length_q <= enqueue_length;
+    end
+  end
+
+  // Mark that the slot after the newest block still holds the stack after that block
+  // It stays so until the next enqueue rewrites that slot. A block enqueued in the redirect cycle itself is
+  // discarded, and when it writes that slot it is the first block after the last restart, whose checkpoint
+  // is the same state.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      after_state_held_q <= 1'b0;
+    end else if (redirect_valid) begin
+      after_state_held_q <= read_after;
+    end else if (enqueue) begin
+      after_state_held_q <= 1'b0;
+    end
+  end
+
   // Mark slot 63's redirect copy unwritten until its first enqueue, so that it reads as the reset checkpoint
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -245,7 +341,7 @@ module ftq
     if (reset) begin
       checkpoint_reset_q <= 1'b0;
     end else if (redirect_valid) begin
-      checkpoint_reset_q <= reserved_unwritten_q & (named_index == 6'd63);
+      checkpoint_reset_q <= reserved_unwritten_q & (checkpoint_index == 6'd63);
     end
   end
 
diff --git a/rtl/hallway_ftb.sv b/rtl/hallway_ftb.sv
--- a/rtl/hallway_ftb.sv
+++ b/rtl/hallway_ftb.sv
@@ -168,6 +168,8 @@ module hallway_ftb
   logic [5:0]   enqueue_tag;
 
   logic [5:0]   redirect_flush_tag;
+  logic [2:0]   restore_kind;
+  logic [3:0]   restore_length;
   address_t     checkpoint_start;
   logic [4:0]   checkpoint_ptr;
   address_t     checkpoint_top;
@@ -337,8 +339,8 @@ module hallway_ftb
     .stall               (stall),
     .redirect_valid      (redirect_valid_q),
     .redirect_addr       (redirect_addr_q),
-    .redirect_kind       (redirect_kind_q),
-    .redirect_length     (redirect_length_q),
+    .redirect_kind       (restore_kind),
+    .redirect_length     (restore_length),
     .redirect_flush_tag  (redirect_flush_tag),
     .checkpoint_start    (checkpoint_start),
     .checkpoint_ptr      (checkpoint_ptr),
@@ -474,7 +476,11 @@ module hallway_ftb
     .enqueue_tag          (enqueue_tag),
     .redirect_valid       (redirect_valid_q),
     .redirect_index       (redirect_index_q),
+    .redirect_kind        (redirect_kind_q),
+    .redirect_length      (redirect_length_q),
     .redirect_flush_tag   (redirect_flush_tag),
+    .restore_kind         (restore_kind),
+    .restore_length       (restore_length),
     .checkpoint_start     (checkpoint_start),
     .checkpoint_ptr       (checkpoint_ptr),
     .checkpoint_top       (checkpoint_top),
