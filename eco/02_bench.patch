diff --git a/model/ftb_model.py b/model/ftb_model.py
index 26c8b8b..b330783 100644
--- a/model/ftb_model.py
+++ b/model/ftb_model.py
@@ -117,6 +117,16 @@ def normal_exit(exit_type):
     return EXIT_INDIRECT if exit_type in (6, 7) else exit_type
 
 
+def stack_action(exit_type):
+    """Return stack action of an exit: 1 push on a call, -1 pop on a return, 0 otherwise."""
+    exit_type = normal_exit(exit_type)
+    if exit_type == EXIT_CALL:
+        return 1
+    if exit_type == EXIT_RETURN:
+        return -1
+    return 0
+
+
 def is_far(start, exit_type, target):
     if normal_exit(exit_type) in (EXIT_FALL, EXIT_RETURN):
         return False
@@ -200,8 +210,14 @@ class Block:
 
 
 class Branch:
+    """A branch of the program.
+
+    From occurrence exit_switch on, the exit is exit_type2 instead, as when the code at the
+    address is rewritten; 0 means never.
+    """
+
     def __init__(self, address, exit_type, target1=0, target2=0, switch=SWITCH_NEVER,
-                 direction=DIR_TAKEN, count=0):
+                 direction=DIR_TAKEN, count=0, exit_switch=0, exit_type2=0):
         self.address = address
         self.exit_type = exit_type
         self.target1 = target1
@@ -209,9 +225,16 @@ class Branch:
         self.switch = switch
         self.direction = direction
         self.count = count
+        self.exit_switch = exit_switch
+        self.exit_type2 = exit_type2
+
+    def exit_at(self, occurrence):
+        if self.exit_switch and occurrence >= self.exit_switch:
+            return self.exit_type2
+        return self.exit_type
 
     def taken_at(self, occurrence):
-        if self.exit_type != EXIT_COND:
+        if self.exit_at(occurrence) != EXIT_COND:
             return True
         if self.direction == DIR_TAKEN:
             return True
@@ -292,7 +315,8 @@ class TruthWalker:
         else:
             occurrence = self.occurrences.get(branch.address, 0)
             self.occurrences[branch.address] = occurrence + 1
-            if branch.exit_type == EXIT_RETURN:
+            exit_type = branch.exit_at(occurrence)
+            if exit_type == EXIT_RETURN:
                 if self.stack:
                     target = self.stack.pop()
                 elif self.program.underflow is not None:
@@ -303,9 +327,9 @@ class TruthWalker:
             else:
                 target = branch.target_at(occurrence)
                 taken = branch.taken_at(occurrence)
-            if branch.exit_type == EXIT_CALL:
+            if exit_type == EXIT_CALL:
                 self.stack.append(fall_through(start, length))
-            block = Block(start, length, branch.exit_type, taken, target)
+            block = Block(start, length, exit_type, taken, target)
             step = TrueStep(self.position, block, target, way_of(target))
         self.address = block.next
         if self.position in self.program.interrupts:
@@ -553,6 +577,7 @@ class Outcome:
         self.ftb_hit = False
         self.displaced = False
         self.override = False
+        self.action_override = False
         self.redirect = False
         self.gap = None
         self.page_cross = 0
@@ -697,6 +722,19 @@ class FrontEndModel:
             return entry.length, 0 if top is None else top
         return entry.length, entry.target
 
+    def chain_action(self, entry):
+        """Stack action of the micro-buffer exit that L1 read, none on a miss.
+
+        From release 2.1 a block also overrides when this differs from the action
+        of its confirmed exit, the one written into the queue, so the return stack
+        follows the confirmed exit on every block.  The chain's stacks act on the
+        flags that L0 saw, which differ from the exit that L1 read only for an
+        entry rewritten in between.  The model reads an entry once per lookup and
+        cannot show that case, in which the design keeps the chain's action and
+        no override follows (a known limit of release 2.1).
+        """
+        return 0 if entry is None else stack_action(entry.exit_type)
+
     def run(self, count):
         cycle = 0
         for _ in range(count):
@@ -734,7 +772,11 @@ class FrontEndModel:
             outcome.page_cross = page_cross
             outcome.way = way
             outcome.unknown = unknown
