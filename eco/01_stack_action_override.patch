diff --git a/rtl/ftb_check.sv b/rtl/ftb_check.sv
index 25000d2..db1e09c 100644
--- a/rtl/ftb_check.sv
+++ b/rtl/ftb_check.sv
@@ -2,7 +2,9 @@
 
 module ftb_check
   import ftb_pkg::*;
-(
+#(
+  parameter bit OVERRIDE_ON_STACK_ACTION = 1'b1
+) (
   input  logic         clk,
   input  logic         reset,
   input  logic         kill,
@@ -84,6 +86,9 @@ module ftb_check
   logic [1:0]   stepped_counter;
   logic [1:0]   write_counter;
   logic         write_entry;
+  logic         micro_push;
+  logic         micro_pop;
+  logic         action_differs;
 
   // Carry the block from L1 to L4, dropping it on a kill
   always_ff @(posedge clk) begin
@@ -145,8 +150,17 @@ module ftb_check
   assign next = final_taken ? taken_target : fall;
   assign use_stored_page = ftb_hit & final_taken & (exit_type != EXIT_RETURN);
 
-  // Override when the chain used another successor
-  assign override = l4_valid_q & ((next != block.chain_next) | (final_length != block.chain_length));
+  // Find the stack action of the micro-buffer exit
+  assign micro_push = block.micro_hit & (block.micro_exit == EXIT_CALL);
+  assign micro_pop = block.micro_hit & (block.micro_exit == EXIT_RETURN);
+
+  // Compare it with the final exit's action
+  // The term reads the exit as L1 read it, not the flags that the chain acted on in L0. The two differ
+  // only for an entry rewritten in between, whose block can then keep a wrong stack action.
+  assign action_differs = OVERRIDE_ON_STACK_ACTION & ((micro_push != override_push) | (micro_pop != override_pop));
+
+  // Override when the chain used another successor or stack action
+  assign override = l4_valid_q & ((next != block.chain_next) | (final_length != block.chain_length) | action_differs);
   assign override_next = next;
   assign override_ptr = block.stack_ptr;
   assign override_top = block.stack_top;
