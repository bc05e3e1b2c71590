diff --git a/model/ftb_model.py b/model/ftb_model.py
index d511b21..26c8b8b 100644
--- a/model/ftb_model.py
+++ b/model/ftb_model.py
@@ -233,10 +233,17 @@ class Branch:
 
 
 class Program:
+    """Branches of a program, and the interrupts that the backend sends after some blocks of its path.
+
+    An interrupt after the block at a position is a redirect that names that block's slot once it is the
+    last committed slot. The path then continues at the handler's address.
+    """
+
     def __init__(self, entry, underflow=None):
         self.entry = entry
         self.underflow = underflow
         self.branches = {}
+        self.interrupts = {}
 
     def add(self, branch):
         if branch.address in self.branches:
@@ -301,6 +308,8 @@ class TruthWalker:
             block = Block(start, length, branch.exit_type, taken, target)
             step = TrueStep(self.position, block, target, way_of(target))
         self.address = block.next
+        if self.position in self.program.interrupts:
+            self.address = self.program.interrupts[self.position]
         self.position += 1
         return step
 
@@ -551,6 +560,7 @@ class Outcome:
         self.request_cycle = None
         self.checkpoint = None
         self.unknown = False
+        self.interrupt = False
 
 
 class FrontEndModel:
@@ -749,8 +759,16 @@ class FrontEndModel:
             else:
                 self.stack.act(fetched.exit_type, fall_through(start, fetched.length))
 
+            # Leave the stack as the committed blocks imply after a redirect naming the last committed slot
+            # That is the checkpoint of the named block with its own call pushed or return popped, whatever
+            # the redirect's kind.
+            outcome.interrupt = position in self.program.interrupts
+            if outcome.interrupt:
+                self.stack.restore(outcome.checkpoint)
+                self.stack.act(truth.exit_type, fall_through(start, truth.length))
+
             # Count the cycles to the next lookup
-            if outcome.redirect:
+            if outcome.redirect or outcome.interrupt:
                 outcome.gap = None
                 cycle += self.REDIRECT_CYCLES
                 self.pending_commits.append((position, outcome))
@@ -775,7 +793,7 @@ def window_summary(outcomes, first, last):
     """Overrides, redirects and cycles from the lookup of first to that of last."""
     overrides = sum(1 for o in outcomes[first:last] if o.override)
     redirects = sum(1 for o in outcomes[first:last] if o.redirect)