-            outcome.override = (fetched.length, fetched.next) != (guess_length, guess_next)
+            # Override on another successor or length, or on another stack action than the micro-buffer exit's
+            successor_differs = (fetched.length, fetched.next) != (guess_length, guess_next)
+            action_differs = stack_action(fetched.exit_type) != self.chain_action(entry)
+            outcome.override = successor_differs or action_differs
+            outcome.action_override = action_differs and not successor_differs
             outcome.redirect = not fetched.same_path(truth)
 
             # Write the micro-buffer as the check stage does
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6c5ae85..037c89e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,9 @@ Word 0 of every record is {kind[63:60], spare[59:56], check[55:48], address[46:0
                             own stack empty
   kind 2  branch        address = the branch's last halfword
                         w1 {direction[53:51], exit[50:48], target1[46:0]}
-                        w2 {count[62:47], target2[46:0]}, w3[15:0] target switch
+                        w2 {count[62:47], target2[46:0]}, w3 {exit2[34:32],
+                            exit switch[31:16], target switch[15:0]}: from occurrence
+                            exit switch on the exit is exit2 (0 never)
   kind 3  block check   address = expected start; w1 {mask[47:32], position[31:0]}
                         w2 {redirect[12], override[11], way[10:9], page_cross[8],
                             taken[7], exit[6:4], length[3:0]}, w3[46:0] next
@@ -30,8 +32,9 @@ Word 0 of every record is {kind[63:60], spare[59:56], check[55:48], address[46:0
                         For 5 and 6, w2[7:4] is the redirect's kind, w2[11:8] its length and
                         w3[46:0] the handler address, where the true path continues
   kind 7  counts        w1 {micro-buffer writes[63:32], FTB writes[31:0]},
-                        w2 {micro-buffer writes fixed[32], forced writes[31:0]}, at the end
-                        of the case
+                        w2 {exact overrides[33], micro-buffer writes fixed[32],
+                            forced writes[31:0]}, at the end of the case; with exact
+                            overrides, CNT_OVERRIDE must equal the override flushes seen
   kind 15 end
 
 Block check mask bits: 0 length, 1 exit, 2 taken, 3 next, 4 page_cross,
@@ -101,7 +104,7 @@ CHECK = {
     "R1": 1, "R2": 2, "R3": 3, "R4": 4, "R6": 6, "R14": 14, "R16": 16, "R17": 17,
     "C1": 21, "C2": 22, "C3": 23, "C4": 24, "C5": 25, "C6": 26, "C7": 27, "C8": 28, "C9": 29, "C10": 20, "SWEEP": 36, "C11": 19,
     "WORKLOAD": 30, "RANDOM": 31, "R18": 18, "COUNTS": 32, "PREFETCH": 33, "WB": 34, "CAPACITY": 35,
-    "D2_STACK": 37, "D2_RECENT": 38, "D2_MICRO": 39, "E1": 40,
+    "D2_STACK": 37, "D2_RECENT": 38, "D2_MICRO": 39, "E1": 40, "E2": 41,
 }
 
 REGION_BASE = {0x15: 0x15 << 41, 0x1F: 0x1F << 41, 0x2A: 0x2A << 41}
@@ -211,11 +214,13 @@ class Case:
                 seen += 1
         raise ValueError("%s: block %x has no occurrence %d" % (self.name, start, index))
 
-    def expect_counts(self, check):
+    def expect_counts(self, check, micro_writes=True, exact_overrides=False):
         """Expect the update counters after exactly the case's commits, where every commit delay agrees.
 
         The loop runs on after the last commit until the queue is full, so no
-        block in the 64 positions after it may write the micro-buffer.
+        block in the 64 positions after it may write the micro-buffer. Without
+        micro_writes the micro-buffer count is left open, and with
+        exact_overrides CNT_OVERRIDE must equal the overrides that acted.
         """
         totals = set()
         for delay, latency in VARIANTS:
@@ -231,11 +236,11 @@ class Case:
             totals.add((model.update.ftb_writes, model.update.forced, model.micro.writes))
         require(len(set(t[:2] for t in totals)) == 1,
                 "%s: FTB write counts depend on the model's timing: %s" % (self.name, sorted(totals)))
-        writes, forced, micro_writes = sorted(totals)[0]
-        micro_fixed = len(set(t[2] for t in totals)) == 1
-        self.records.append((KIND_COUNTS, CHECK[check], 0, writes | micro_writes << 32,
-                             forced | int(micro_fixed) << 32, 0))
-        return writes, forced, micro_writes if micro_fixed else None
+        writes, forced, micro_count = sorted(totals)[0]
+        micro_fixed = micro_writes and len(set(t[2] for t in totals)) == 1
+        self.records.append((KIND_COUNTS, CHECK[check], 0, writes | micro_count << 32,
+                             forced | int(micro_fixed) << 32 | int(exact_overrides) << 33, 0))
+        return writes, forced, micro_count if micro_fixed else None
 
     def words(self):
         underflow = self.program.underflow
@@ -246,7 +251,8 @@ class Case:
             branch = self.program.branches[address]
             rows.append((KIND_BRANCH, 0, address,
                          branch.target1 | branch.exit_type << 48 | branch.direction << 51,
-                         branch.target2 | branch.count << 47, branch.switch))
+                         branch.target2 | branch.count << 47,
+                         branch.switch | branch.exit_switch << 16 | branch.exit_type2 << 32))
         rows.extend(self.records)
         rows.append((KIND_END, 0, 0, 0, 0, 0))
         words = []
@@ -907,6 +913,227 @@ def e1_loop_case():
     return case
 
 
+def e2_action_pass(case, start, index=0):
+    """Position of the index-th lookup of start that only the stack action overrides, in every model run."""
+    positions = []
+    for outcomes in case.variants:
+        found = [o.step.position for o in outcomes if o.step.block.start == start and o.action_override]
+        require(len(found) > index,
+                "%s: block %x has no stack action override %d in the model" % (case.name, start, index))
+        positions.append(found[index])
+    require(len(set(positions)) == 1, "%s: the stack action override of %x depends on the model's timing: %s"
+            % (case.name, start, positions))
+    outcome = case.outcomes[positions[0]]
+    require(not outcome.redirect,
+            "%s: the stack action override at position %d also redirects" % (case.name, positions[0]))
+    return positions[0]
+
+
+def e2_check_pass(case, start, loop_head):
+    """Check the pass that overrides start on its stack action alone, then the loop once it is clean.
+
+    The block must override without a backend redirect, and no block up to the
+    next pass may need one. On release 2.0 the block is not overridden and a
+    later return of the pass needs a redirect.
+    """
+    position = e2_action_pass(case, start)
+    mask = MASK_BLOCK | MASK_PAGE | MASK_OVERRIDE | MASK_REDIRECT
+    end = position + 1
+    while case.outcomes[end].step.block.start != loop_head:
+        end += 1
+    for checked in range(position, end + 1):
+        require(not case.outcomes[checked].redirect,
+                "%s: the model redirects at position %d after the stack action override" % (case.name, checked))
+        case.check_block("E2", checked, mask)
+    passes = [o.step.position for o in case.outcomes if o.step.block.start == loop_head and o.step.position >= end]
+    overrides, redirects, cycles = case.check_window("E2", passes[0], passes[12])
+    require(overrides == 0 and redirects == 0 and cycles == passes[12] - passes[0],
+            "%s: the loop is not one block per cycle after the stack action override" % case.name)
+    return position
+
+
+def require_same_way(case, targets):
+    """Keep a return's way hint when its target moves, so that no commit rewrites its FTB entry."""
+    require(len(set(way_of(t) for t in targets)) == 1, "%s: the return targets have different way hints" % case.name)
+
+
+def e2_chain(case, starts, last_target):
+    """Add a chain of jumps through starts to last_target.
+
+    The backend commits a corrected block only after its own redirect is taken,
+    and the model lands that commit at once, so the corrected block must come
+    back no sooner than several lookups after the restart.
+    """
+    for k, start in enumerate(starts):
+        case.block(start, 2 + k, EXIT_JUMP, starts[k + 1] if k + 1 < len(starts) else last_target)
+
+
+def e2_warm_up(case, start, callee, count, then):
+    """Call callee from start count times, then jump to then.
+
+    A return that goes back to itself is looked up again right after the redirect
+    that teaches it, before its commit can land, where the model lands it at once.
+    Learning it here first keeps the model and the design in step.
+    """
+    case.block(start, 2, EXIT_CALL, callee)
+    case.block(start + 3, 1, EXIT_COND, start, direction=DIR_TAKEN_FIRST, count=count)
+    case.block(start + 5, 2, EXIT_JUMP, then)
+    return [start, start + 3, start + 5]
+
+
+def e2_jump_call_case():
+    """E2: the backend corrects a committed block from a jump to a call with the same target. The micro-buffer
+    entry keeps its jump, so the FTB must override once on the stack action alone, push, and rewrite the
+    entry; the callee's return and the caller's own return then need no backend redirect."""
+    o = place(0x15, 700, 2, 1)
+    a = place(0x15, 701, 7, 4)
+    f = place(0x15, 702, 9, 2)
+    case = Case("e2_jump_to_call", o, commits=300)
+    case.block(o, 3, EXIT_CALL, a)
+    case.block(o + 4, 2, EXIT_JUMP, o)
+    case.block(a, 3, EXIT_JUMP, f, exit_switch=12, exit_type2=EXIT_CALL)
+    case.block(f, 4, EXIT_RETURN)
+    case.block(a + 4, 2, EXIT_RETURN)
+    require_alias_free(case, [o, o + 4, a, f, a + 4])
+    require_same_way(case, [o + 4, a + 4])
+    case.run_model(300)
+    position = e2_check_pass(case, a, o)
+    require(case.outcomes[position].fetched.exit_type == EXIT_CALL and case.outcomes[position].micro_hit,
+            "e2_jump_to_call: the override is not of a call against a micro-buffer jump")
+    case.expect_counts("E2", exact_overrides=True)
+    return case
+
+
+def e2_call_jump_case():
+    """E2: the backend corrects a committed block from a call to a jump with the same target. The micro-buffer
+    entry keeps its call, so the FTB must override once on the stack action alone, restore the stack without
+    the push, and rewrite the entry; the callee's return then goes back to the outer caller."""
+    o = place(0x15, 705, 2, 6)
+    j = place(0x15, 706, 8, 0)
+    g = place(0x15, 707, 12, 3)
+    chain = [place(0x15, 708, 5 * k + 3, 2 * k) for k in range(3)]
+    case = Case("e2_call_to_jump", o, commits=300)
+    case.block(o, 3, EXIT_CALL, j)
+    case.block(o + 4, 2, EXIT_JUMP, chain[0])
+    e2_chain(case, chain, o)
+    case.block(j, 2, EXIT_CALL, g, exit_switch=12, exit_type2=EXIT_JUMP)
+    case.block(j + 3, 3, EXIT_RETURN)
+    case.block(g, 4, EXIT_RETURN)
+    require_alias_free(case, [o, o + 4, j, j + 3, g] + chain)
+    require_same_way(case, [o + 4, j + 3])
+    case.run_model(300)
+    position = e2_check_pass(case, j, o)
+    require(case.outcomes[position].fetched.exit_type == EXIT_JUMP and case.outcomes[position].micro_hit,
+            "e2_call_to_jump: the override is not of a jump against a micro-buffer call")
+    case.expect_counts("E2", exact_overrides=True)
+    return case
+
+
+def e2_call_fall_through_case():
+    """E2: a call of full default length whose target is its own fall-through misses the micro-buffer and hits
+    the FTB, so the default guess has the right successor and length. The FTB must override on the push alone.
+    The callee is a return to the call's fall-through, which is itself, so it runs twice, and its second
+    return goes back to the outer caller."""
+    o = place(0x15, 710, 4, 2)
+    a = place(0x15, 711, 3, 16)
+    w = place(0x15, 712, 4, 8)
+    callee = fall_through(a, 15)
+    case = Case("e2_call_fall_through", w, commits=300)
+    warm = e2_warm_up(case, w, callee, 6, o)
+    case.block(o, 3, EXIT_CALL, a)
+    case.block(o + 4, 1, EXIT_JUMP, o)
+    case.block(a, 15, EXIT_CALL, callee)
+    case.block(callee, 2, EXIT_RETURN)
+    require(default_length(a) == 15 and line_offset(callee) == 0,
+            "e2_call_fall_through: the call is not of default length")
+    require_alias_free(case, [o, o + 4, a, callee] + warm)
+    require_same_way(case, [o + 4, callee, w + 3])
+    case.run_model(300)
+    position = e2_check_pass(case, a, o)
+    require(not case.outcomes[position].micro_hit and case.outcomes[position].fetched.exit_type == EXIT_CALL,
+            "e2_call_fall_through: the override is not of a call on a micro-buffer miss")
+    case.expect_counts("E2", exact_overrides=True)
+    return case
+
+
+def e2_return_indirect_case():
+    """E2: the backend corrects a block from an indirect exit to a return. The micro-buffer entry keeps the
+    indirect exit, whose target is the return stack's top, so the successor agrees and the FTB must override on
+    the pop alone; the caller's own return then goes back to the outer caller. While the exit is indirect, the
+    caller's return runs twice, first to itself."""
+    o = place(0x15, 715, 2, 3)
+    m = place(0x15, 716, 7, 1)
+    r = place(0x15, 717, 11, 5)
+    chain = [place(0x15, 718, 5 * k + 3, 2 * k) for k in range(3)]
+    w = place(0x15, 719, 7, 8)
+    case = Case("e2_return_indirect", w, commits=400)
+    warm = e2_warm_up(case, w, m + 3, 6, o)
+    case.block(o, 3, EXIT_CALL, m)
+    case.block(o + 4, 2, EXIT_JUMP, chain[0])
+    e2_chain(case, chain, o)
+    case.block(m, 2, EXIT_CALL, r)
+    case.block(m + 3, 4, EXIT_RETURN)
+    case.block(r, 3, EXIT_INDIRECT, m + 3, exit_switch=12, exit_type2=EXIT_RETURN)
+    require_alias_free(case, [o, o + 4, m, m + 3, r] + chain + warm)
+    require_same_way(case, [o + 4, m + 3, w + 3])
+    case.run_model(400)
+    position = e2_check_pass(case, r, o)
+    outcome = case.outcomes[position]
+    require(outcome.fetched.exit_type == EXIT_RETURN and outcome.micro_hit and outcome.fetched.next == m + 3,
+            "e2_return_indirect: the override is not of a return against a micro-buffer indirect exit")
+    case.expect_counts("E2", exact_overrides=True)
+    return case
+
+
+def e2_meet_case():
+    """E2: the stack action override of a block corrected from a jump to a call meets a backend redirect at the
+    L0 redirect mux. The redirect names a block five lookups earlier and is taken with its commit, one cycle
+    before the override is decided, so the redirect wins: dp_flush pulses once with the redirect's tag and
+    CNT_OVERRIDE does not count the dropped override. The redirect restarts the path after its block, and the
+    call's next lookup must leave the stack pushed, so the callee's return and the caller's own return need no
+    backend redirect. Whether the dropped override's micro-buffer write is performed is left open, so that
+    lookup's override and the micro-buffer count are not checked."""
+    o = place(0x15, 720, 3, 2)
+    a = place(0x15, 721, 6, 4)
+    f = place(0x15, 722, 10, 6)
+    chain = [place(0x15, 723, 4 * k + 2, k) for k in range(4)]
+    case = Case("e2_override_meets_redirect", o, commits=400)
+    case.block(o, 3, EXIT_CALL, a)
+    case.block(o + 4, 2, EXIT_JUMP, chain[0])
+    e2_chain(case, chain, o)
+    case.block(a, 3, EXIT_JUMP, f, exit_switch=12, exit_type2=EXIT_CALL)
+    case.block(f, 4, EXIT_RETURN)
+    case.block(a + 4, 2, EXIT_RETURN)
+    require_alias_free(case, [o, o + 4, a, f, a + 4] + chain)
+    require_same_way(case, [o + 4, a + 4])
+    case.run_model(400)
+    position = e2_action_pass(case, a)
+
+    # Name the block looked up five cycles before the call, all of them chained hits
+    # The bench offers that block's commit and a redirect naming it in the cycle of its fetch, t+6, so both are
+    # taken in t+7 and the redirect reaches the L0 mux in t+9, with the call's override decided in L4 in t+8.
+    named = position - 5
+    for outcome in case.outcomes[named:position + 1]:
+        chained = outcome.step.position == position or not outcome.override
+        require(outcome.micro_hit and not outcome.redirect and chained,
+                "e2_override_meets_redirect: the lookups before the call are not chained hits in the model")
+    require(case.outcomes[position].request_cycle - case.outcomes[named].request_cycle == 5,
+            "e2_override_meets_redirect: the lookups before the call are not one cycle apart in the model")
+    case.action(named, ACTION_SAME_CYCLE)
+    end = position + 1
+    while case.outcomes[end].step.block.start != o:
+        end += 1
+    for checked in range(named, end + 1):
+        mask = MASK_BLOCK | MASK_REDIRECT | (MASK_OVERRIDE if checked != position else 0)
+        case.check_block("E2", checked, mask)
+    passes = [item.step.position for item in case.outcomes
+              if item.step.block.start == o and item.step.position >= end]
+    overrides, redirects, cycles = case.check_window("E2", passes[1], passes[21])
+    require(overrides == 0 and redirects == 0, "e2_override_meets_redirect: the loop is not clean after the override")
+    case.expect_counts("E2", micro_writes=False, exact_overrides=True)
+    return case
+
+
 def ras_overflow_case():
     """R18: calls nested 34 deep wrap the 32-entry return stack and overwrite its oldest entries."""
     depth = 33
@@ -1744,6 +1971,8 @@ def main():
         c6_case(), c7_case(EXIT_CALL), c7_case(EXIT_RETURN), ras_overflow_case(), ras_underflow_case(),
         e1_first_case("e1_first_call", 10), e1_first_case("e1_first_early", 0), e1_return_case("e1_return_early", False),
         e1_return_case("e1_return_same_cycle", True), e1_loop_case(),
+        e2_jump_call_case(), e2_call_jump_case(), e2_call_fall_through_case(), e2_return_indirect_case(),
+        e2_meet_case(),
         c8_case(), counts_case(), prefetch_case(8), prefetch_case(9), wb_case(), four_way_case(),
         micro_capacity_case(), c9_case(), c10_case(), ras_drift_case(), micro_fill_case(0), micro_fill_case(1),
         sweep_case(), dup_case(), c11_case(), four_cold_case(), d2_restore_case(),
diff --git a/tb/hallway_ftb_tb.sv b/tb/hallway_ftb_tb.sv
index a008674..b426eb7 100644
--- a/tb/hallway_ftb_tb.sv
+++ b/tb/hallway_ftb_tb.sv
@@ -274,6 +274,7 @@ module hallway_ftb_tb;
       38: return "D2 recent FTB write at every position";
       39: return "D2 micro-buffer rewrite in every entry";
       40: return "E1 return stack after a redirect naming the last committed slot";
+      41: return "E2 override on the return stack action";
       default: return "check";
     endcase
   endfunction
@@ -349,6 +350,8 @@ module hallway_ftb_tb;
   int br_direction [MAX_BRANCHES];
   int br_count [MAX_BRANCHES];
   int br_switch [MAX_BRANCHES];
+  int br_exit_switch [MAX_BRANCHES];
+  int br_exit2 [MAX_BRANCHES];
   int br_occurrence [MAX_BRANCHES];
   int check_count = 0;
   int ck_id [MAX_CHECKS];
@@ -388,6 +391,7 @@ module hallway_ftb_tb;
   longint counts_micro_alloc = 0;
   longint counts_forced = 0;
   bit counts_micro_fixed = 1'b0;
+  bit counts_exact_overrides = 1'b0;
 
   // True path ring
   int truth_count = 0;
@@ -454,6 +458,8 @@ module hallway_ftb_tb;
           br_target2[branch_count] = longint'(w2[46:0]);
           br_count[branch_count] = int'(w2[62:47]);
           br_switch[branch_count] = int'(w3[15:0]);
+          br_exit_switch[branch_count] = int'(w3[31:16]);
+          br_exit2[branch_count] = int'(w3[34:32]);
           branch_index[longint'(w0[46:0])] = branch_count;
           branch_count++;
         end
@@ -497,6 +503,7 @@ module hallway_ftb_tb;
           counts_micro_alloc = longint'(w1[63:32]);
           counts_forced = longint'(w2[31:0]);
           counts_micro_fixed = w2[32];
+          counts_exact_overrides = w2[33];
         end
         default: fail($sformatf("case %s: unknown record kind %0d", name, kind));
       endcase
@@ -601,8 +608,14 @@ module hallway_ftb_tb;
       end else begin
         occurrence = br_occurrence[index];
         br_occurrence[index]++;
-        tr_exit[slot] = br_exit[index];
-        if (br_exit[index] == EXIT_RETURN) begin
+
+        // Take the second exit type from its switch occurrence on, as if the code had been rewritten
+        if (br_exit_switch[index] != 0 && occurrence >= br_exit_switch[index]) begin
+          tr_exit[slot] = br_exit2[index];
+        end else begin
+          tr_exit[slot] = br_exit[index];
+        end
+        if (tr_exit[slot] == EXIT_RETURN) begin
           // A return that finds the program's own stack empty goes to the case's underflow address
           if (walk_stack.size() != 0) begin
             tr_target[slot] = walk_stack.pop_back();
@@ -618,13 +631,13 @@ module hallway_ftb_tb;
           end else begin
             tr_target[slot] = br_target1[index];
           end
-          if (br_exit[index] == EXIT_COND) begin
+          if (tr_exit[slot] == EXIT_COND) begin
             tr_taken[slot] = branch_taken(index, occurrence);
           end else begin
             tr_taken[slot] = 1'b1;
           end
         end
-        if (br_exit[index] == EXIT_CALL) begin
+        if (tr_exit[slot] == EXIT_CALL) begin
           walk_stack.push_back((start + length + 1) & MASK47);
         end
       end
@@ -944,6 +957,7 @@ module hallway_ftb_tb;
   // Name the check that a commit meeting a redirect belongs to
   function automatic string pair_label();
     return case_name.substr(0, 2) == "e1" ? "E1 redirect naming the last committed slot"
+         : case_name.substr(0, 1) == "e2" ? "E2 override meeting a redirect"
          : case_name == "c2_last_committed" ? "C2 redirect to the last committed slot"
          : case_name == "ras_drift" ? "R18 return stack overflow and underflow" : "C6 commit meets a redirect";
   endfunction
@@ -2167,6 +2181,7 @@ module hallway_ftb_tb;
     longint forced;
     longint commits;
     longint ftb_hit;
+    longint override_count;
     string what;
     quiesce();
     what = $sformatf("%s, case %s", check_name(counts_id), case_name);
@@ -2188,6 +2203,17 @@ module hallway_ftb_tb;
                      what, ftb_write, micro_alloc, forced, counts_ftb_write, counts_micro_alloc, counts_forced));
     end
 
+    // Check that CNT_OVERRIDE counts exactly the overrides that acted, none dropped for a redirect
+    if (counts_exact_overrides) begin
+      read_counter(CNT_OVERRIDE, override_count);
+      $display("  %s: CNT_OVERRIDE %0d, the bench saw %0d override flushes and %0d redirects", what, override_count,
+               n_override, n_redirect);
+      if (override_count != n_override) begin
+        fail($sformatf("%s: CNT_OVERRIDE %0d, the bench saw %0d override flushes (overrides that acted)", what,
+                       override_count, n_override));
+      end
+    end
+
     // Check FTB hits where every lookup of a committed block must hit and no other can
     if (case_name == "counts_cold") begin
       $display("  %s: CNT_FTB_HIT %0d; %0d lookups came more than %0d cycles after their block's first commit, %0d sooner",
@@ -2337,7 +2363,9 @@ module hallway_ftb_tb;
                        "c6_commit_redirect", "counts_cold", "sweep_rows", "sweep_rows", "micro_capacity",
                        "micro_fill_a", "micro_fill_b", "dup_self_loop", "r14_four_cold", "r14_four_ways",
                        "r14_same_set", "d2_recent_writes", "d2_micro_rewrites", "e1_first_call", "e1_first_early",
-                       "e1_return_early", "e1_return_same_cycle", "e1_last_committed"};
+                       "e1_return_early", "e1_return_same_cycle", "e1_last_committed", "e2_jump_to_call",
+                       "e2_call_to_jump", "e2_call_fall_through", "e2_return_indirect",
+                       "e2_override_meets_redirect"};
     run_directed(names);
     quiesce();
     check_counters("directed");
@@ -2976,6 +3004,19 @@ module hallway_ftb_tb;
     expect_write(REG_WB_TIMEOUT, 32'd8, 1'b0, "WB_TIMEOUT write");
   endtask
 
+  // Run one directed case that +case names
+  task automatic test_case();
+    string names[1];
+    names[0] = "";
+    void'($value$plusargs("case=%s", names[0]));
+    if (names[0] == "") begin
+      fail("test case needs +case=NAME");
+    end
+    run_directed(names);
+    quiesce();
+    check_counters(names[0]);
+  endtask
+
   task automatic test_random(input int seed);
     string names[2];
     longint value;
@@ -3030,6 +3071,7 @@ module hallway_ftb_tb;
       "reset": test_reset();
       "config": test_config();
       "random": test_random(seed);
+      "case": test_case();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("R5 dp_flush tag: %0d flush tags checked; R2 predictor timing: %0d overrides at t+4",
diff --git a/tests/cases/e2_call_fall_through.hex b/tests/cases/e2_call_fall_through.hex
new file mode 100644
index 0000000..bfd4d0e
--- /dev/null
+++ b/tests/cases/e2_call_fall_through.hex
@@ -0,0 +1,66 @@
+// generated by model/gen_cases.py; do not edit
+// case e2_call_fall_through: 7 branches, 7 checks
+10002a0000164088
+000000010000012c
+0000000000000000
+0000000000000000
+20002a0000163085
+00032a0000163870
+0000000000000000
+000000000000ffff
+20002a0000163087
+00022a0000163082
+0000000000000000
+000000000000ffff
+20002a000016387f
+00032a0000163880
+0000000000000000
+000000000000ffff
+20002a0000163882
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a000016408a
+00032a0000163880
+0000000000000000
+000000000000ffff
+20002a000016408c
+00192a0000164088
+0003000000000000
+000000000000ffff
+20002a000016408f
+00022a0000163082
+0000000000000000
+000000000000ffff
+30292a0000163870
+000000df0000001c
+0000000000000abf
+00002a0000163880
+30292a0000163880
+000000df0000001d
+00000000000002c2
+00002a0000163880
+30292a0000163880
+000000df0000001e
+00000000000003c2
+00002a0000163086
+30292a0000163086
+000000df0000001f
+0000000000000aa1
+00002a0000163082
+30292a0000163082
+000000df00000020
+00000000000007b3
+00002a0000163870
+4029000000000000
+0000005c00000020
+0000003c00000000
+0000000000000000
+7029000000000000
+0000000900000007
+0000000200000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff --git a/tests/cases/e2_call_to_jump.hex b/tests/cases/e2_call_to_jump.hex
new file mode 100644
index 0000000..ef3e252
--- /dev/null
+++ b/tests/cases/e2_call_to_jump.hex
@@ -0,0 +1,78 @@
+// generated by model/gen_cases.py; do not edit
+// case e2_call_to_jump: 8 branches, 9 checks
+10002a0000160846
+000000010000012c
+0000000000000000
+0000000000000000
+20002a0000160849
+00032a0000161100
+0000000000000000
+000000000000ffff
+20002a000016084c
+00022a0000162060
+0000000000000000
+000000000000ffff
+20002a0000161102
+00032a0000161983
+0000000000000000
+00000002000cffff
+20002a0000161106
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a0000161987
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a0000162062
+00022a0000162102
+0000000000000000
+000000000000ffff
+20002a0000162105
+00022a00001621a4
+0000000000000000
+000000000000ffff
+20002a00001621a8
+00022a0000160846
+0000000000000000
+000000000000ffff
+30292a0000161100
+000000df00000068
+0000000000000fa2
+00002a0000161983
+30292a0000161983
+000000df00000069
+00000000000005c4
+00002a000016084a
+30292a000016084a
+000000df0000006a
+00000000000007a2
+00002a0000162060
+30292a0000162060
+000000df0000006b
+00000000000004a2
+00002a0000162102
+30292a0000162102
+000000df0000006c
+00000000000004a3
+00002a00001621a4
+30292a00001621a4
+000000df0000006d
+00000000000005a4
+00002a0000160846
+30292a0000160846
+000000df0000006e
+00000000000005b3
+00002a0000161100
+4029000000000000
+000000c20000006e
+0000005400000000
+0000000000000000
+7029000000000000
+0000000900000009
+0000000300000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff --git a/tests/cases/e2_jump_to_call.hex b/tests/cases/e2_jump_to_call.hex
new file mode 100644
index 0000000..c963388
--- /dev/null
+++ b/tests/cases/e2_jump_to_call.hex
@@ -0,0 +1,58 @@
+// generated by model/gen_cases.py; do not edit
+// case e2_jump_to_call: 5 branches, 7 checks
+10002a000015e041
+000000010000012c
+0000000000000000
+0000000000000000
+20002a000015e044
+00032a000015e8e4
+0000000000000000
+000000000000ffff
+20002a000015e047
+00022a000015e041
+0000000000000000
+000000000000ffff
+20002a000015e8e7
+00022a000015f122
+0000000000000000
+00000003000cffff
+20002a000015e8ea
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a000015f126
+0004000000000000
+0000000000000000
+000000000000ffff
+30292a000015e8e4
+000000df00000036
+0000000000000fb3
+00002a000015f122
+30292a000015f122
+000000df00000037
+00000000000005c4
+00002a000015e8e8
+30292a000015e8e8
+000000df00000038
+0000000000000dc2
+00002a000015e045
+30292a000015e045
+000000df00000039
+00000000000004a2
+00002a000015e041
+30292a000015e041
+000000df0000003a
+00000000000005b3
+00002a000015e8e4
+4029000000000000
+000000760000003a
+0000003c00000000
+0000000000000000
+7029000000000000
+0000000600000006
+0000000300000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff --git a/tests/cases/e2_override_meets_redirect.hex b/tests/cases/e2_override_meets_redirect.hex
new file mode 100644
index 0000000..62ee46d
--- /dev/null
+++ b/tests/cases/e2_override_meets_redirect.hex
@@ -0,0 +1,114 @@
+// generated by model/gen_cases.py; do not edit
+// case e2_override_meets_redirect: 9 branches, 17 checks
+10002a0000168062
+0000000100000190
+0000000000000000
+0000000000000000
+20002a0000168065
+00032a00001688c4
+0000000000000000
+000000000000ffff
+20002a0000168068
+00022a0000169840
+0000000000000000
+000000000000ffff
+20002a00001688c7
+00022a0000169146
+0000000000000000
+00000003000cffff
+20002a00001688ca
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a000016914a
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a0000169842
+00022a00001698c1
+0000000000000000
+000000000000ffff
+20002a00001698c4
+00022a0000169942
+0000000000000000
+000000000000ffff
+20002a0000169946
+00022a00001699c3
+0000000000000000
+000000000000ffff
+20002a00001699c8
+00022a0000168062
+0000000000000000
+000000000000ffff
+6000000000000000
+0000000000000065
+0000000000000002
+0000000000000000
+30292a0000169840
+000000cf00000065
+00000000000006a2
+00002a00001698c1
+30292a00001698c1
+000000cf00000066
+00000000000000a3
+00002a0000169942
+30292a0000169942
+000000cf00000067
+00000000000002a4
+00002a00001699c3
+30292a00001699c3
+000000cf00000068
+00000000000007a5
+00002a0000168062
+30292a0000168062
+000000cf00000069
+00000000000007b3
+00002a00001688c4
+30292a00001688c4
+0000008f0000006a
+00000000000009b3
+00002a0000169146
+30292a0000169146
+000000cf0000006b
+00000000000007c4
+00002a00001688c8
+30292a00001688c8
+000000cf0000006c
+0000000000000fc2
+00002a0000168066
+30292a0000168066
+000000cf0000006d
+00000000000005a2
+00002a0000169840
+30292a0000169840
+000000cf0000006e
+00000000000006a2
+00002a00001698c1
+30292a00001698c1
+000000cf0000006f
+00000000000000a3
+00002a0000169942
+30292a0000169942
+000000cf00000070
+00000000000002a4
+00002a00001699c3
+30292a00001699c3
+000000cf00000071
+00000000000007a5
+00002a0000168062
+30292a0000168062
+000000cf00000072
+00000000000007b3
+00002a00001688c4
+4029000000000000
+0000012f0000007b
+000000b400000000
+0000000000000000
+7029000000000000
+0000000a0000000a
+0000000200000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff --git a/tests/cases/e2_return_indirect.hex b/tests/cases/e2_return_indirect.hex
new file mode 100644
index 0000000..0ed0631
--- /dev/null
+++ b/tests/cases/e2_return_indirect.hex
@@ -0,0 +1,90 @@
+// generated by model/gen_cases.py; do not edit
+// case e2_return_indirect: 11 branches, 9 checks
+10002a00001678e8
+0000000100000190
+0000000000000000
+0000000000000000
+20002a0000165846
+00032a00001660e1
+0000000000000000
+000000000000ffff
+20002a0000165849
+00022a0000167060
+0000000000000000
+000000000000ffff
+20002a00001660e3
+00032a0000166965
+0000000000000000
+000000000000ffff
+20002a00001660e8
+0004000000000000
+0000000000000000
+000000000000ffff
+20002a0000166968
+00052a00001660e4
+0000000000000000
+00000004000cffff
+20002a0000167062
+00022a0000167102
+0000000000000000
+000000000000ffff
+20002a0000167105
+00022a00001671a4
+0000000000000000
+000000000000ffff
+20002a00001671a8
+00022a0000165843
+0000000000000000
+000000000000ffff
+20002a00001678ea
+00032a00001660e4
+0000000000000000
+000000000000ffff
+20002a00001678ec
+00192a00001678e8
+0003000000000000
+000000000000ffff
+20002a00001678ef
+00022a0000165843
+0000000000000000
+000000000000ffff
+30292a0000166965
+000000df0000008c
+0000000000000dc3
+00002a00001660e4
+30292a00001660e4
+000000df0000008d
+00000000000005c4
+00002a0000165847
+30292a0000165847
+000000df0000008e
+00000000000007a2
+00002a0000167060
+30292a0000167060
+000000df0000008f
+00000000000004a2
+00002a0000167102
+30292a0000167102
+000000df00000090
+00000000000004a3
+00002a00001671a4
+30292a00001671a4
+000000df00000091
+00000000000005a4
+00002a0000165843
+30292a0000165843
+000000df00000092
+00000000000005b3
+00002a00001660e1
+4029000000000000
+000000f200000092
+0000006000000000
+0000000000000000
+7029000000000000
+0000000e0000000c
+0000000200000000
+0000000000000000
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