-    if redirects:
+    if redirects or any(o.interrupt for o in outcomes[first:last]):
         return overrides, redirects, None
     cycles = sum(o.gap for o in outcomes[first:last])
     return overrides, redirects, cycles
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 829254a..c58ddda 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,6 +24,11 @@ Word 0 of every record is {kind[63:60], spare[59:56], check[55:48], address[46:0
                         2 commit and redirect naming the committed slot, in one cycle
                         3 commit with a wrong index, to be ignored
                         4 commit and redirect naming the last committed slot, in one cycle
+                        5 interrupt: after the commit, and at least w2[23:16] cycles after it,
+                          a redirect names the committed slot as the last committed slot
+                        6 interrupt in the cycle of the commit, naming the slot committed before
+                        For 5 and 6, w2[7:4] is the redirect's kind, w2[11:8] its length and
+                        w3[46:0] the handler address, where the true path continues
   kind 7  counts        w1 {micro-buffer writes[63:32], FTB writes[31:0]},
                         w2 {micro-buffer writes fixed[32], forced writes[31:0]}, at the end
                         of the case
@@ -76,6 +81,8 @@ ACTION_LAST_COMMITTED = 1
 ACTION_SAME_CYCLE = 2
 ACTION_BAD_INDEX = 3
 ACTION_LAST_SAME_CYCLE = 4
+ACTION_INTERRUPT = 5
+ACTION_INTERRUPT_SAME_CYCLE = 6
 
 NO_CYCLES = 0xFFFFFFFF
 
@@ -94,7 +101,7 @@ CHECK = {
     "R1": 1, "R2": 2, "R3": 3, "R4": 4, "R6": 6, "R14": 14, "R16": 16, "R17": 17,
     "C1": 21, "C2": 22, "C3": 23, "C4": 24, "C5": 25, "C6": 26, "C7": 27, "C8": 28, "C9": 29, "C10": 20, "SWEEP": 36, "C11": 19,
     "WORKLOAD": 30, "RANDOM": 31, "R18": 18, "COUNTS": 32, "PREFETCH": 33, "WB": 34, "CAPACITY": 35,
-    "D2_STACK": 37, "D2_RECENT": 38, "D2_MICRO": 39,
+    "D2_STACK": 37, "D2_RECENT": 38, "D2_MICRO": 39, "E1": 40,
 }
 
 REGION_BASE = {0x15: 0x15 << 41, 0x1F: 0x1F << 41, 0x2A: 0x2A << 41}
@@ -188,6 +195,22 @@ class Case:
     def action(self, position, code):
         self.records.append((KIND_ACTION, 0, 0, position, code, 0))
 
+    def interrupt(self, position, handler, kind=0, length=0, delay=0, same_cycle=False):
+        """Send an interrupt after the block at position; the path goes on at handler."""
+        code = ACTION_INTERRUPT_SAME_CYCLE if same_cycle else ACTION_INTERRUPT
+        self.program.interrupts[position] = handler
+        self.records.append((KIND_ACTION, 0, 0, position, code | kind << 4 | length << 8 | delay << 16, handler))
+
+    def path_occurrence(self, start, index, count=4000):
+        """Position of the index-th occurrence of start on the true path with the interrupts so far."""
+        seen = 0
+        for step in TruthWalker(self.program).walk(count):
+            if step.block.start == start:
+                if seen == index:
+                    return step.position
+                seen += 1
+        raise ValueError("%s: block %x has no occurrence %d" % (self.name, start, index))
+
     def expect_counts(self, check):
         """Expect the update counters after exactly the case's commits, where every commit delay agrees.
 
@@ -744,6 +767,109 @@ def c7_case(kind):
     return case
 
 
+def e1_first_case(name, delay):
+    """E1: the loop's first block calls F and is committed, then an interrupt names its slot with kind 0.
+    The handler calls F until its return is learned, then resumes at F, whose return must go back to the
+    first block's fall-through."""
+    a = place(0x15, 600, 4, 2)
+    f = place(0x15, 601, 9, 6)
+    h = place(0x15, 602, 3, 0)
+    case = Case(name, a, commits=400)
+    case.block(a, 3, EXIT_CALL, f)
+    case.block(a + 4, 2, EXIT_JUMP, a)
+    case.block(f, 4, EXIT_RETURN)
+    case.block(h, 2, EXIT_CALL, f)
+    case.block(h + 3, 1, EXIT_COND, h, direction=DIR_TAKEN_FIRST, count=40)
+    case.block(h + 5, 3, EXIT_JUMP, f)
+    require_alias_free(case, [a, a + 4, f, h, h + 3, h + 5])
+    case.interrupt(0, h, delay=delay)
+    case.run_model(400)
+    resume = case.path_occurrence(h + 5, 0) + 1
+    mask = MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT
+    outcome = case.outcomes[resume]
+    require(outcome.step.block.start == f and outcome.fetched.next == fall_through(a, 3) and not outcome.redirect,
+            "%s: the model does not predict the return after the handler to the first block's fall-through" % name)
+    for position in (resume, resume + 1, resume + 2, resume + 3):
+        case.check_block("E1", position, mask)
+    first = case.occurrence(a, 5)
+    last = case.occurrence(a, 40)
+    overrides, redirects, cycles = case.check_window("E1", first, last)
+    require(redirects == 0, "%s: the loop after the handler is not clean in the model" % name)
+    case.expect_counts("E1")
+    return case
+
+
+def e1_loop_case():
+    """E1: interrupts and redirects of every kind name the last committed slot in a loop of calls and
+    returns, after a call, a return and a plain exit, some in the cycle of the commit and some before the
+    next block is enqueued. The returns after each handler must follow the committed blocks."""
+    t = place(0x15, 610, 2, 0)
+    m = place(0x15, 611, 7, 4)
+    f = place(0x15, 612, 12, 2)
+    g = place(0x15, 613, 5, 8)
+    case = Case("e1_last_committed", t, commits=1400)
+    case.block(t, 2, EXIT_CALL, m)
+    case.block(t + 3, 1, EXIT_JUMP, t)
+    case.block(m, 3, EXIT_CALL, f)
+    case.block(m + 4, 2, EXIT_RETURN)
+    case.block(f, 2, EXIT_COND, g, direction=DIR_TAKEN)
+    case.block(g, 4, EXIT_RETURN)
+    starts = [t, t + 3, m, m + 4, f, g]
+
+    # Interrupts: the block, its occurrence, the redirect's kind, length and delay, in one cycle with the commit,
+    # and whether the predictor turns the block into a redirect of its own first
+    plan = [
+        (m, 8, 0, 0, 0, False, False),
+        (g, 12, 0, 0, 0, False, False),
+        (f, 16, 3, 5, 0, False, False),
+        (f, 20, 4, 0, 0, False, False),
+        (f, 24, 1, 2, 0, False, False),
+        (f, 28, 2, 2, 0, False, False),
+        (f, 32, 5, 2, 0, False, False),
+        (f, 36, 6, 2, 0, False, False),
+        (f, 40, 7, 2, 0, False, False),
+        (m, 44, 3, 7, 0, False, False),
+        (m, 48, 4, 3, 0, False, False),
+        (t, 52, 0, 0, 0, False, False),
+        (g, 56, 3, 1, 0, False, False),
+        (m + 4, 60, 0, 0, 0, False, False),
+        (m, 64, 0, 0, 0, True, False),
+        (g, 68, 0, 0, 0, True, False),
+        (f, 72, 4, 0, 0, True, False),
+        (f, 76, 3, 9, 0, False, True),
+        (f, 80, 4, 0, 0, False, True),
+        (f, 84, 0, 0, 0, False, True),
+        (m, 88, 0, 0, 12, False, False),
+    ]
+    handlers = [place(0x15, 620 + k // 8, 4 * (k % 8) + 1, k % 5) for k in range(len(plan))]
+    require_alias_free(case, starts + handlers)
+    mask = MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT
+    checks = []
+    for (start, index, kind, length, delay, same_cycle, wrong), handler in zip(plan, handlers):
+        position = case.path_occurrence(start, index)
+        walker = TruthWalker(case.program)
+        steps = walker.walk(position + 1)
+        resume = steps[position].block.next
+        case.block(handler, 3, EXIT_JUMP, resume)
+        case.interrupt(position, handler, kind=kind, length=length, delay=delay, same_cycle=same_cycle)
+        if wrong:
+            case.predictor(position, position + 1, DP_ON_TIME_WRONG)
+
+        # Check the next two returns after the handler
+        after = TruthWalker(case.program).walk(position + 12)
+        returns = [st.position for st in after[position + 2:] if st.block.exit_type == EXIT_RETURN][:2]
+        checks.append((position, returns))
+    case.run_model(1400)
+    for position, returns in checks:
+        for checked in returns:
+            outcome = case.outcomes[checked]
+            require(not outcome.redirect, "E1 model mispredicts the return at position %d after the interrupt at %d"
+                    % (checked, position))
+            case.check_block("E1", checked, mask)
+    case.expect_counts("E1")
+    return case
+
+
 def ras_overflow_case():
     """R18: calls nested 34 deep wrap the 32-entry return stack and overwrite its oldest entries."""
     depth = 33
@@ -1579,6 +1705,7 @@ def main():
         workload_case(), c5_case(), r3_case(), r4_case(), r6_case(), c1_case(), c3_case(),
         c4_case(), r14_case(), r16_case(), r17_case(), r2_case(), c2_case(), reset_traffic_case(),
         c6_case(), c7_case(EXIT_CALL), c7_case(EXIT_RETURN), ras_overflow_case(), ras_underflow_case(),
+        e1_first_case("e1_first_call", 10), e1_first_case("e1_first_early", 0), e1_loop_case(),
         c8_case(), counts_case(), prefetch_case(8), prefetch_case(9), wb_case(), four_way_case(),
         micro_capacity_case(), c9_case(), c10_case(), ras_drift_case(), micro_fill_case(0), micro_fill_case(1),
         sweep_case(), dup_case(), c11_case(), four_cold_case(), d2_restore_case(),
diff --git a/tb/hallway_ftb_tb.sv b/tb/hallway_ftb_tb.sv
index 027c398..ae836ba 100644
--- a/tb/hallway_ftb_tb.sv
+++ b/tb/hallway_ftb_tb.sv
@@ -55,6 +55,8 @@ module hallway_ftb_tb;
   localparam int ACTION_SAME_CYCLE = 2;
   localparam int ACTION_BAD_INDEX = 3;
   localparam int ACTION_LAST_SAME_CYCLE = 4;
+  localparam int ACTION_INTERRUPT = 5;
+  localparam int ACTION_INTERRUPT_SAME_CYCLE = 6;
 
   // Table sizes
   localparam int MAX_WORDS = 8192;
@@ -271,6 +273,7 @@ module hallway_ftb_tb;
       37: return "D2 restore of every return stack slot";
       38: return "D2 recent FTB write at every position";
       39: return "D2 micro-buffer rewrite in every entry";
+      40: return "E1 return stack after a redirect naming the last committed slot";
       default: return "check";
     endcase
   endfunction
@@ -319,6 +322,16 @@ module hallway_ftb_tb;
 
   // ------------------------------------------------------------------ program and true path
 
+  // Read the cases from the folder that CASE_DIR or +case_dir names
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+  string case_dir = `CASE_DIR;
+
+  initial begin
+    void'($value$plusargs("case_dir=%s", case_dir));
+  end
+
   logic [63:0] case_words [0:MAX_WORDS-1];
   string case_name = "";
   longint case_entry = 0;
@@ -364,6 +377,10 @@ module hallway_ftb_tb;
   int action_count = 0;
   int ac_position [MAX_ACTIONS];
   int ac_code [MAX_ACTIONS];
+  int ac_kind [MAX_ACTIONS];
+  int ac_length [MAX_ACTIONS];
+  int ac_delay [MAX_ACTIONS];
+  longint ac_address [MAX_ACTIONS];
   bit ac_done [MAX_ACTIONS];
   bit counts_expected = 1'b0;
   int counts_id = 0;
@@ -396,7 +413,7 @@ module hallway_ftb_tb;
     for (int i = 0; i < MAX_WORDS; i++) begin
       case_words[i] = 64'h0;
     end
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_dir, name, ".hex"};
     $readmemh(path, case_words);
     case_name = name;
     branch_count = 0;
@@ -467,6 +484,10 @@ module hallway_ftb_tb;
         KIND_ACTION: begin
           ac_position[action_count] = int'(w1[31:0]);
           ac_code[action_count] = int'(w2[3:0]);
+          ac_kind[action_count] = int'(w2[7:4]);
+          ac_length[action_count] = int'(w2[11:8]);
+          ac_delay[action_count] = int'(w2[23:16]);
+          ac_address[action_count] = longint'(w3[46:0]);
           action_count++;
         end
         KIND_COUNTS: begin
@@ -483,8 +504,8 @@ module hallway_ftb_tb;
     if (case_entry < 0) begin
       fail($sformatf("case file %s is missing or has no header", path));
     end
-    $display("case %s: %0d branches, %0d block checks, %0d windows, entry %h",
-             name, branch_count, check_count, window_count, case_entry << 1);
+    $display("case %s: %0d branches, %0d block checks, %0d windows, entry %h, from %s",
+             name, branch_count, check_count, window_count, case_entry << 1, path);
   endtask
 
   // Clear the per-run state of the case's expectations
@@ -537,6 +558,16 @@ module hallway_ftb_tb;
     endcase
   endfunction
 
+  // Find the interrupt that follows the block at a position
+  function automatic int interrupt_action(input int position);
+    for (int i = 0; i < action_count; i++) begin
+      if (ac_position[i] == position && (ac_code[i] == ACTION_INTERRUPT || ac_code[i] == ACTION_INTERRUPT_SAME_CYCLE)) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
   // Walk the true path up to a position
   function automatic void truth_extend(input int position);
     int length;
@@ -587,6 +618,12 @@ module hallway_ftb_tb;
       end
       tr_next[slot] = tr_taken[slot] ? tr_target[slot] : ((start + length + 1) & MASK47);
       walk_address = tr_next[slot];
+
+      // Continue at the handler after a block that an interrupt follows
+      index = interrupt_action(truth_count);
+      if (index >= 0) begin
+        walk_address = ac_address[index];
+      end
       truth_count++;
     end
   endfunction
@@ -667,6 +704,14 @@ module hallway_ftb_tb;
   longint rd_release = 0;
   longint rd_accept_cycle = -10;
   int rd_base_position = -1;
+  bit rd_interrupt = 1'b0;
+
+  // Interrupt waiting for its commit: the redirect names the committed slot once it is the last committed one
+  bit irq_pending = 1'b0;
+  int irq_action = 0;
+  int irq_slot = 0;
+  int irq_position = 0;
+  longint irq_ready = 0;
   bit entry_needed = 1'b0;
 
   // Commit driver
@@ -748,6 +793,12 @@ module hallway_ftb_tb;
   bit core_pin_previous = 1'b0;
   longint first_ready_cycle = -1;
   int reset_ready_delay = -1;
+  longint pin_rise_cycle = -1;
+
+  // Cycles from the core reset pin's rise to the readies and to be_commit_ready
+  // be_commit_ready waits for the 2 synchronizer cycles, the 256 sweep rows and the registered end of the sweep.
+  localparam int READY_DELAY = 2;
+  localparam int COMMIT_READY_DELAY = 259;
 
   // ------------------------------------------------------------------ backend helpers
 
@@ -831,6 +882,8 @@ module hallway_ftb_tb;
     last_fetched_slot = -1;
     rd_state = 0;
     rd_accept_cycle = -10;
+    rd_interrupt = 1'b0;
+    irq_pending = 1'b0;
     cm_driving = 1'b0;
     cm_bogus = 1'b0;
     pending_bogus = -1;
@@ -878,7 +931,8 @@ module hallway_ftb_tb;
 
   // Name the check that a commit meeting a redirect belongs to
   function automatic string pair_label();
-    return case_name == "c2_last_committed" ? "C2 redirect to the last committed slot"
+    return case_name.substr(0, 2) == "e1" ? "E1 redirect naming the last committed slot"
+         : case_name == "c2_last_committed" ? "C2 redirect to the last committed slot"
          : case_name == "ras_drift" ? "R18 return stack overflow and underflow" : "C6 commit meets a redirect";
   endfunction
 
@@ -894,6 +948,22 @@ module hallway_ftb_tb;
     rd_length = tr_length[t];
     rd_release = release_cycle;
     rd_base_position = position;
+    rd_interrupt = 1'b0;
+    flush_wait = 1'b1;
+  endfunction
+
+  // Decide an interrupt after the block at position: kind, length and handler address come from the case
+  function automatic void decide_interrupt(input int i, input int slot, input int named, input int position,
+                                           input longint release_cycle);
+    rd_state = 1;
+    rd_slot = slot;
+    rd_named = named;
+    rd_address = ac_address[i];
+    rd_kind = ac_kind[i];
+    rd_length = ac_length[i];
+    rd_release = release_cycle;
+    rd_base_position = position;
+    rd_interrupt = 1'b1;
     flush_wait = 1'b1;
   endfunction
 
@@ -1011,6 +1081,11 @@ module hallway_ftb_tb;
     end else if (!core_pin_previous || core_edges_since_rise < 100) begin
       core_edges_since_rise++;
     end
+
+    // Count the cycles after the rise from the first edge that sees the pin high
+    if (pin && !core_pin_previous) begin
+      pin_rise_cycle = now;
+    end
     core_pin_previous = pin;
     in_reset_window = !pin || core_edges_since_rise <= 2;
 
@@ -1049,10 +1124,10 @@ module hallway_ftb_tb;
       end
       cyc <= cyc + 1;
     end else begin
-      // Check the ready outputs once the synchronizer and the ready flops have released
-      if ((dp_rsp_ready !== 1'b1 || be_redirect_ready !== 1'b1) && core_edges_since_rise > 3) begin
-        fail($sformatf("dp_rsp_ready %b and be_redirect_ready %b must be 1 out of reset (%0d cycles after the pin rose)",
-                       dp_rsp_ready, be_redirect_ready, core_edges_since_rise - 1));
+      // Check that the ready outputs are 1 from the first cycle out of the reset window on
+      if (dp_rsp_ready !== 1'b1 || be_redirect_ready !== 1'b1) begin
+        fail($sformatf("E2 ready after reset: dp_rsp_ready %b and be_redirect_ready %b must be 1 from %0d cycles after the core reset pin rose, they are low %0d cycles after it",
+                       dp_rsp_ready, be_redirect_ready, READY_DELAY, now - pin_rise_cycle));
       end
       if (dp_rsp_ready !== be_redirect_ready) begin
         fail("dp_rsp_ready and be_redirect_ready leave reset in different cycles");
@@ -1060,8 +1135,8 @@ module hallway_ftb_tb;
       if (first_ready_cycle < 0 && be_redirect_ready === 1'b1) begin
         first_ready_cycle = now;
         if (reset_ready_delay < 0) begin
-          reset_ready_delay = core_edges_since_rise - 1;
-          $display("  R9 no handshake in reset: the ready outputs rise %0d cycles after the core reset pin", reset_ready_delay);
+          reset_ready_delay = int'(now - pin_rise_cycle);
+          $display("  E2 ready after reset: the ready outputs rise %0d cycles after the core reset pin", reset_ready_delay);
         end
       end
 
@@ -1084,11 +1159,11 @@ module hallway_ftb_tb;
       // Watch the initialization sweep (R15)
       if (be_commit_ready && sweep_ready_cycle < 0) begin
         sweep_ready_cycle = now;
-        $display("  R15 commit during the sweep: be_commit_ready rose %0d cycles after the core reset released",
-                 now - core_release_cycle);
-        if (now - core_release_cycle < 256 || now - core_release_cycle > 264) begin
-          fail($sformatf("R15 commit during the sweep: be_commit_ready rose %0d cycles after reset, expected after the 256-cycle sweep",
-                         now - core_release_cycle));
+        $display("  E3 commit ready after reset: be_commit_ready rose %0d cycles after the core reset pin rose",
+                 now - pin_rise_cycle);
+        if (now - pin_rise_cycle != COMMIT_READY_DELAY) begin
+          fail($sformatf("E3 commit ready after reset: be_commit_ready rose %0d cycles after the core reset pin rose, expected exactly %0d",
+                         now - pin_rise_cycle, COMMIT_READY_DELAY));
         end
       end
 
@@ -1137,6 +1212,14 @@ module hallway_ftb_tb;
                        commit_head);
               decide_redirect(commit_head, position, now + 1);
             end
+            if (!ac_done[i] && ac_position[i] == position && ac_code[i] == ACTION_INTERRUPT) begin
+              ac_done[i] = 1'b1;
+              irq_pending = 1'b1;
+              irq_action = i;
+              irq_slot = commit_head;
+              irq_position = position;
+              irq_ready = now + ac_delay[i];
+            end
           end
           commit_head = (commit_head + 1) % 64;
         end
@@ -1288,6 +1371,16 @@ module hallway_ftb_tb;
 
         // Drop what is younger than the named slot
         e = entry_of_slot(rd_slot);
+        if (rd_interrupt) begin
+          run = 0;
+          for (int j = e + 1; j < req_count; j++) begin
+            if (rq_cycle[ring(j)] <= now - 4) begin
+              run++;
+            end
+          end
+          $display("  E1 redirect naming the last committed slot: acts on slot %0d with %0d younger blocks in the queue",
+                   rd_slot, run);
+        end
         squash_after(e + 1, now, 1'b1);
         tail_position = rd_base_position;
         next_slot = (rd_slot + 1) % 64;
@@ -1305,7 +1398,7 @@ module hallway_ftb_tb;
         true_position = rd_base_position + 1;
         fetch_expect_index = (rd_slot + 1) % 64;
         fetch_expect_start = rd_address;
-        flush_wait = 1'b0;
+        flush_wait = !rd_interrupt && interrupt_action(rd_base_position) >= 0;
         expect_request_cycle = now + 1;
         expect_request_address = rd_address;
         last_flush_cycle = now;
@@ -1456,6 +1549,11 @@ module hallway_ftb_tb;
             delay = random_traffic ? rng_below(knob_redirect_delay + 1) : knob_redirect_delay;
             decide_redirect(slot, position, now + 1 + delay);
           end
+
+          // Leave the blocks after an interrupted one unresolved: the interrupt discards them
+          if (interrupt_action(position) >= 0) begin
+            flush_wait = 1'b1;
+          end
         end
       end
 
@@ -1559,6 +1657,17 @@ module hallway_ftb_tb;
         decide_redirect(last_fetched_slot, slot_position[last_fetched_slot], now + 1);
       end
 
+      // Send an interrupt once its block is the last committed one and no redirect is outstanding
+      if (irq_pending && rd_state == 0 && now >= irq_ready) begin
+        irq_pending = 1'b0;
+        if ((commit_head + 63) % 64 != irq_slot) begin
+          fail($sformatf("E1: slot %0d is no longer the last committed slot when its interrupt is due", irq_slot));
+        end
+        decide_interrupt(irq_action, irq_slot, irq_slot, irq_position, now + 1);
+        $display("  E1 redirect naming the last committed slot: slot %0d (position %0d), kind %0d, to %h, %0d cycles after its commit",
+                 irq_slot, irq_position, rd_kind, rd_address << 1, now + 1 - (irq_ready - ac_delay[irq_action]));
+      end
+
       // Drive a redirect that is due
       if (rd_state == 1 && now + 1 >= rd_release) begin
         rd_state = 2;
@@ -1572,7 +1681,7 @@ module hallway_ftb_tb;
       // Choose the next commit
       drive_commit = 1'b0;
       // Commit nothing younger than a redirect's slot, nor that slot before its redirect is taken
-      if (!cm_driving && case_active && !hold_traffic && slot_resolved[commit_head]
+      if (!cm_driving && case_active && !hold_traffic && !irq_pending && slot_resolved[commit_head]
           && !(stop_at_commits && n_case_commits >= case_commits)
           && !(rd_state != 0 && slot_distance(commit_head, rd_slot) == 63)
           && !((rd_state == 1 || rd_state == 2) && rd_slot == commit_head)) begin
@@ -1618,6 +1727,21 @@ module hallway_ftb_tb;
             be_redirect_kind <= rd_kind[2:0];
             be_redirect_length <= rd_length[3:0];
           end
+          if (!ac_done[i] && ac_position[i] == position && rd_state == 0 && ac_code[i] == ACTION_INTERRUPT_SAME_CYCLE) begin
+            ac_done[i] = 1'b1;
+
+            // Name the last committed slot in the cycle of the commit, so that it acts on the committed slot
+            decide_interrupt(i, commit_head, (commit_head + 63) % 64, position, now + 1);
+            $display("  E1 redirect naming the last committed slot: commit of slot %0d and a redirect naming slot %0d offered in one cycle (kind %0d, to %h), to act on slot %0d",
+                     commit_head, rd_named, rd_kind, rd_address << 1, rd_slot);
+            rd_state = 2;
+            pair_check = 1'b1;
+            be_redirect_valid <= 1'b1;
+            be_redirect_ftq_index <= rd_named[5:0];
+            be_redirect_addr <= rd_address[46:0];
+            be_redirect_kind <= rd_kind[2:0];
+            be_redirect_length <= rd_length[3:0];
+          end
         end
         cm_driving = 1'b1;
         be_commit_valid <= 1'b1;
@@ -1899,6 +2023,9 @@ module hallway_ftb_tb;
         fail($sformatf("case %s: action at position %0d never taken", case_name, ac_position[i]));
       end
     end
+    if (irq_pending) begin
+      fail($sformatf("case %s: the interrupt after position %0d was never sent", case_name, irq_position));
+    end
   endtask
 
   // Stop the traffic so that every counter holds still
@@ -2180,7 +2307,8 @@ module hallway_ftb_tb;
     string names[] = '{"r16_alias_pair", "r17_miss_costs", "r2_predictor_timing", "c2_last_committed",
                        "c6_commit_redirect", "counts_cold", "sweep_rows", "sweep_rows", "micro_capacity",
                        "micro_fill_a", "micro_fill_b", "dup_self_loop", "r14_four_cold", "r14_four_ways",
-                       "r14_same_set", "d2_recent_writes", "d2_micro_rewrites"};
+                       "r14_same_set", "d2_recent_writes", "d2_micro_rewrites", "e1_first_call", "e1_first_early",
+                       "e1_last_committed"};
     run_directed(names);
     quiesce();
     check_counters("directed");
@@ -2288,7 +2416,6 @@ module hallway_ftb_tb;
     bit completed;
     longint commits_before;
     longint commits_after;
-    longint reset_cycle;
 
     // Start idle and check every register's reset value (R7)
     hold_entry = 1'b1;
@@ -2339,17 +2466,16 @@ module hallway_ftb_tb;
     rst_core_n = 1'b0;
     core_cycles(8);
     rst_core_n = 1'b1;
-    reset_cycle = cyc;
     while (n_redirect == 0) begin
       core_cycles(1);
     end
     entry_in_reset = 1'b0;
-    if (first_ready_cycle != rd_accept_cycle) begin
-      fail($sformatf("the redirect offered through the reset was taken in cycle %0d, not in the first cycle out of reset (%0d)",
-                     rd_accept_cycle, first_ready_cycle));
+    if (first_ready_cycle != rd_accept_cycle || rd_accept_cycle != pin_rise_cycle + READY_DELAY) begin
+      fail($sformatf("E2 ready after reset: the redirect offered through the reset was taken %0d cycles after the core reset pin rose, expected %0d (first ready %0d cycles after)",
+                     rd_accept_cycle - pin_rise_cycle, READY_DELAY, first_ready_cycle - pin_rise_cycle));
     end
-    $display("  the redirect offered through the reset was taken in the first cycle out of reset (%0d cycles after the pin rose)",
-             first_ready_cycle - reset_cycle);
+    $display("  E2 ready after reset: the redirect offered through the reset was taken in the first cycle out of reset (%0d cycles after the pin rose)",
+             rd_accept_cycle - pin_rise_cycle);
 
     // An APB access in the first pclk cycle after a core reset ends
     core_cycles(400);
diff --git a/tests/cases/e1_first_call.hex b/tests/cases/e1_first_call.hex
new file mode 100644
index 0000000..757cf0f
--- /dev/null
+++ b/tests/cases/e1_first_call.hex
@@ -0,0 +1,62 @@
+// generated by model/gen_cases.py; do not edit
+// case e1_first_call: 6 branches, 7 checks
+10002a000012c082
+0000000100000190
+0000000000000000
+0000000000000000
+20002a000012c085
+00032a000012c926
+0000000000000000
+000000000000ffff
+20002a000012c088
+00022a000012c082
+0000000000000000
+000000000000ffff
+20002a000012c92a
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a000012d062
+00032a000012c926
+0000000000000000
+000000000000ffff
+20002a000012d064
+00192a000012d060
+0014000000000000
+000000000000ffff
+20002a000012d068
+00022a000012c926
+0000000000000000
+000000000000ffff
+6000000000000000
+0000000000000000
+00000000000a0005
+00002a000012d060
+30282a000012c926
+000000cf0000007d
+00000000000007c4
+00002a000012c086
+30282a000012c086
+000000cf0000007e
+000000000000100f
+00002a000012c096
+30282a000012c082
+000000cf0000007f
+0000000000000fb3
+00002a000012c926
+30282a000012c926
+000000cf00000080
+00000000000003c4
+00002a000012c086
+4028000000000000
+000000f40000008b
+0000006900000000
+0000000000000000
+7028000000000000
+0000000800000007
+0000000000000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff --git a/tests/cases/e1_first_early.hex b/tests/cases/e1_first_early.hex
new file mode 100644
index 0000000..44cff38
--- /dev/null
+++ b/tests/cases/e1_first_early.hex
@@ -0,0 +1,62 @@
+// generated by model/gen_cases.py; do not edit
+// case e1_first_early: 6 branches, 7 checks
+10002a000012c082
+0000000100000190
+0000000000000000
+0000000000000000
+20002a000012c085
+00032a000012c926
+0000000000000000
+000000000000ffff
+20002a000012c088
+00022a000012c082
+0000000000000000
+000000000000ffff
+20002a000012c92a
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a000012d062
+00032a000012c926
+0000000000000000
+000000000000ffff
+20002a000012d064
+00192a000012d060
+0014000000000000
+000000000000ffff
+20002a000012d068
+00022a000012c926
+0000000000000000
+000000000000ffff
+6000000000000000
+0000000000000000
+0000000000000005
+00002a000012d060
+30282a000012c926
+000000cf0000007d
+00000000000007c4
+00002a000012c086
+30282a000012c086
+000000cf0000007e
+000000000000100f
+00002a000012c096
+30282a000012c082
+000000cf0000007f
+0000000000000fb3
+00002a000012c926
+30282a000012c926
+000000cf00000080
+00000000000003c4
+00002a000012c086
+4028000000000000
+000000f40000008b
+0000006900000000
+0000000000000000
+7028000000000000
+0000000800000007
+0000000000000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff --git a/tests/cases/e1_last_committed.hex b/tests/cases/e1_last_committed.hex
new file mode 100644
index 0000000..0bbd61c
--- /dev/null
+++ b/tests/cases/e1_last_committed.hex
@@ -0,0 +1,386 @@
+// generated by model/gen_cases.py; do not edit
+// case e1_last_committed: 27 branches, 67 checks
+10002a0000131040
+0000000100000578
+0000000000000000
+0000000000000000
+20002a0000131042
+00032a00001318e4
+0000000000000000
+000000000000ffff
+20002a0000131044
+00022a0000131040
+0000000000000000
+000000000000ffff
+20002a00001318e7
+00032a0000132182
+0000000000000000
+000000000000ffff
+20002a00001318ea
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a0000132184
+00012a00001328a8
+0000000000000000
+000000000000ffff
+20002a00001328ac
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a0000136023
+00022a0000132182
+0000000000000000
+000000000000ffff
+20002a00001360a4
+00022a00001318e8
+0000000000000000
+000000000000ffff
+20002a0000136125
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a00001361a6
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a0000136227
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a00001362a3
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a0000136324
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a00001363a5
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a0000136826
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a00001368a7
+00022a0000132182
+0000000000000000
+000000000000ffff
+20002a0000136923
+00022a0000132182
+0000000000000000
+000000000000ffff
+20002a00001369a4
+00022a00001318e4
+0000000000000000
+000000000000ffff
+20002a0000136a25
+00022a00001318e8
+0000000000000000
+000000000000ffff
+20002a0000136aa6
+00022a0000131043
+0000000000000000
+000000000000ffff
+20002a0000136b27
+00022a0000132182
+0000000000000000
+000000000000ffff
+20002a0000136ba3
+00022a00001318e8
+0000000000000000
+000000000000ffff
+20002a0000137024
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a00001370a5
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a0000137126
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a00001371a7
+00022a00001328a8
+0000000000000000
+000000000000ffff
+20002a0000137223
+00022a0000132182
+0000000000000000
+000000000000ffff
+6000000000000000
+0000000000000031
+0000000000000005
+00002a0000136020
+6000000000000000
+000000000000004c
+0000000000000005
+00002a00001360a1
+6000000000000000
+0000000000000064
+0000000000000535
+00002a0000136122
+6000000000000000
+000000000000007d
+0000000000000045
+00002a00001361a3
+6000000000000000
+0000000000000096
+0000000000000215
+00002a0000136224
+6000000000000000
+00000000000000af
+0000000000000225
+00002a00001362a0
+6000000000000000
+00000000000000c8
+0000000000000255
+00002a0000136321
+6000000000000000
+00000000000000e1
+0000000000000265
+00002a00001363a2
+6000000000000000
+00000000000000fa
+0000000000000275
+00002a0000136823
+6000000000000000
+0000000000000112
+0000000000000735
+00002a00001368a4
+6000000000000000
+000000000000012b
+0000000000000345
+00002a0000136920
+6000000000000000
+0000000000000143
+0000000000000005
+00002a00001369a1
+6000000000000000
+000000000000015f
+0000000000000135
+00002a0000136a22
+6000000000000000
+0000000000000179
+0000000000000005
+00002a0000136aa3
+6000000000000000
+000000000000018f
+0000000000000006
+00002a0000136b24
+6000000000000000
+00000000000001aa
+0000000000000006
+00002a0000136ba0
+6000000000000000
+00000000000001c2
+0000000000000046
+00002a0000137021
+6000000000000000
+00000000000001db
+0000000000000935
+00002a00001370a2
+5000000000000000
+000001dc000001db
+0000000000000003
+0000000000000000
+6000000000000000
+00000000000001f4
+0000000000000045
+00002a0000137123
+5000000000000000
+000001f5000001f4
+0000000000000003
+0000000000000000
+6000000000000000
+000000000000020d
+0000000000000005
+00002a00001371a4
+5000000000000000
+0000020e0000020d
+0000000000000003
+0000000000000000
+6000000000000000
+0000000000000225
+00000000000c0005
+00002a0000137220
+30282a00001328a8
+000000cf00000034
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000035
+00000000000005c2
+00002a0000131043
+30282a00001318e8
+000000cf0000004e
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf00000053
+00000000000005c4
+00002a00001318e8
+30282a00001328a8
+000000cf00000066
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000067
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf0000007f
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000080
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf00000098
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000099
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf000000b1
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf000000b2
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf000000ca
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf000000cb
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf000000e3
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf000000e4
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf000000fc
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf000000fd
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf00000115
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000116
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf0000012e
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf0000012f
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf00000147
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000148
+00000000000005c2
+00002a0000131043
+30282a00001318e8
+000000cf00000161
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf00000166
+00000000000005c4
+00002a00001318e8
+30282a00001328a8
+000000cf0000017f
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000180
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf00000192
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000193
+00000000000005c2
+00002a0000131043
+30282a00001318e8
+000000cf000001ac
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf000001b1
+00000000000005c4
+00002a00001318e8
+30282a00001328a8
+000000cf000001c4
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf000001c5
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf000001dd
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf000001de
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf000001f6
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf000001f7
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf0000020f
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000210
+00000000000005c2
+00002a0000131043
+30282a00001328a8
+000000cf00000228
+00000000000005c4
+00002a00001318e8
+30282a00001318e8
+000000cf00000229
+00000000000005c2
+00002a0000131043
+7028000000000000
+0000000d0000001b
+0000000000000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff --git a/tests/ftb_apb_tb.sv b/tests/ftb_apb_tb.sv
index 21874b6..5ffd8a3 100644
--- a/tests/ftb_apb_tb.sv
+++ b/tests/ftb_apb_tb.sv
@@ -186,6 +186,37 @@ module ftb_apb_tb;
     end
   end
 
+  // Place one event relative to the cycle in which the core half performs an access (E4)
+  // The request is seen in the synchronizer's first stage two cycles before the capture's successor, which
+  // is the cycle that performs the access, so the bench can drive an event up to two cycles before it.
+  localparam int REDIRECT_INDEX = 4;
+
+  // Cycles from an event to the first read that returns it counted, as the interface gives them
+  localparam int COUNT_LATENCY = 2;
+
+  int  event_offset = -100;
+  int  event_index = REDIRECT_INDEX;
+  bit  event_armed = 1'b0;
+  int  event_placed = 0;
+
+  always @(negedge clk_core) begin
+    int cycles_to_perform;
+    if (event_armed && dut.u_core.u_request_sync.stage1_q === 1'b1 && dut.u_core.request_sync === 1'b0) begin
+      event_armed = 1'b0;
+
+      // Wait from the cycle two before the perform cycle to the event's cycle
+      cycles_to_perform = 2;
+      while (cycles_to_perform + event_offset > 0) begin
+        @(negedge clk_core);
+        cycles_to_perform--;
+      end
+      events[event_index] = 1'b1;
+      event_placed++;
+      @(negedge clk_core);
+      events[event_index] = 1'b0;
+    end
+  end
+
   // Stop a hung run
   initial begin
     #400000;
@@ -632,6 +663,79 @@ module ftb_apb_tb;
     count_model[5] = value;
     read_all("after the write under events");
 
+    // E4: the cycle in which a counter counts, seen by a read, and a write meeting an event
+    // The read returns the value of the cycle that performs it, so an event COUNT_LATENCY cycles before
+    // that cycle is the latest one that it returns.
+    $display("bench: E4 counter cycle against a read and a write in the cycle that performs them");
+    for (int offset = -3; offset <= 0; offset++) begin
+      logic [31:0] base;
+      logic [31:0] expected;
+      settle();
+      write_check(ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0000_1000, 1'b0);
+      base = 32'h0000_1000;
+      if (offset < -2) begin
+        // Count an event well before the read
+        @(negedge clk_core);
+        events[REDIRECT_INDEX] = 1'b1;
+        @(negedge clk_core);
+        events[REDIRECT_INDEX] = 1'b0;
+        expected = base + 32'd1;
+      end else begin
+        event_offset = offset;
+        event_armed = 1'b1;
+        expected = (-offset >= COUNT_LATENCY) ? base + 32'd1 : base;
+      end
+      @(posedge pclk);
+      apb_transfer(1'b0, ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0, value, error);
+      if (offset >= -2 && event_armed) begin
+        miss("E4: the read was performed before its event could be placed");
+        event_armed = 1'b0;
+      end
+      if (error || value !== expected) begin
+        miss($sformatf("E4 counter cycle: a read of CNT_REDIRECT performed %0d cycles after its event returns %h, expected %h (a read returns an event from %0d cycles after it)",
+                       -offset, value, expected, COUNT_LATENCY));
+      end else begin
+        $display("bench: E4 counter cycle: a read performed %0d cycles after the event returns %h, as expected", -offset, value);
+      end
+      settle();
+      read_check(ADDR_COUNT + 12'(4 * REDIRECT_INDEX), base + 32'd1, 1'b0);
+    end
+    for (int offset = -2; offset <= 1; offset++) begin
+      logic [31:0] expected;
+      string when;
+      settle();
+      write_check(ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0000_2000, 1'b0);
+      event_offset = offset;
+      event_armed = 1'b1;
+      @(posedge pclk);
+      apb_transfer(1'b1, ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0000_3000, value, error);
+      settle();
+
+      // An event of the write's cycle or later counts on top of the written value when the counter counts it
+      // after the write, an earlier one is overwritten
+      expected = (offset + COUNT_LATENCY >= 2) ? 32'h0000_3001 : 32'h0000_3000;
+      apb_transfer(1'b0, ADDR_COUNT + 12'(4 * REDIRECT_INDEX), 32'h0, value, error);
+      if (offset == 0) begin
+        when = "cycle w";
+      end else if (offset < 0) begin
+        when = $sformatf("cycle w-%0d", -offset);
+      end else begin
+        when = $sformatf("cycle w+%0d", offset);
+      end
+      if (error || value !== expected) begin
+        miss($sformatf("E4 write meets an event: a write of 3000 to CNT_REDIRECT performed in cycle w, with an event in %s, leaves %h, expected %h",
+                       when, value, expected));
+      end else begin
+        $display("bench: E4 write meets an event: a write of 3000 performed in cycle w, with an event in %s, leaves %h, as expected",
+                 when, value);
+      end
+    end
+    if (event_placed != 7) begin
+      miss($sformatf("E4: %0d events placed, expected 7", event_placed));
+    end
+    count_model[REDIRECT_INDEX] = value;
+    read_all("after the counter cycle checks");
+
     // Long core reset with traffic: refused at once, everything returns to reset values
     $display("bench: core reset alone, with accesses during it");
     write_check(ADDR_PF, 32'h0000_0007, 1'b0);
