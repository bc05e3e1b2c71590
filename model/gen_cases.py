# Testbench case generator

"""Write the testbench's programs and expected results into tests/cases/.

Each case file holds 4-word records of 64 bits, readable by $readmemh.
Word 0 of every record is {kind[63:60], spare[59:56], check[55:48], address[46:0]}.

  kind 1  header        w1[31:0] commits to run, w1[47:32] commit batch
                        w2 {entry length[54:51], entry kind[50:48], underflow valid[47],
                            underflow address[46:0]}: the first redirect's kind and
                            length, and where a return goes that finds the program's
                            own stack empty
  kind 2  branch        address = the branch's last halfword
                        w1 {direction[53:51], exit[50:48], target1[46:0]}
                        w2 {count[62:47], target2[46:0]}, w3 {exit2[34:32],
                            exit switch[31:16], target switch[15:0]}: from occurrence
                            exit switch on the exit is exit2 (0 never)
  kind 3  block check   address = expected start; w1 {mask[47:32], position[31:0]}
                        w2 {redirect[12], override[11], way[10:9], page_cross[8],
                            taken[7], exit[6:4], length[3:0]}, w3[46:0] next
  kind 4  window        w1 {last[63:32], first[31:0]}
                        w2 {cycles[63:32], redirects[31:16], overrides[15:0]}
  kind 5  predictor     w1 {last[63:32], first[31:0]}, w2[3:0] mode
  kind 6  action        w1[31:0] position, w2[3:0] action
                        1 redirect to the last committed slot after the commit
                        2 commit and redirect naming the committed slot, in one cycle
                        3 commit with a wrong index, to be ignored
                        4 commit and redirect naming the last committed slot, in one cycle
                        5 interrupt: after the commit, and at least w2[23:16] cycles after it,
                          a redirect names the committed slot as the last committed slot
                        6 interrupt in the cycle of the commit, naming the slot committed before
                        For 5 and 6, w2[7:4] is the redirect's kind, w2[11:8] its length and
                        w3[46:0] the handler address, where the true path continues
  kind 7  counts        w1 {micro-buffer writes[63:32], FTB writes[31:0]},
                        w2 {exact overrides[33], micro-buffer writes fixed[32],
                            forced writes[31:0]}, at the end of the case; with exact
                            overrides, CNT_OVERRIDE must equal the override flushes seen
  kind 15 end

Block check mask bits: 0 length, 1 exit, 2 taken, 3 next, 4 page_cross,
5 way hint, 6 override, 7 redirect.  Positions count blocks of the true path
from the entry block (position 0).
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ftb_model import (  # noqa: E402
    MASK47, SWITCH_NEVER,
    EXIT_COND, EXIT_JUMP, EXIT_CALL, EXIT_RETURN, EXIT_INDIRECT,
    DIR_TAKEN, DIR_NOT_TAKEN, DIR_LOOP, DIR_TAKEN_FIRST, DIR_NOT_TAKEN_FIRST,
    DP_LATE_WRONG, DP_MISSING, DP_ON_TIME_WRONG, DP_WRONG_TAG, DP_EARLY_WRONG,
    Branch, Program, FrontEndModel, TruthWalker,
    partial_tag, ftb_set, ftb_tag, ftb_bank, page_of, line_of, line_offset, default_length, fall_through,
    region_of, way_of, window_summary, WB_TIMEOUT_RESET, MICRO_ENTRIES,
)

GENERATOR = "model/gen_cases.py"
OUT_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

KIND_HEADER = 1
KIND_BRANCH = 2
KIND_CHECK = 3
KIND_WINDOW = 4
KIND_PREDICTOR = 5
KIND_ACTION = 6
KIND_COUNTS = 7
KIND_END = 15

MASK_LENGTH = 1 << 0
MASK_EXIT = 1 << 1
MASK_TAKEN = 1 << 2
MASK_NEXT = 1 << 3
MASK_PAGE = 1 << 4
MASK_WAY = 1 << 5
MASK_OVERRIDE = 1 << 6
MASK_REDIRECT = 1 << 7
MASK_BLOCK = MASK_LENGTH | MASK_EXIT | MASK_TAKEN | MASK_NEXT

ACTION_LAST_COMMITTED = 1
ACTION_SAME_CYCLE = 2
ACTION_BAD_INDEX = 3
ACTION_LAST_SAME_CYCLE = 4
ACTION_INTERRUPT = 5
ACTION_INTERRUPT_SAME_CYCLE = 6

NO_CYCLES = 0xFFFFFFFF

# Records of each kind that the bench holds
BENCH_LIMITS = {3: 128, 4: 64, 5: 64, 6: 32}

# Commit delays, in blocks, that every check must hold for
COMMIT_DELAYS = (8, 5, 12, 20)

# Commit delays and cycles from a block's lookup to the first lookup that hits its
# micro-buffer write, that every check must hold for
VARIANTS = [(delay, 5) for delay in COMMIT_DELAYS] + [(8, 7), (20, 7)]

# Cycles from a block's lookup to the first lookup that hits its micro-buffer write, as the design is built
# The check stage performs the write two cycles after L4, so the lookup one cycle earlier reads it in L1 only.
DESIGN_LATENCY = 7

# Check numbers that the bench prints by name
CHECK = {
    "R1": 1, "R2": 2, "R3": 3, "R4": 4, "R6": 6, "R14": 14, "R16": 16, "R17": 17,
    "C1": 21, "C2": 22, "C3": 23, "C4": 24, "C5": 25, "C6": 26, "C7": 27, "C8": 28, "C9": 29, "C10": 20, "SWEEP": 36, "C11": 19,
    "WORKLOAD": 30, "RANDOM": 31, "R18": 18, "COUNTS": 32, "PREFETCH": 33, "WB": 34, "CAPACITY": 35,
    "D2_STACK": 37, "D2_RECENT": 38, "D2_MICRO": 39, "E1": 40, "E2": 41, "Q1": 42,
}

REGION_BASE = {0x15: 0x15 << 41, 0x1F: 0x1F << 41, 0x2A: 0x2A << 41}


def place(region, page, line, offset):
    """Halfword address of offset in a line of a page of a region."""
    return REGION_BASE[region] + page * 2048 + line * 32 + offset


class Case:
    def __init__(self, name, entry, commits, batch=1, underflow=None, entry_kind=0, entry_length=0):
        self.name = name
        self.program = Program(entry, underflow)
        self.commits = commits
        self.batch = batch
        self.entry_kind = entry_kind
        self.entry_length = entry_length
        self.records = []
        self.dp_plan = []
        self.starts = []

    def block(self, start, length, exit_type, target=0, **options):
        """Add a block whose exit ends length halfwords after start."""
        self.program.add(Branch(start + length, exit_type, target1=target, **options))
        self.starts.append(start)
        return start

    def run_model(self, count, wb_timeout=WB_TIMEOUT_RESET):
        """Run the model once for each timing variant; checks must not depend on it."""
        self.wb_timeout = wb_timeout
        self.variants = []
        self.models = []
        for delay, latency in VARIANTS:
            model = FrontEndModel(self.program, self.dp_plan, commit_delay=delay, wb_timeout=wb_timeout,
                                  micro_latency=latency)
            self.variants.append(model.run(count))
            self.models.append(model)
        self.outcomes = self.variants[0]
        return self.outcomes

    def occurrence(self, start, index):
        seen = 0
        for outcome in self.outcomes:
            if outcome.step.block.start == start:
                if seen == index:
                    return outcome.step.position
                seen += 1
        raise ValueError("%s: block %x has no occurrence %d" % (self.name, start, index))

    def block_fields(self, outcome, mask):
        fetched = outcome.fetched
        fields = (fetched.length | fetched.exit_type << 4 | int(fetched.taken) << 7
                  | outcome.page_cross << 8 | outcome.way << 9
                  | int(outcome.override) << 11 | int(outcome.redirect) << 12)
        field_mask = ((0xF if mask & MASK_LENGTH else 0) | (0x70 if mask & MASK_EXIT else 0)
                      | (0x80 if mask & MASK_TAKEN else 0) | (0x100 if mask & MASK_PAGE else 0)
                      | (0x600 if mask & MASK_WAY else 0) | (0x800 if mask & MASK_OVERRIDE else 0)
                      | (0x1000 if mask & MASK_REDIRECT else 0))
        next_address = fetched.next if mask & MASK_NEXT else 0
        return fields, fields & field_mask, next_address

    def check_block(self, check, position, mask):
        outcome = self.outcomes[position]
        fields, compared, next_address = self.block_fields(outcome, mask)
        for variant in self.variants[1:]:
            require(self.block_fields(variant[position], mask)[1:] == (compared, next_address),
                    "%s: the check at position %d depends on the model's timing" % (self.name, position))
        require(not (mask & MASK_NEXT and outcome.unknown),
                "%s: position %d predicts from a return stack entry that no push wrote" % (self.name, position))
        self.records.append((KIND_CHECK, CHECK[check], outcome.fetched.start,
                             position | mask << 32, fields, outcome.fetched.next))

    def check_window(self, check, first, last, cycles=True):
        overrides, redirects, count = window_summary(self.outcomes, first, last)
        for variant in self.variants[1:]:
            other = window_summary(variant, first, last)
            require(other[:2] == (overrides, redirects) and (not cycles or other[2] == count),
                    "%s: window %d to %d depends on the model's timing (%s against %s)"
                    % (self.name, first, last, other, (overrides, redirects, count)))
        if count is None or not cycles:
            count = NO_CYCLES
        self.records.append((KIND_WINDOW, CHECK[check], 0, first | last << 32,
                             overrides | redirects << 16 | count << 32, 0))
        return overrides, redirects, count

    def predictor(self, first, last, mode):
        self.dp_plan.append((first, last, mode))
        self.records.append((KIND_PREDICTOR, 0, 0, first | last << 32, mode, 0))

    def action(self, position, code):
        self.records.append((KIND_ACTION, 0, 0, position, code, 0))

    def interrupt(self, position, handler, kind=0, length=0, delay=0, same_cycle=False):
        """Send an interrupt after the block at position; the path goes on at handler."""
        code = ACTION_INTERRUPT_SAME_CYCLE if same_cycle else ACTION_INTERRUPT
        self.program.interrupts[position] = handler
        self.records.append((KIND_ACTION, 0, 0, position, code | kind << 4 | length << 8 | delay << 16, handler))

    def path_occurrence(self, start, index, count=4000):
        """Position of the index-th occurrence of start on the true path with the interrupts so far."""
        seen = 0
        for step in TruthWalker(self.program).walk(count):
            if step.block.start == start:
                if seen == index:
                    return step.position
                seen += 1
        raise ValueError("%s: block %x has no occurrence %d" % (self.name, start, index))

    def expect_counts(self, check, micro_writes=True, exact_overrides=False):
        """Expect the update counters after exactly the case's commits, where every commit delay agrees.

        The loop runs on after the last commit until the queue is full, so no
        block in the 64 positions after it may write the micro-buffer. Without
        micro_writes the micro-buffer count is left open, and with
        exact_overrides CNT_OVERRIDE must equal the overrides that acted.
        """
        totals = set()
        for delay, latency in VARIANTS:
            model = FrontEndModel(self.program, self.dp_plan, commit_delay=delay, wb_timeout=self.wb_timeout,
                                  commit_limit=self.commits, micro_latency=latency)
            model.run(self.commits + 64)
            model.land_commits(self.commits + 64, model.update.cycle + 1, everything=True)
            model.update.drain()
            model.collect_far()
            model.land_micro(model.update.cycle + 100)
            late = [p for p in model.check_writes if p >= self.commits]
            require(not late, "%s: blocks after the last commit write the micro-buffer at %s" % (self.name, late[:4]))
            totals.add((model.update.ftb_writes, model.update.forced, model.micro.writes))
        require(len(set(t[:2] for t in totals)) == 1,
                "%s: FTB write counts depend on the model's timing: %s" % (self.name, sorted(totals)))
        writes, forced, micro_count = sorted(totals)[0]
        micro_fixed = micro_writes and len(set(t[2] for t in totals)) == 1
        self.records.append((KIND_COUNTS, CHECK[check], 0, writes | micro_count << 32,
                             forced | int(micro_fixed) << 32 | int(exact_overrides) << 33, 0))
        return writes, forced, micro_count if micro_fixed else None

    def words(self):
        underflow = self.program.underflow
        header = ((underflow if underflow is not None else 0) | int(underflow is not None) << 47
                  | self.entry_kind << 48 | self.entry_length << 51)
        rows = [(KIND_HEADER, 0, self.program.entry, self.commits | self.batch << 32, header, 0)]
        for address in sorted(self.program.branches):
            branch = self.program.branches[address]
            rows.append((KIND_BRANCH, 0, address,
                         branch.target1 | branch.exit_type << 48 | branch.direction << 51,
                         branch.target2 | branch.count << 47,
                         branch.switch | branch.exit_switch << 16 | branch.exit_type2 << 32))
        rows.extend(self.records)
        rows.append((KIND_END, 0, 0, 0, 0, 0))
        words = []
        for kind, check, address, w1, w2, w3 in rows:
            words.append(kind << 60 | check << 48 | (address & MASK47))
            words.extend([w1, w2, w3])
        return words

    def write(self):
        kinds = [record[0] for record in self.records]
        for kind, limit in BENCH_LIMITS.items():
            require(kinds.count(kind) <= limit, "%s: more than %d records of kind %d" % (self.name, limit, kind))
        require(len(self.program.branches) <= 512 and len(self.words()) <= 8192, "%s: too large for the bench" % self.name)
        path = os.path.join(OUT_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by %s; do not edit\n" % GENERATOR)
            handle.write("// case %s: %d branches, %d checks\n"
                         % (self.name, len(self.program.branches), len(self.records)))
            for word in self.words():
                handle.write("%016x\n" % word)
        print("wrote %s (%d records)" % (os.path.relpath(path), len(self.words()) // 4))


def require(condition, message):
    if not condition:
        raise SystemExit("gen_cases: " + message)


def require_alias_free(case, starts, ways=2):
    tags = [partial_tag(s) for s in starts]
    require(len(set(tags)) == len(tags), "%s: partial tags alias" % case.name)
    sets = {}
    for s in starts:
        sets.setdefault(ftb_set(s), []).append(s)
    require(max(len(v) for v in sets.values()) <= ways, "%s: more than %d blocks in one FTB set" % (case.name, ways))


def require_no_redirects(case, first, last):
    for outcome in case.outcomes[first:last]:
        require(not outcome.redirect, "%s: the model redirects at position %d"
                % (case.name, outcome.step.position))


# ---------------------------------------------------------------- workload

def workload_case():
    """Main loop of 20 blocks with calls, then a single block looping on itself."""
    p = lambda page, line, offset: place(0x15, page, line, offset)  # noqa: E731
    case = Case("workload", p(3, 2, 4), commits=60000)
    b = case.block
    m0 = p(3, 2, 4)
    m1 = p(3, 9, 0)
    m2 = p(4, 1, 6)
    m3 = m2 + 8
    m4 = m3 + 3
    m5 = p(4, 12, 20)
    m6 = m5 + 2
    m7 = p(5, 3, 2)
    m8 = p(5, 7, 10)
    m9 = m8 + 5
    m10 = p(6, 0, 16)
    m11 = p(6, 4, 0)
    m12 = m11 + 10
    m13 = p(6, 30, 8)
    exit_block = m13 + 7
    f1a = p(8, 5, 0)
    f1b = f1a + 4
    f2 = p(8, 20, 12)
    g0 = p(9, 2, 24)
    g1 = p(9, 6, 3)
    h0 = p(10, 11, 30)
    x0 = p(12, 17, 9)
    b(m0, 5, EXIT_COND, m1, direction=DIR_TAKEN)
    b(m1, 3, EXIT_JUMP, m2)
    b(m2, 7, EXIT_CALL, f1a)
    b(m3, 2, EXIT_COND, m10, direction=DIR_NOT_TAKEN)
    b(m4, 6, EXIT_INDIRECT, m5)
    b(m5, 1, EXIT_CALL, g0)
    b(m6, 9, EXIT_JUMP, m7)
    b(m7, 12, EXIT_JUMP, m8)
    b(m8, 4, EXIT_CALL, h0)
    b(m9, 9, EXIT_COND, m10, direction=DIR_TAKEN)
    b(m10, 11, EXIT_JUMP, m11)
    b(m11, 9, EXIT_COND, m0, direction=DIR_NOT_TAKEN)
    b(m12, 3, EXIT_JUMP, m13)
    b(m13, 6, EXIT_COND, m0, direction=DIR_LOOP, count=900)
    b(exit_block, 2, EXIT_JUMP, x0)
    b(f1a, 3, EXIT_CALL, f2)
    b(f1b, 2, EXIT_RETURN)
    b(f2, 1, EXIT_RETURN)
    b(g0, 4, EXIT_JUMP, g1)
    b(g1, 10, EXIT_RETURN)
    b(h0, 1, EXIT_RETURN)
    b(x0, 6, EXIT_JUMP, x0)
    loop = [m0, m1, m2, f1a, f2, f1b, m3, m4, m5, g0, g1, m6, m7, m8, h0, m9, m10, m11, m12, m13]
    require_alias_free(case, loop + [exit_block, x0])
    case.run_model(len(loop) * 900 + 1400)
    first = case.occurrence(m0, 20)
    last = case.occurrence(m0, 820)
    overrides, redirects, cycles = case.check_window("WORKLOAD", first, last)
    require(overrides == 0 and redirects == 0 and cycles == last - first,
            "workload loop is not one block per cycle in the model")
    for position in range(first, first + len(loop)):
        case.check_block("WORKLOAD", position, MASK_BLOCK | MASK_PAGE | MASK_WAY | MASK_OVERRIDE)
    first = case.occurrence(x0, 300)
    last = case.occurrence(x0, 1300)
    overrides, redirects, cycles = case.check_window("R1", first, last)
    require(cycles == last - first, "self-loop is not one block per cycle in the model")
    case.check_block("R1", first, MASK_BLOCK | MASK_PAGE | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    return case


# ---------------------------------------------------------------- directed cases

def c5_case():
    """C5: a call to a one-block callee that returns."""
    a = place(0x15, 20, 3, 2)
    f = place(0x15, 21, 7, 26)
    case = Case("c5_one_block_callee", a, commits=400)
    case.block(a, 5, EXIT_CALL, f)
    case.block(f, 3, EXIT_RETURN)
    case.block(a + 6, 2, EXIT_JUMP, a)
    require_alias_free(case, [a, f, a + 6])
    case.run_model(420)
    first = case.occurrence(a, 6)
    last = case.occurrence(a, 120)
    overrides, redirects, cycles = case.check_window("C5", first, last)
    require(overrides == 0 and cycles == last - first, "C5 model is not one block per cycle")
    for position in range(first, first + 3):
        case.check_block("C5", position, MASK_BLOCK | MASK_PAGE | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    case.expect_counts("C5")
    return case


def r3_case():
    """R3: a cold call at offset 10 redirects; the warm callee's return needs no second redirect."""
    a = place(0x15, 30, 4, 1)
    f = place(0x15, 31, 9, 6)
    b = place(0x15, 33, 12, 0)
    case = Case("r3_call_push", a, commits=200)
    case.block(a, 4, EXIT_CALL, f)
    case.block(a + 5, 3, EXIT_COND, a, direction=DIR_TAKEN_FIRST, count=8)
    case.block(a + 9, 1, EXIT_JUMP, b)
    case.block(f, 2, EXIT_RETURN)
    case.block(b, 10, EXIT_CALL, f)
    case.block(b + 11, 4, EXIT_JUMP, b)
    require_alias_free(case, [a, a + 5, a + 9, f, b, b + 11])
    require(default_length(b) > 10, "R3 call block is not longer than its call offset")
    case.run_model(200)
    call = case.occurrence(b, 0)
    require(case.outcomes[call].redirect, "R3 cold call is not redirected in the model")
    case.check_block("R3", call, MASK_REDIRECT)
    back = call + 1
    require(case.outcomes[back].step.block.start == f, "R3 callee does not follow the call")
    case.check_block("R3", back, MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT | MASK_PAGE)
    first = case.occurrence(b, 5)
    last = case.occurrence(b, 40)
    case.check_window("R3", first, last)
    case.expect_counts("R3")
    return case


def r4_case():
    """R4: far-target call from region 0x15 into region 0x1f and its return."""
    c0 = place(0x15, 40, 6, 8)
    g0 = place(0x1F, 2, 3, 14)
    case = Case("r4_far_call", c0, commits=300)
    case.block(c0, 3, EXIT_CALL, g0)
    case.block(g0, 2, EXIT_RETURN)
    case.block(c0 + 4, 1, EXIT_JUMP, c0)
    require_alias_free(case, [c0, g0, c0 + 4])
    require(region_of(c0) != region_of(g0), "R4 call is not far")
    case.run_model(300)
    second = case.occurrence(c0, 1)
    require(not case.outcomes[second].redirect and not case.outcomes[second].override,
            "R4 far call not predicted after its first commit in the model")
    case.check_block("R4", second, MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT | MASK_WAY)
    case.check_block("R4", second + 1, MASK_BLOCK | MASK_REDIRECT)
    first = case.occurrence(c0, 3)
    last = case.occurrence(c0, 90)
    overrides, redirects, cycles = case.check_window("R4", first, last)
    require(overrides == 0 and redirects == 0, "R4 steady state is not clean in the model")
    case.expect_counts("R4")
    return case


def r6_case():
    """R6: one return reached from two pages, and a fall-through at a page's last line."""
    f = place(0x15, 50, 20, 4)
    a = place(0x15, 50, 2, 0)
    b = place(0x15, 52, 9, 16)
    z = place(0x15, 53, 63, 16)
    case = Case("r6_two_pages", a, commits=400)
    case.block(a, 3, EXIT_CALL, f)
    case.block(a + 4, 2, EXIT_JUMP, b)
    case.block(f, 5, EXIT_RETURN)
    case.block(b, 6, EXIT_CALL, f)
    case.block(b + 7, 1, EXIT_JUMP, z)
    case.block(z + 16, 3, EXIT_JUMP, a)
    require(page_of(a) == page_of(f) and page_of(b) != page_of(f), "R6 pages misplaced")
    require(page_of(z + 16) != page_of(z), "R6 fall-through does not end a page")
    require_alias_free(case, [a, a + 4, f, b, b + 7, z, z + 16])
    case.run_model(400)
    mask = MASK_BLOCK | MASK_PAGE | MASK_OVERRIDE | MASK_REDIRECT
    for index in (4, 5, 6):
        position = case.occurrence(f, 2 * index + 1)
        require(case.outcomes[position].page_cross == 1, "R6 return to another page without page cross")
        case.check_block("R6", position, mask)
        position = case.occurrence(f, 2 * index)
        require(case.outcomes[position].page_cross == 0, "R6 same-page return with page cross")
        case.check_block("R6", position, mask)
        position = case.occurrence(z, index)
        require(case.outcomes[position].page_cross == 1, "R6 fall-through at a page end")
        case.check_block("R6", position, mask)
    first = case.occurrence(a, 4)
    last = case.occurrence(a, 40)
    case.check_window("R6", first, last)
    return case


def c1_case():
    """C1: blocks on two pages share an FTB set and start tag and both jump to T."""
    x1 = place(0x15, 60, 5, 3)
    x2 = x1 ^ (1 << 22) ^ (1 << 34)
    t = place(0x15, 60, 14, 7)
    case = Case("c1_page_alias", x1, commits=200)
    case.block(x1, 4, EXIT_JUMP, t)
    case.block(t, 2, EXIT_COND, x1, direction=DIR_TAKEN_FIRST, count=5)
    case.block(t + 3, 1, EXIT_JUMP, x2)
    case.block(x2, 4, EXIT_JUMP, t)
    require(ftb_set(x1) == ftb_set(x2) and ftb_tag(x1) == ftb_tag(x2), "C1 blocks differ in set or tag")
    require(page_of(x1) == page_of(t) and page_of(x2) != page_of(t), "C1 pages misplaced")
    require(region_of(x1) == region_of(x2), "C1 blocks in two regions")
    require_alias_free(case, [x1, t, t + 3, x2])
    case.run_model(200)
    position = case.occurrence(x2, 0)
    outcome = case.outcomes[position]
    require(outcome.ftb_hit and not outcome.redirect and outcome.page_cross == 1,
            "C1 first visit of the second block is not an FTB hit with page cross")
    case.check_block("C1", position, MASK_BLOCK | MASK_PAGE | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    position = case.occurrence(x1, 2)
    case.check_block("C1", position, MASK_BLOCK | MASK_PAGE)
    first = case.occurrence(x2, 4)
    last = case.occurrence(x2, 40)
    case.check_window("C1", first, last)
    for index in (5, 6):
        case.check_block("C1", case.occurrence(x2, index), MASK_BLOCK | MASK_PAGE | MASK_WAY)
    return case


def c3_case():
    """C3: a micro-buffer alias whose length would cross the line is cut at the line end."""
    b = place(0x15, 70, 8, 0)
    a = b ^ (20 | 20 << 16)
    m = place(0x15, 70, 20, 5)
    n0 = (a | 31) + 1
    case = Case("c3_line_cut", b, commits=200)
    case.block(b, 15, EXIT_JUMP, m)
    case.block(m, 2, EXIT_COND, b, direction=DIR_TAKEN_FIRST, count=4)
    case.block(m + 3, 1, EXIT_JUMP, a)
    case.block(n0, 6, EXIT_JUMP, b)
    require(partial_tag(a) == partial_tag(b), "C3 blocks do not alias")
    require(line_offset(a) + 15 > 31 and line_offset(a) >= 17, "C3 alias would not cross the line")
    require(case.program.first_branch(a)[1] is None, "C3 alias block holds a branch")
    require_alias_free(case, [b, m, m + 3, n0])
    case.run_model(200)
    position = case.occurrence(a, 0)
    outcome = case.outcomes[position]
    require(outcome.micro_hit and outcome.fetched.length == 31 - line_offset(a) and not outcome.redirect,
            "C3 model does not cut the alias")
    case.check_block("C3", position, MASK_BLOCK | MASK_PAGE | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    return case


def c4_case():
    """C4: a far-target indirect moves from T1 to T2."""
    h = place(0x15, 80, 3, 0)
    i = place(0x15, 80, 10, 12)
    t1 = place(0x1F, 5, 17, 22)
    t2 = place(0x2A, 9, 2, 1)
    case = Case("c4_far_indirect", h, commits=300)
    case.block(h, 2, EXIT_JUMP, i)
    case.block(i, 5, EXIT_INDIRECT, t1, target2=t2, switch=8)
    case.block(t1, 3, EXIT_JUMP, h)
    case.block(t2, 4, EXIT_JUMP, h)
    require(region_of(t1) != region_of(i) and region_of(t2) != region_of(i)
            and region_of(t1) != region_of(t2), "C4 targets are not far")
    require((t1 & ((1 << 41) - 1)) != (t2 & ((1 << 41) - 1)), "C4 targets share low bits")
    require_alias_free(case, [h, i, t1, t2])
    case.run_model(300)
    moved = case.occurrence(i, 8)
    require(case.outcomes[moved].redirect, "C4 move is not redirected in the model")
    for index in (10, 11, 12, 20):
        position = case.occurrence(i, index)
        require(case.outcomes[position].fetched.next == t2, "C4 model does not predict T2")
        case.check_block("C4", position, MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT | MASK_WAY)
    first = case.occurrence(i, 10)
    last = case.occurrence(i, 60)
    overrides, redirects, cycles = case.check_window("C4", first, last)
    require(redirects == 0, "C4 model redirects after the move")
    case.expect_counts("C4")
    return case


def r14_case():
    """R14: two new blocks of one FTB set committed back to back, then a block allocated twice."""
    x = place(0x15, 0, 0, 0) | 0x7FFFF
    y = x + 1
    z = y + 16
    q = place(0x15, 90, 6, 11)
    case = Case("r14_same_set", x, commits=700, batch=3)
    target_x = place(0x15, 90, 1, 0)
    target_y = place(0x15, 90, 2, 0)
    case.block(x, 0, EXIT_COND, target_x, direction=DIR_NOT_TAKEN)
    case.block(y, 15, EXIT_COND, target_y, direction=DIR_NOT_TAKEN)
    case.block(z, 2, EXIT_COND, x, direction=DIR_TAKEN_FIRST, count=20)
    case.block(z + 3, 1, EXIT_JUMP, q)
    case.block(q, 4, EXIT_JUMP, q)
    require(line_offset(x) == 31 and ftb_set(x) == ftb_set(y) and ftb_tag(x) != ftb_tag(y),
            "R14 blocks not in one set")
    require(way_of(target_x) != 0 and way_of(target_y) != 0 and way_of(target_x) != way_of(target_y),
            "R14 way hints do not tell the blocks apart")
    require_alias_free(case, [x, y, z, z + 3, q])
    case.run_model(700)
    for index in (6, 10, 15):
        for start in (x, y):
            position = case.occurrence(start, index)
            outcome = case.outcomes[position]
            require(outcome.ftb_hit and outcome.way == way_of(outcome.step.commit_target),
                    "R14 model misses the FTB")
            case.check_block("R14", position, MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    first = case.occurrence(x, 6)
    last = case.occurrence(x, 18)
    case.check_window("R14", first, last)
    first = case.occurrence(q, 100)
    last = case.occurrence(q, 500)
    overrides, redirects, cycles = case.check_window("R1", first, last)
    require(cycles == last - first, "R14 self-loop model is not one block per cycle")
    return case


def r16_case():
    """R16: two hot blocks share a partial tag and the FTB rewrites the entry each time."""
    a = place(0x15, 100, 4, 2)
    b = a ^ (0x40 | 0x40 << 16)
    c = [place(0x15, 101, 2 + 3 * k, 5) for k in range(3)]
    d = [place(0x15, 102, 2 + 3 * k, 9) for k in range(3)]
    case = Case("r16_alias_pair", a, commits=500)
    case.block(a, 3, EXIT_JUMP, c[0])
    case.block(c[0], 2, EXIT_JUMP, c[1])
    case.block(c[1], 2, EXIT_JUMP, c[2])
    case.block(c[2], 2, EXIT_JUMP, b)
    case.block(b, 6, EXIT_JUMP, d[0])
    case.block(d[0], 1, EXIT_JUMP, d[1])
    case.block(d[1], 1, EXIT_JUMP, d[2])
    case.block(d[2], 1, EXIT_JUMP, a)
    require(partial_tag(a) == partial_tag(b), "R16 blocks do not alias")
    require_alias_free(case, [a] + c + d)
    require_alias_free(case, [b] + c + d)
    case.run_model(500)
    first = case.occurrence(a, 5)
    last = case.occurrence(a, 45)
    overrides, redirects, cycles = case.check_window("R16", first, last)
    require(overrides == 80 and redirects == 0, "R16 model does not override twice per loop")
    for start in (a, b):
        position = case.occurrence(start, 7)
        case.check_block("R16", position, MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)
    return case


def r17_case():
    """R17: cost of a micro-buffer miss that the FTB overrides, and of one that it confirms."""
    j = [place(0x15, 110, 3 * k + 1, 4) for k in range(4)]
    ft = place(0x15, 111, 8, 16)
    case = Case("r17_miss_costs", j[0], commits=300)
    case.block(j[0], 2, EXIT_JUMP, j[1])
    case.block(j[1], 2, EXIT_JUMP, j[2])
    case.block(j[2], 2, EXIT_JUMP, j[3])
    case.block(j[3], 2, EXIT_JUMP, ft)
    case.block(ft + 16, 3, EXIT_JUMP, j[0])
    require(case.program.first_branch(ft)[1] is None, "R17 fall-through block holds a branch")
    require_alias_free(case, j + [ft, ft + 16])
    case.run_model(300)
    first = case.occurrence(j[0], 1)
    last = case.occurrence(j[0], 2)
    overrides, redirects, cycles = case.check_window("R17", first, last)
    require(redirects == 0 and overrides == 5, "R17 second pass is not all overrides in the model")
    first = case.occurrence(j[0], 4)
    last = case.occurrence(j[0], 40)
    case.check_window("R17", first, last)
    position = case.occurrence(ft, 5)
    case.check_block("R17", position, MASK_BLOCK | MASK_PAGE | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    case.expect_counts("R17")
    return case


def r2_case():
    """R2: late, missing, mistagged and early predictor responses are dropped."""
    h1 = place(0x15, 120, 2, 6)
    c = place(0x15, 120, 9, 0)
    h2 = place(0x15, 121, 4, 13)
    case = Case("r2_predictor_timing", h1, commits=400)
    case.block(h1, 3, EXIT_JUMP, c)
    case.block(c, 4, EXIT_COND, h2, direction=DIR_TAKEN)
    case.block(h2, 5, EXIT_JUMP, h1)
    require_alias_free(case, [h1, c, h2])
    walker = TruthWalker(case.program)
    steps = walker.walk(400)
    occurrences = [s.position for s in steps if s.block.start == c]

    # Predictor plan by occurrence of the conditional block
    def span(first, last, mode):
        case.predictor(occurrences[first], occurrences[last], mode)
    span(1, 2, DP_MISSING)
    span(20, 30, DP_LATE_WRONG)
    span(30, 40, DP_MISSING)
    span(40, 50, DP_WRONG_TAG)
    span(50, 60, DP_EARLY_WRONG)
    span(70, 71, DP_ON_TIME_WRONG)
    case.run_model(400)
    position = occurrences[1]
    outcome = case.outcomes[position]
    require(not outcome.micro_hit and outcome.ftb_hit and not outcome.fetched.taken,
            "R2 FTB-only hit without a response is not predicted not taken")
    case.check_block("R2", position, MASK_BLOCK | MASK_REDIRECT)
    for first, last in ((20, 30), (30, 40), (40, 50), (50, 60)):
        start = case.occurrence(h1, first)
        end = case.occurrence(h1, last)
        overrides, redirects, cycles = case.check_window("R2", start, end)
        require(overrides == 0 and redirects == 0, "R2 dropped responses change the model")
    position = occurrences[70]
    outcome = case.outcomes[position]
    require(outcome.override and outcome.redirect, "R2 used wrong response has no effect in the model")
    case.check_block("R2", position, MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)
    case.expect_counts("R2")
    return case


def c2_case():
    """C2: a redirect naming the last committed slot, a commit and redirect of one slot, a stray commit."""
    blocks = [place(0x15, 130, 4 * k + 1, 2 * k) for k in range(6)]
    case = Case("c2_last_committed", blocks[0], commits=500)
    for k in range(6):
        case.block(blocks[k], 3 + k, EXIT_JUMP, blocks[(k + 1) % 6])
    require_alias_free(case, blocks)
    case.run_model(500)
    case.action(case.occurrence(blocks[2], 20), ACTION_LAST_COMMITTED)
    case.action(case.occurrence(blocks[4], 30), ACTION_SAME_CYCLE)
    case.action(case.occurrence(blocks[1], 40), ACTION_BAD_INDEX)
    case.action(case.occurrence(blocks[5], 50), ACTION_LAST_COMMITTED)
    first = case.occurrence(blocks[0], 5)
    last = case.occurrence(blocks[0], 18)
    case.check_window("C2", first, last)
    case.expect_counts("C2")
    return case


def c6_case():
    """C6: commits that meet a redirect naming the committed slot or the last committed slot."""
    a = place(0x15, 150, 2, 0)
    f = place(0x15, 151, 9, 4)
    g = place(0x15, 152, 5, 8)
    case = Case("c6_commit_redirect", a, commits=600)
    case.block(a, 3, EXIT_CALL, f)
    case.block(f, 2, EXIT_RETURN)
    case.block(a + 4, 5, EXIT_CALL, g)
    case.block(g, 4, EXIT_RETURN)
    case.block(a + 10, 2, EXIT_JUMP, a)
    require_alias_free(case, [a, f, a + 4, g, a + 10])
    case.run_model(600)
    mask = MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT
    plan = ((a, 20, ACTION_SAME_CYCLE), (a + 4, 30, ACTION_LAST_SAME_CYCLE), (a, 40, ACTION_LAST_SAME_CYCLE),
            (f, 50, ACTION_SAME_CYCLE), (g, 60, ACTION_LAST_SAME_CYCLE), (a + 10, 70, ACTION_LAST_SAME_CYCLE))
    for start, index, code in plan:
        position = case.occurrence(start, index)
        case.action(position, code)
        for after in (position + 1, position + 2):
            require(not case.outcomes[after].redirect, "C6 model redirects after an action")
            case.check_block("C6", after, mask)
    first = case.occurrence(a, 10)
    last = case.occurrence(a, 80)
    overrides, redirects, _ = case.check_window("C6", first, last, cycles=False)
    require(overrides == 0 and redirects == 0, "C6 steady state is not clean in the model")
    case.expect_counts("C6")
    return case


def c7_case(kind):
    """C7: the first redirect after reset carries a call or return kind and must not move the stack."""
    e = place(0x15, 160, 3, 2)
    a = place(0x15, 160, 10, 0)
    f = place(0x15, 161, 6, 4)
    b = place(0x15, 162, 2, 6)
    name = "c7_reset_call" if kind == EXIT_CALL else "c7_reset_return"
    case = Case(name, e, commits=300, underflow=e, entry_kind=kind, entry_length=4)
    case.block(e, 4, EXIT_JUMP, a)
    case.block(a, 3, EXIT_CALL, f)
    case.block(f, 5, EXIT_RETURN)
    case.block(a + 4, 2, EXIT_COND, e, direction=DIR_TAKEN_FIRST, count=8)
    case.block(a + 7, 3, EXIT_JUMP, b)
    case.block(b, 1, EXIT_JUMP, f)
    require_alias_free(case, [e, a, f, a + 4, a + 7, b])
    case.run_model(300)
    position = None
    for outcome in case.outcomes[1:]:
        previous = case.outcomes[outcome.step.position - 1]
        if outcome.step.block.start == f and previous.step.block.start == b:
            position = outcome.step.position
            break
    outcome = case.outcomes[position]
    require(outcome.ftb_hit and outcome.fetched.next == 0 and outcome.redirect,
            "C7 model does not predict the first underflowing return from the reset top")
    case.check_block("C7", position, MASK_BLOCK | MASK_PAGE | MASK_REDIRECT)
    case.check_block("C7", position - 1, MASK_BLOCK | MASK_REDIRECT)
    first = case.occurrence(e, 4)
    last = case.occurrence(e, 8)
    case.check_window("C7", first, last)
    return case


def e1_first_case(name, delay):
    """E1: the loop's first block calls F and is committed, then an interrupt names its slot with kind 0.
    The handler calls F until its return is learned, then resumes at F, whose return must go back to the
    first block's fall-through."""
    a = place(0x15, 600, 4, 2)
    f = place(0x15, 601, 9, 6)
    h = place(0x15, 602, 3, 0)
    case = Case(name, a, commits=400)
    case.block(a, 3, EXIT_CALL, f)
    case.block(a + 4, 2, EXIT_JUMP, a)
    case.block(f, 4, EXIT_RETURN)
    case.block(h, 2, EXIT_CALL, f)
    case.block(h + 3, 1, EXIT_COND, h, direction=DIR_TAKEN_FIRST, count=40)
    case.block(h + 5, 3, EXIT_JUMP, f)
    require_alias_free(case, [a, a + 4, f, h, h + 3, h + 5])
    case.interrupt(0, h, delay=delay)
    case.run_model(400)
    resume = case.path_occurrence(h + 5, 0) + 1
    mask = MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT
    outcome = case.outcomes[resume]
    require(outcome.step.block.start == f and outcome.fetched.next == fall_through(a, 3) and not outcome.redirect,
            "%s: the model does not predict the return after the handler to the first block's fall-through" % name)
    for position in (resume, resume + 1, resume + 2, resume + 3):
        case.check_block("E1", position, mask)
    first = case.occurrence(a, 5)
    last = case.occurrence(a, 40)
    overrides, redirects, cycles = case.check_window("E1", first, last)
    require(redirects == 0, "%s: the loop after the handler is not clean in the model" % name)
    case.expect_counts("E1")
    return case


def e1_return_case(name, same_cycle):
    """E1: the loop's third block is a return that the backend resolves, commits and names at once, with no
    block after it in the queue, alone or in the cycle of its commit. The stack must be the one after the pop,
    so the caller's own return goes back to the first block's fall-through."""
    e = place(0x15, 630, 2, 4)
    x = place(0x15, 631, 8, 0)
    f = place(0x15, 632, 13, 6)
    h = place(0x15, 633, 4, 2)
    case = Case(name, e, commits=400)
    case.block(e, 3, EXIT_CALL, x)
    case.block(e + 4, 2, EXIT_JUMP, e)
    case.block(x, 2, EXIT_CALL, f)
    case.block(x + 3, 3, EXIT_RETURN)
    case.block(f, 4, EXIT_RETURN)
    case.block(h, 2, EXIT_CALL, x + 3)
    case.block(h + 3, 1, EXIT_COND, h, direction=DIR_TAKEN_FIRST, count=40)
    case.block(h + 5, 3, EXIT_JUMP, x + 3)
    require_alias_free(case, [e, e + 4, x, x + 3, f, h, h + 3, h + 5])
    case.interrupt(2, h, same_cycle=same_cycle)
    case.run_model(400)
    resume = case.path_occurrence(h + 5, 0) + 1
    outcome = case.outcomes[resume]
    require(outcome.step.block.start == x + 3 and outcome.fetched.next == fall_through(e, 3) and not outcome.redirect,
            "%s: the model does not predict the caller's return after the handler to the first block's fall-through"
            % name)
    for position in (resume, resume + 1, resume + 2, resume + 3, resume + 4):
        case.check_block("E1", position, MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)
    case.expect_counts("E1")
    return case


def e1_loop_case():
    """E1: interrupts and redirects of every kind name the last committed slot in a loop of calls and
    returns, after a call, a return and a plain exit, some in the cycle of the commit and some before the
    next block is enqueued. The returns after each handler must follow the committed blocks."""
    t = place(0x15, 610, 2, 0)
    m = place(0x15, 611, 7, 4)
    f = place(0x15, 612, 12, 2)
    g = place(0x15, 613, 5, 8)
    case = Case("e1_last_committed", t, commits=1400)
    case.block(t, 2, EXIT_CALL, m)
    case.block(t + 3, 1, EXIT_JUMP, t)
    case.block(m, 3, EXIT_CALL, f)
    case.block(m + 4, 2, EXIT_RETURN)
    case.block(f, 2, EXIT_COND, g, direction=DIR_TAKEN)
    case.block(g, 4, EXIT_RETURN)
    starts = [t, t + 3, m, m + 4, f, g]

    # Interrupts: the block, its occurrence, the redirect's kind, length and delay, in one cycle with the commit,
    # and whether the predictor turns the block into a redirect of its own first
    plan = [
        (m, 8, 0, 0, 0, False, False),
        (g, 12, 0, 0, 0, False, False),
        (f, 16, 3, 5, 0, False, False),
        (f, 20, 4, 0, 0, False, False),
        (f, 24, 1, 2, 0, False, False),
        (f, 28, 2, 2, 0, False, False),
        (f, 32, 5, 2, 0, False, False),
        (f, 36, 6, 2, 0, False, False),
        (f, 40, 7, 2, 0, False, False),
        (m, 44, 3, 7, 0, False, False),
        (m, 48, 4, 3, 0, False, False),
        (t, 52, 0, 0, 0, False, False),
        (g, 56, 3, 1, 0, False, False),
        (m + 4, 60, 0, 0, 0, False, False),
        (m, 64, 0, 0, 0, True, False),
        (g, 68, 0, 0, 0, True, False),
        (f, 72, 4, 0, 0, True, False),
        (f, 76, 3, 9, 0, False, True),
        (f, 80, 4, 0, 0, False, True),
        (f, 84, 0, 0, 0, False, True),
        (m, 88, 0, 0, 12, False, False),
        (f, 92, 3, 6, 0, False, False),
        (m + 4, 96, 4, 0, 0, False, False),
    ]
    handlers = [place(0x15, 620 + k // 8, 4 * (k % 8) + 1, k % 5) for k in range(len(plan))]
    require_alias_free(case, starts + handlers)
    mask = MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT
    checks = []
    for (start, index, kind, length, delay, same_cycle, wrong), handler in zip(plan, handlers):
        position = case.path_occurrence(start, index)
        walker = TruthWalker(case.program)
        steps = walker.walk(position + 1)
        resume = steps[position].block.next
        case.block(handler, 3, EXIT_JUMP, resume)

        # Send a first interrupt of another kind to a place with no branch, just before the last two
        if index >= 92:
            case.interrupt(position, place(0x15, 640, index % 32, 0), kind=4 if kind == 3 else 3, length=5)
        case.interrupt(position, handler, kind=kind, length=length, delay=delay, same_cycle=same_cycle)
        if wrong:
            case.predictor(position, position + 1, DP_ON_TIME_WRONG)

        # Check the next two returns after the handler
        after = TruthWalker(case.program).walk(position + 12)
        returns = [st.position for st in after[position + 2:] if st.block.exit_type == EXIT_RETURN][:2]
        checks.append((position, returns))
    case.run_model(1400)
    for position, returns in checks:
        for checked in returns:
            outcome = case.outcomes[checked]
            require(not outcome.redirect, "E1 model mispredicts the return at position %d after the interrupt at %d"
                    % (checked, position))
            case.check_block("E1", checked, mask)
    case.expect_counts("E1")
    return case


def e2_action_pass(case, start, index=0):
    """Position of the index-th lookup of start that only the stack action overrides, in every model run."""
    positions = []
    for outcomes in case.variants:
        found = [o.step.position for o in outcomes if o.step.block.start == start and o.action_override]
        require(len(found) > index,
                "%s: block %x has no stack action override %d in the model" % (case.name, start, index))
        positions.append(found[index])
    require(len(set(positions)) == 1, "%s: the stack action override of %x depends on the model's timing: %s"
            % (case.name, start, positions))
    outcome = case.outcomes[positions[0]]
    require(not outcome.redirect,
            "%s: the stack action override at position %d also redirects" % (case.name, positions[0]))
    return positions[0]


def e2_check_pass(case, start, loop_head):
    """Check the pass that overrides start on its stack action alone, then the loop once it is clean.

    The block must override without a backend redirect, and no block up to the
    next pass may need one. On release 2.0 the block is not overridden and a
    later return of the pass needs a redirect.
    """
    position = e2_action_pass(case, start)
    mask = MASK_BLOCK | MASK_PAGE | MASK_OVERRIDE | MASK_REDIRECT
    end = position + 1
    while case.outcomes[end].step.block.start != loop_head:
        end += 1
    for checked in range(position, end + 1):
        require(not case.outcomes[checked].redirect,
                "%s: the model redirects at position %d after the stack action override" % (case.name, checked))
        case.check_block("E2", checked, mask)
    passes = [o.step.position for o in case.outcomes if o.step.block.start == loop_head and o.step.position >= end]
    overrides, redirects, cycles = case.check_window("E2", passes[0], passes[12])
    require(overrides == 0 and redirects == 0 and cycles == passes[12] - passes[0],
            "%s: the loop is not one block per cycle after the stack action override" % case.name)
    return position


def require_same_way(case, targets):
    """Keep a return's way hint when its target moves, so that no commit rewrites its FTB entry."""
    require(len(set(way_of(t) for t in targets)) == 1, "%s: the return targets have different way hints" % case.name)


def e2_chain(case, starts, last_target):
    """Add a chain of jumps through starts to last_target.

    The backend commits a corrected block only after its own redirect is taken,
    and the model lands that commit at once, so the corrected block must come
    back no sooner than several lookups after the restart.
    """
    for k, start in enumerate(starts):
        case.block(start, 2 + k, EXIT_JUMP, starts[k + 1] if k + 1 < len(starts) else last_target)


def e2_warm_up(case, start, callee, count, then):
    """Call callee from start count times, then jump to then.

    A return that goes back to itself is looked up again right after the redirect
    that teaches it, before its commit can land, where the model lands it at once.
    Learning it here first keeps the model and the design in step.
    """
    case.block(start, 2, EXIT_CALL, callee)
    case.block(start + 3, 1, EXIT_COND, start, direction=DIR_TAKEN_FIRST, count=count)
    case.block(start + 5, 2, EXIT_JUMP, then)
    return [start, start + 3, start + 5]


def e2_jump_call_case():
    """E2: the backend corrects a committed block from a jump to a call with the same target. The micro-buffer
    entry keeps its jump, so the FTB must override once on the stack action alone, push, and rewrite the
    entry; the callee's return and the caller's own return then need no backend redirect."""
    o = place(0x15, 700, 2, 1)
    a = place(0x15, 701, 7, 4)
    f = place(0x15, 702, 9, 2)
    case = Case("e2_jump_to_call", o, commits=300)
    case.block(o, 3, EXIT_CALL, a)
    case.block(o + 4, 2, EXIT_JUMP, o)
    case.block(a, 3, EXIT_JUMP, f, exit_switch=12, exit_type2=EXIT_CALL)
    case.block(f, 4, EXIT_RETURN)
    case.block(a + 4, 2, EXIT_RETURN)
    require_alias_free(case, [o, o + 4, a, f, a + 4])
    require_same_way(case, [o + 4, a + 4])
    case.run_model(300)
    position = e2_check_pass(case, a, o)
    require(case.outcomes[position].fetched.exit_type == EXIT_CALL and case.outcomes[position].micro_hit,
            "e2_jump_to_call: the override is not of a call against a micro-buffer jump")
    case.expect_counts("E2", exact_overrides=True)
    return case


def e2_call_jump_case():
    """E2: the backend corrects a committed block from a call to a jump with the same target. The micro-buffer
    entry keeps its call, so the FTB must override once on the stack action alone, restore the stack without
    the push, and rewrite the entry; the callee's return then goes back to the outer caller."""
    o = place(0x15, 705, 2, 6)
    j = place(0x15, 706, 8, 0)
    g = place(0x15, 707, 12, 3)
    chain = [place(0x15, 708, 5 * k + 3, 2 * k) for k in range(3)]
    case = Case("e2_call_to_jump", o, commits=300)
    case.block(o, 3, EXIT_CALL, j)
    case.block(o + 4, 2, EXIT_JUMP, chain[0])
    e2_chain(case, chain, o)
    case.block(j, 2, EXIT_CALL, g, exit_switch=12, exit_type2=EXIT_JUMP)
    case.block(j + 3, 3, EXIT_RETURN)
    case.block(g, 4, EXIT_RETURN)
    require_alias_free(case, [o, o + 4, j, j + 3, g] + chain)
    require_same_way(case, [o + 4, j + 3])
    case.run_model(300)
    position = e2_check_pass(case, j, o)
    require(case.outcomes[position].fetched.exit_type == EXIT_JUMP and case.outcomes[position].micro_hit,
            "e2_call_to_jump: the override is not of a jump against a micro-buffer call")
    case.expect_counts("E2", exact_overrides=True)
    return case


def e2_call_fall_through_case():
    """E2: a call of full default length whose target is its own fall-through misses the micro-buffer and hits
    the FTB, so the default guess has the right successor and length. The FTB must override on the push alone.
    The callee is a return to the call's fall-through, which is itself, so it runs twice, and its second
    return goes back to the outer caller."""
    o = place(0x15, 710, 4, 2)
    a = place(0x15, 711, 3, 16)
    w = place(0x15, 712, 4, 8)
    callee = fall_through(a, 15)
    case = Case("e2_call_fall_through", w, commits=300)
    warm = e2_warm_up(case, w, callee, 6, o)
    case.block(o, 3, EXIT_CALL, a)
    case.block(o + 4, 1, EXIT_JUMP, o)
    case.block(a, 15, EXIT_CALL, callee)
    case.block(callee, 2, EXIT_RETURN)
    require(default_length(a) == 15 and line_offset(callee) == 0,
            "e2_call_fall_through: the call is not of default length")
    require_alias_free(case, [o, o + 4, a, callee] + warm)
    require_same_way(case, [o + 4, callee, w + 3])
    case.run_model(300)
    position = e2_check_pass(case, a, o)
    require(not case.outcomes[position].micro_hit and case.outcomes[position].fetched.exit_type == EXIT_CALL,
            "e2_call_fall_through: the override is not of a call on a micro-buffer miss")
    case.expect_counts("E2", exact_overrides=True)
    return case


def e2_return_indirect_case():
    """E2: the backend corrects a block from an indirect exit to a return. The micro-buffer entry keeps the
    indirect exit, whose target is the return stack's top, so the successor agrees and the FTB must override on
    the pop alone; the caller's own return then goes back to the outer caller. While the exit is indirect, the
    caller's return runs twice, first to itself."""
    o = place(0x15, 715, 2, 3)
    m = place(0x15, 716, 7, 1)
    r = place(0x15, 717, 11, 5)
    chain = [place(0x15, 718, 5 * k + 3, 2 * k) for k in range(3)]
    w = place(0x15, 719, 7, 8)
    case = Case("e2_return_indirect", w, commits=400)
    warm = e2_warm_up(case, w, m + 3, 6, o)
    case.block(o, 3, EXIT_CALL, m)
    case.block(o + 4, 2, EXIT_JUMP, chain[0])
    e2_chain(case, chain, o)
    case.block(m, 2, EXIT_CALL, r)
    case.block(m + 3, 4, EXIT_RETURN)
    case.block(r, 3, EXIT_INDIRECT, m + 3, exit_switch=12, exit_type2=EXIT_RETURN)
    require_alias_free(case, [o, o + 4, m, m + 3, r] + chain + warm)
    require_same_way(case, [o + 4, m + 3, w + 3])
    case.run_model(400)
    position = e2_check_pass(case, r, o)
    outcome = case.outcomes[position]
    require(outcome.fetched.exit_type == EXIT_RETURN and outcome.micro_hit and outcome.fetched.next == m + 3,
            "e2_return_indirect: the override is not of a return against a micro-buffer indirect exit")
    case.expect_counts("E2", exact_overrides=True)
    return case


def e2_meet_case():
    """E2: the stack action override of a block corrected from a jump to a call meets a backend redirect at the
    L0 redirect mux. The redirect names a block five lookups earlier and is taken with its commit, one cycle
    before the override is decided, so the redirect wins: dp_flush pulses once with the redirect's tag and
    CNT_OVERRIDE does not count the dropped override. The redirect restarts the path after its block, and the
    call's next lookup must leave the stack pushed, so the callee's return and the caller's own return need no
    backend redirect. Whether the dropped override's micro-buffer write is performed is left open, so that
    lookup's override and the micro-buffer count are not checked."""
    o = place(0x15, 720, 3, 2)
    a = place(0x15, 721, 6, 4)
    f = place(0x15, 722, 10, 6)
    chain = [place(0x15, 723, 4 * k + 2, k) for k in range(4)]
    case = Case("e2_override_meets_redirect", o, commits=400)
    case.block(o, 3, EXIT_CALL, a)
    case.block(o + 4, 2, EXIT_JUMP, chain[0])
    e2_chain(case, chain, o)
    case.block(a, 3, EXIT_JUMP, f, exit_switch=12, exit_type2=EXIT_CALL)
    case.block(f, 4, EXIT_RETURN)
    case.block(a + 4, 2, EXIT_RETURN)
    require_alias_free(case, [o, o + 4, a, f, a + 4] + chain)
    require_same_way(case, [o + 4, a + 4])
    case.run_model(400)
    position = e2_action_pass(case, a)

    # Name the block looked up five cycles before the call, all of them chained hits
    # The bench offers that block's commit and a redirect naming it in the cycle of its fetch, t+6, so both are
    # taken in t+7 and the redirect reaches the L0 mux in t+9, with the call's override decided in L4 in t+8.
    named = position - 5
    for outcome in case.outcomes[named:position + 1]:
        chained = outcome.step.position == position or not outcome.override
        require(outcome.micro_hit and not outcome.redirect and chained,
                "e2_override_meets_redirect: the lookups before the call are not chained hits in the model")
    require(case.outcomes[position].request_cycle - case.outcomes[named].request_cycle == 5,
            "e2_override_meets_redirect: the lookups before the call are not one cycle apart in the model")
    case.action(named, ACTION_SAME_CYCLE)
    end = position + 1
    while case.outcomes[end].step.block.start != o:
        end += 1
    for checked in range(named, end + 1):
        mask = MASK_BLOCK | MASK_REDIRECT | (MASK_OVERRIDE if checked != position else 0)
        case.check_block("E2", checked, mask)
    passes = [item.step.position for item in case.outcomes
              if item.step.block.start == o and item.step.position >= end]
    overrides, redirects, cycles = case.check_window("E2", passes[1], passes[21])
    require(overrides == 0 and redirects == 0, "e2_override_meets_redirect: the loop is not clean after the override")
    case.expect_counts("E2", micro_writes=False, exact_overrides=True)
    return case


def q1_release_2_1(case, count):
    """Outcomes with release 2.1's term at the design's own timing."""
    model = FrontEndModel(case.program, case.dp_plan, commit_delay=COMMIT_DELAYS[0], wb_timeout=case.wb_timeout,
                          micro_latency=DESIGN_LATENCY, l1_term=True)
    return model.run(count)


def q1_check_pass(case, first, loop_head, skip=(), passes=1, window=True):
    """Check every block from first to the start of the passes-th pass of loop_head after it.

    No block may need a backend redirect. The override flag is checked where
    every model run agrees, and not at the positions in skip. With window,
    a window of four passes after those follows.
    """
    heads = [o.step.position for o in case.outcomes if o.step.block.start == loop_head and o.step.position > first]
    end = heads[passes - 1]
    for position in range(first, end + 1):
        require(not case.outcomes[position].redirect,
                "%s: the model redirects at position %d" % (case.name, position))
        agreed = len(set(variant[position].override for variant in case.variants)) == 1
        mask = MASK_BLOCK | MASK_REDIRECT | (MASK_OVERRIDE if agreed and position not in skip else 0)
        case.check_block("Q1", position, mask)
    if window:
        overrides, redirects, cycles = case.check_window("Q1", heads[passes - 1], heads[passes + 3], cycles=False)
        require(redirects == 0, "%s: the passes after the checked one need redirects" % case.name)
    return end


def q1_loop_case(name, loop_exit, entry_exit):
    """Q1: a two-block loop A, B in a routine that O calls. A is a call (or jump) to B, and B loops back to A
    four times of five. The routine is entered at E, which aliases A in the micro-buffer and is a jump (or
    call) to B of A's length. So on each pass E's override leaves E's exit in the shared entry, A overrides on
    the stack action alone, and each override rewrites the entry two cycles after its L4, when B has chained to
    A again. At the design's timing such a lookup of A hits the old entry in L0, pushing nothing (or pushing),
    and reads the new exit in L1. From release 3.0 it overrides on the action that L0 took, so the returns
    after the loop need no backend redirect. Release 2.1 compared the exit that L1 read, kept the chain's
    wrong action and mispredicted a return of each pass. From its ninth call O calls D instead, so that no
    block writes the micro-buffer after the last commit."""
    o = place(0x15, 730, 2, 1)
    a = place(0x15, 731, 7, 4)
    e = a ^ (0x1800 | 0x1800 << 16)
    b = place(0x15, 732, 9, 2)
    d = place(0x15, 733, 4, 0)
    case = Case(name, o, commits=400)
    case.block(o, 3, EXIT_CALL, e, target2=d, switch=8)
    case.block(o + 4, 2, EXIT_JUMP, o)
    case.block(e, 3, entry_exit, b)
    case.block(a, 3, loop_exit, b)
    case.block(b, 2, EXIT_COND, a, direction=DIR_LOOP, count=5)
    case.block(b + 3, 3, EXIT_RETURN)
    case.block(d, 2, EXIT_RETURN)

    # Return at the call's fall-through; the other fall-through aliases it and is never reached
    callee = a + 4 if loop_exit == EXIT_CALL else e + 4
    case.block(callee, 2, EXIT_RETURN)
    require(partial_tag(e) == partial_tag(a), "%s: E does not alias A" % name)
    require_alias_free(case, [o, o + 4, a, callee, b, b + 3, d])
    require_alias_free(case, [o, o + 4, e, callee, b, b + 3, d])
    require_same_way(case, [o + 4, callee])
    case.run_model(400)

    # Check the third pass, from E to the next lookup of O, and the passes after it
    first = case.occurrence(e, 2)
    end = q1_check_pass(case, first, o, passes=3, window=False)

    # Show that at the design's timing a lookup of A in that pass, a block after A's own override, is
    # rewritten between L0 and L1 and overrides, and that release 2.1's term misses it and redirects
    design = case.variants[VARIANTS.index((8, DESIGN_LATENCY))]
    older = q1_release_2_1(case, 400)
    splits = [p for p in range(first, end) if design[p].step.block.start == a and design[p].rewritten
              and design[p].override and design[p - 2].step.block.start == a and design[p - 2].override
              and design[p].request_cycle - design[p - 2].request_cycle == 6]
    missed = [p for p in range(first, end + 1) if older[p].redirect]
    require(splits and not older[splits[0]].override and missed,
            "%s: no lookup of A is rewritten between L0 and L1 at the design's timing" % name)
    case.expect_counts("Q1", exact_overrides=True)
    return case


def q1_meet_case():
    """Q1: the entry rewrite meets a backend redirect. N loops on itself and falls through to A once a pass.
    A jump becomes a call on A's fourth pass, and the FTB learns it from the backend. On the next pass N's
    fall-through overrides, A's lookup five cycles later overrides on the stack action alone, and a redirect
    naming N right after N's commit is taken in the cycle in which A's override is decided. Both act, the
    override a cycle before the redirect, whose restart at A is in the cycle in which A's entry is rewritten.
    So A's L0 hits the old jump and its L1 reads the call, and from release 3.0 A overrides on the action that
    L0 took, so the callee's return needs no backend redirect. Release 2.1 kept the missed push. The override
    flag of A's lookup depends on when the rewrite lands, which the specification leaves open, so it is not
    checked, nor is the micro-buffer count. From its tenth call O calls D instead, so that no block writes the
    micro-buffer after the last commit."""
    o = place(0x15, 740, 3, 2)
    n = place(0x15, 741, 6, 6)
    a = n + 3
    b = place(0x15, 742, 12, 4)
    d = place(0x15, 743, 5, 0)
    case = Case("q1_rewrite_meets_redirect", o, commits=300)
    case.block(o, 3, EXIT_CALL, n, target2=d, switch=9)
    case.block(o + 4, 2, EXIT_JUMP, o)
    case.block(n, 2, EXIT_COND, n, direction=DIR_LOOP, count=10)
    case.block(a, 3, EXIT_JUMP, b, exit_switch=3, exit_type2=EXIT_CALL)
    case.block(a + 4, 2, EXIT_RETURN)
    case.block(b, 4, EXIT_RETURN)
    case.block(d, 2, EXIT_RETURN)
    require_alias_free(case, [o, o + 4, n, a, a + 4, b, d])
    require_same_way(case, [o + 4, a + 4])
    case.run_model(300)

    # Find A's override on the action alone, right after N's override
    position = e2_action_pass(case, a)
    named = position - 1
    for variant in case.variants:
        require(variant[named].step.block.start == n and variant[named].override and not variant[named].redirect
                and variant[position].request_cycle - variant[named].request_cycle == 5,
                "q1_rewrite_meets_redirect: A's override does not follow N's five cycles later in the model")
    case.action(named, ACTION_LAST_COMMITTED)
    q1_check_pass(case, position, o, skip=(position,))
    case.expect_counts("Q1", micro_writes=False, exact_overrides=True)
    return case


def ras_overflow_case():
    """R18: calls nested 34 deep wrap the 32-entry return stack and overwrite its oldest entries."""
    depth = 33
    main = place(0x15, 170, 4, 0)
    callers = [place(0x15, 171 + k // 16, 3 * (k % 16) + 1, 2 * (k % 7)) for k in range(depth + 1)]
    case = Case("ras_overflow", main, commits=1500)
    case.block(main, 2, EXIT_CALL, callers[0])
    case.block(main + 3, 1, EXIT_JUMP, main)
    # Vary the call offsets and the return lengths, so that a wrong entry never passes for the right one
    for k in range(depth):
        case.block(callers[k], 1 + k % 3, EXIT_CALL, callers[k + 1])
        case.block(callers[k] + 2 + k % 3, 2 + k % 5, EXIT_RETURN)
    case.block(callers[depth], 3, EXIT_RETURN)
    starts = [main, main + 3] + callers + [c + 2 + k % 3 for k, c in enumerate(callers[:depth])]
    require_alias_free(case, starts)
    iteration = 2 * (depth + 1) + 1
    case.run_model(iteration * 24)
    first = case.occurrence(main, 12)
    last = case.occurrence(main, 18)
    overrides, redirects, _ = case.check_window("R18", first, last)
    require(redirects == 2 * 6, "R18 model does not mispredict exactly two returns an iteration")
    returns = [o.step.position for o in case.outcomes[first:first + iteration]
               if o.step.block.exit_type == EXIT_RETURN]
    for index in (0, 30, 31, 32, 33):
        case.check_block("R18", returns[index], MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)

    # Time the calls and the first 32 returns of several iterations, which hold no redirect
    for index in range(12, 18):
        start = case.occurrence(main, index)
        end = [o.step.position for o in case.outcomes[start:] if o.redirect][0]
        overrides, redirects, cycles = case.check_window("R18", start, end)
        require(redirects == 0 and cycles == end - start, "R18 calls and returns are not one block per cycle")
    case.expect_counts("R18")
    return case


def ras_underflow_case():
    """R18: returns beyond the calls underflow, wrap the pointer and read what earlier calls left."""
    main = place(0x15, 175, 8, 4)
    callee = place(0x15, 176, 12, 0)
    case = Case("ras_underflow", main, commits=1500, underflow=main)
    case.block(main, 2, EXIT_CALL, callee)
    case.block(callee, 3, EXIT_RETURN)
    case.block(main + 3, 4, EXIT_RETURN)
    require_alias_free(case, [main, callee, main + 3])
    case.run_model(900)
    first = case.occurrence(main, 120)
    last = case.occurrence(main, 150)
    case.check_window("R18", first, last)
    for index in (120, 121, 122, 140):
        for start in (callee, main + 3):
            case.check_block("R18", case.occurrence(start, index), MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)
    case.expect_counts("R18")
    return case


def c8_case():
    """C8: an indirect jump whose target becomes far is removed from the FTB by its commit."""
    h = place(0x15, 180, 3, 0)
    i = place(0x15, 180, 10, 12)
    t1 = place(0x15, 181, 4, 6)
    t2 = place(0x1F, 7, 9, 2)
    case = Case("c8_far_move", h, commits=300)
    case.block(h, 2, EXIT_JUMP, i)
    case.block(i, 5, EXIT_INDIRECT, t1, target2=t2, switch=10)
    case.block(t1, 3, EXIT_JUMP, h)
    case.block(t2, 4, EXIT_JUMP, h)
    require(region_of(t1) == region_of(i) and region_of(t2) != region_of(i), "C8 targets misplaced")
    require_alias_free(case, [h, i, t1, t2])
    case.run_model(300)
    moved = case.occurrence(i, 10)
    require(case.outcomes[moved].redirect and case.outcomes[moved].ftb_hit, "C8 move is not an FTB hit in the model")
    for index in (9, 10, 14, 15, 30):
        position = case.occurrence(i, index)
        case.check_block("C8", position, MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    first = case.occurrence(i, 13)
    last = case.occurrence(i, 60)
    overrides, redirects, _ = case.check_window("C8", first, last)
    require(overrides == 0 and redirects == 0, "C8 far target is not predicted in the model")
    case.expect_counts("C8")
    return case


def ring_case(name, count, page, check, commits, line_step=5, spread_pages=False):
    """A ring of jump blocks, each in its own line, with alias-free partial tags."""
    starts = []
    for k in range(count):
        if spread_pages:
            starts.append(place(0x15, page + k, 7 + (k % 40), (3 * k) % 16))
        else:
            starts.append(place(0x15, page + (k * line_step) // 60, (k * line_step) % 60 + 1, (3 * k) % 16))
    case = Case(name, starts[0], commits=commits)
    for k in range(count):
        case.block(starts[k], 1 + k % 5, EXIT_JUMP, starts[(k + 1) % count])
    require_alias_free(case, starts)
    require(len(set(s >> 5 for s in starts)) == count, "%s: two blocks share a line" % name)
    return case, starts


def counts_case():
    """Exact update counters: 20 cold jump blocks learned once, then steady."""
    case, starts = ring_case("counts_cold", 20, 240, "COUNTS", commits=600, spread_pages=True)
    banks = set(ftb_bank(s) for s in starts)
    require(len(banks) >= 3, "counts_cold: blocks crowd into few banks")
    require(len(set(ftb_set(s) for s in starts)) == 20, "counts_cold: two blocks share a set")
    # Keep the sequential wrong path of every block off the program
    for s in starts:
        address = s
        for _ in range(40):
            address = address + default_length(address) + 1
            require(address not in starts, "counts_cold: a sequential wrong path reaches a block")
    case.run_model(600)
    writes, forced, micro_writes = case.expect_counts("COUNTS")
    require(writes == 20 and forced == 0 and micro_writes == 20,
            "counts_cold model gives %d FTB writes, %d forced, %d micro-buffer writes" % (writes, forced, micro_writes))
    first = case.occurrence(starts[0], 3)
    last = case.occurrence(starts[0], 25)
    overrides, redirects, cycles = case.check_window("COUNTS", first, last)
    require(overrides == 0 and redirects == 0, "counts_cold steady state is not clean")
    return case


def prefetch_case(count):
    """A ring of jump blocks in count lines for the prefetch filter and distance."""
    case, starts = ring_case("prefetch_lines_%d" % count, count, 200 + count, "PREFETCH", commits=100000)
    case.run_model(count * 60)
    first = case.occurrence(starts[0], 20)
    last = case.occurrence(starts[0], 50)
    overrides, redirects, cycles = case.check_window("PREFETCH", first, last)
    require(overrides == 0 and redirects == 0 and cycles == last - first,
            "prefetch ring of %d is not one block per cycle" % count)
    return case


def wb_case():
    """A block looping on itself, for the write buffer's timeout, with a way hint that a flip cannot zero."""
    entry = place(0x15, 210, 2, 0)
    loop = None
    for line in range(10, 60):
        candidate = place(0x15, 211, line, 6)
        if way_of(candidate) == 2:
            loop = candidate
            break
    case = Case("wb_self_loop", entry, commits=1000000)
    case.block(entry, 3, EXIT_JUMP, loop)
    case.block(loop, 4, EXIT_JUMP, loop)
    require_alias_free(case, [entry, loop])
    case.run_model(400)
    first = case.occurrence(loop, 50)
    last = case.occurrence(loop, 300)
    overrides, redirects, cycles = case.check_window("WB", first, last)
    require(cycles == last - first, "wb_self_loop is not one block per cycle")
    case.check_block("WB", first, MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    return case


def four_way_case():
    """R14: four new blocks of one set in each bank, committed close together, fill all four ways; a fifth evicts one."""
    sets = []
    for bank in range(4):
        base = place(0x15, 220 + bank, 4 + 3 * bank, 3)
        while ftb_bank(base) != bank:
            base += 1
        sets.append([base ^ (k << 5 | k << 15) for k in range(5)])
    order = [sets[bank][k] for k in range(4) for bank in range(4)]
    extra = [sets[bank][4] for bank in range(4)]
    case = Case("r14_four_ways", order[0], commits=1400)
    for index, start in enumerate(order[:-1]):
        case.block(start, 2, EXIT_JUMP, order[index + 1])
    case.block(order[-1], 2, EXIT_COND, order[0], direction=DIR_TAKEN_FIRST, count=25)
    case.block(order[-1] + 3, 1, EXIT_JUMP, extra[0])
    for index, start in enumerate(extra):
        case.block(start, 4, EXIT_JUMP, extra[(index + 1) % 4])
    for bank in range(4):
        require(len(set(ftb_set(s) for s in sets[bank])) == 1 and len(set(ftb_tag(s) for s in sets[bank])) == 5,
                "R14 four-way blocks of bank %d are not one set" % bank)
    require_alias_free(case, order + extra + [order[-1] + 3], ways=5)
    case.run_model(1400)
    for index in (8, 12, 20):
        for start in order:
            position = case.occurrence(start, index)
            require(case.outcomes[position].ftb_hit, "R14 four-way model misses block %x" % start)
            case.check_block("R14", position, MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    first = case.occurrence(order[0], 8)
    last = case.occurrence(order[0], 24)
    overrides, redirects, cycles = case.check_window("R14", first, last)
    require(overrides == 0 and redirects == 0, "R14 four-way steady state is not clean in the model")
    for start in extra:
        case.check_block("R14", case.occurrence(start, 60), MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    first = case.occurrence(extra[0], 50)
    last = case.occurrence(extra[0], 70)
    case.check_window("R14", first, last)
    case.expect_counts("R14")
    return case


def spread_blocks(count, page, avoid):
    """Block starts one to a line over several pages, alias-free and at most two to an FTB set."""
    starts = []
    sets = {}
    tags = set(partial_tag(a) for a in avoid)
    for a in avoid:
        sets[ftb_set(a)] = sets.get(ftb_set(a), 0) + 1
    k = 0
    while len(starts) < count:
        candidate = place(0x15, page + k // 30, 2 * (k % 30) + 1, (5 * k) % 16)
        k += 1
        if partial_tag(candidate) in tags or sets.get(ftb_set(candidate), 0) >= 2:
            continue
        starts.append(candidate)
        tags.add(partial_tag(candidate))
        sets[ftb_set(candidate)] = sets.get(ftb_set(candidate), 0) + 1
    return starts


def micro_capacity_case():
    """96 blocks fill every micro-buffer entry and hit; then a ring of 100 thrashes the round-robin pointer."""
    held = spread_blocks(96, 300, [])
    thrash = spread_blocks(100, 310, held)
    case = Case("micro_capacity", held[0], commits=1250)
    for index, start in enumerate(held[:-1]):
        case.block(start, 1 + index % 4, EXIT_JUMP, held[index + 1])
    case.block(held[-1], 2, EXIT_COND, held[0], direction=DIR_TAKEN_FIRST, count=6)
    case.block(held[-1] + 3, 1, EXIT_JUMP, thrash[0])
    for index, start in enumerate(thrash):
        case.block(start, 1 + index % 3, EXIT_JUMP, thrash[(index + 1) % len(thrash)])
    require_alias_free(case, held + thrash + [held[-1] + 3])
    case.run_model(1250)
    first = case.occurrence(held[0], 3)
    last = case.occurrence(held[0], 6)
    overrides, redirects, cycles = case.check_window("CAPACITY", first, last)
    require(overrides == 0 and redirects == 0 and cycles == last - first,
            "micro_capacity: 96 blocks do not all hit in the model")
    for index in (0, 40, 95):
        case.check_block("CAPACITY", case.occurrence(held[index], 4), MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)
    first = case.occurrence(thrash[0], 4)
    last = case.occurrence(thrash[0], 5)
    overrides, redirects, cycles = case.check_window("CAPACITY", first, last)
    require(redirects == 0 and overrides == 100, "micro_capacity: the thrashing ring does not miss every block")
    return case


def c9_case():
    """C9: a mispredicted conditional in a callee restores the top pushed by callers on distant pages."""
    f = place(0x15, 400, 5, 2)
    a = place(0x15, 401, 9, 0)
    b = place(0x15, 1900, 20, 6)
    case = Case("c9_restore_top", a, commits=600)
    case.block(a, 3, EXIT_CALL, f)
    case.block(a + 4, 2, EXIT_JUMP, b)
    case.block(b, 5, EXIT_CALL, f)
    case.block(b + 6, 1, EXIT_JUMP, a)
    case.block(f, 2, EXIT_COND, f + 10, direction=DIR_NOT_TAKEN)
    case.block(f + 3, 4, EXIT_RETURN)
    case.block(f + 10, 3, EXIT_RETURN)
    require_alias_free(case, [a, a + 4, b, b + 6, f, f + 3, f + 10])
    require(page_of(fall_through(a, 3)) >> 8 != page_of(fall_through(b, 5)) >> 8, "C9 callers are too close")
    walker = TruthWalker(case.program)
    steps = walker.walk(600)
    conditionals = [st.position for st in steps if st.block.start == f]
    for index in range(20, 120, 3):
        case.predictor(conditionals[index], conditionals[index] + 1, DP_ON_TIME_WRONG)
    case.run_model(600)
    mask = MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT
    for index in (20, 21, 23, 24, 50, 51):
        position = conditionals[index]
        case.check_block("C9", position, mask)
        case.check_block("C9", position + 1, mask)
        require(not case.outcomes[position + 1].redirect, "C9 model mispredicts the return after a restore")
    first = case.occurrence(a, 15)
    last = case.occurrence(a, 55)
    overrides, redirects, cycles = case.check_window("C9", first, last)
    require(redirects == sum(1 for p in conditionals if first <= p < last and case.outcomes[p].redirect),
            "C9 model redirects at more than the wrong responses")
    return case


def c10_case():
    """C10: two blocks share a partial tag and jump to one target from different offsets, so only the length differs."""
    a = place(0x15, 410, 4, 2)
    b = a ^ (0x60 | 0x60 << 16)
    t = place(0x15, 411, 10, 0)
    u = place(0x15, 412, 7, 5)
    case = Case("c10_alias_length", a, commits=500)
    case.block(a, 3, EXIT_JUMP, t)
    case.block(b, 7, EXIT_JUMP, t)
    case.block(t, 2, EXIT_COND, u, direction=DIR_LOOP, count=2)
    case.block(t + 3, 1, EXIT_JUMP, a)
    case.block(u, 4, EXIT_JUMP, b)
    require(partial_tag(a) == partial_tag(b) and line_offset(b) + 7 <= 31, "C10 blocks do not alias")
    require_alias_free(case, [a, t, t + 3, u])
    require_alias_free(case, [b, t, t + 3, u])
    case.run_model(500)
    first = case.occurrence(t, 20)
    last = case.occurrence(t, 60)
    overrides, redirects, cycles = case.check_window("C10", first, last)
    require(overrides > 0, "C10 model does not override on the length")
    for start in (a, b):
        case.check_block("C10", case.occurrence(start, 15), MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)
    return case


def ras_drift_case():
    """R18: calls 20 deep and one underflowing return an iteration move every stack entry through every depth."""
    depth = 20
    main = place(0x15, 430, 3, 1)
    callers = [place(0x15, 431 + k // 12, 4 * (k % 12) + 2, (3 * k) % 9) for k in range(depth + 1)]
    case = Case("ras_drift", main, commits=2600, underflow=main)
    case.block(main, 2, EXIT_CALL, callers[0])
    case.block(main + 3, 3, EXIT_RETURN)
    for k in range(depth):
        case.block(callers[k], 1 + k % 4, EXIT_CALL, callers[k + 1])
        case.block(callers[k] + 2 + k % 4, 1 + (3 * k) % 7, EXIT_RETURN)
    case.block(callers[depth], 2, EXIT_RETURN)
    starts = [main, main + 3] + callers + [c + 2 + k % 4 for k, c in enumerate(callers[:depth])]
    require_alias_free(case, starts)
    iteration = 2 * (depth + 1) + 1
    case.run_model(iteration * 60)

    # Redirect at calls in a few iterations, which restore the partial-tag copy under a push
    for index, k in ((31, 3), (37, 11), (43, 19), (49, 7)):
        case.action(case.occurrence(callers[k], index), ACTION_SAME_CYCLE)

    # Time every iteration's calls and returns up to its underflowing return
    for index in range(20, 58, 3):
        start = case.occurrence(main, index)
        end = case.occurrence(main + 3, index)
        overrides, redirects, cycles = case.check_window("R18", start, end)
        require(redirects == 0 and overrides == 0 and cycles == end - start,
                "R18 drifting calls and returns are not one block per cycle")
    case.expect_counts("R18")
    return case


def micro_fill_case(variant):
    """96 blocks of calls, returns, jumps and conditionals fill every micro-buffer entry and hit.

    The second variant shifts each entry's exit by one place and complements its length.
    """
    groups = 32 if variant == 0 else 31
    lead = 0 if variant == 0 else 3
    order = []
    k = 0
    lines = []
    while len(lines) < 3 * groups + lead:
        candidate = place(0x15, 440 + 20 * variant + k // 20, 3 * (k % 20) + 2, 0)
        lines.append(candidate)
        k += 1

    def length(entry):
        value = (7 * entry + 3) % 16
        return value if variant == 0 else 15 - value

    case = Case("micro_fill_%s" % "ab"[variant], lines[0], commits=1100)
    starts = []
    entry = 0
    if lead:
        for j in range(lead):
            starts.append((lines[j], length(entry), EXIT_JUMP))
            entry += 1
    for g in range(groups):
        call = lines[lead + 3 * g]
        callee = lines[lead + 3 * g + 1]
        offset = length(entry)
        starts.append((call, offset, EXIT_CALL))
        starts.append((callee, length(entry + 1), EXIT_RETURN))
        starts.append((call + offset + 1, min(length(entry + 2), 30 - offset), EXIT_COND if g % 2 else EXIT_JUMP))
        entry += 3
    if variant:
        while len(starts) < 96:
            line = lines[-1] + 32 * (96 - len(starts))
            starts.append((line, length(len(starts)), EXIT_JUMP))
    addresses = [start for start, _, _ in starts]
    for index, (start, size, exit_type) in enumerate(starts):
        follow = addresses[(index + 1) % len(addresses)]
        if exit_type == EXIT_CALL:
            case.block(start, size, EXIT_CALL, addresses[index + 1])
        elif exit_type == EXIT_RETURN:
            case.block(start, size, EXIT_RETURN)
        elif exit_type == EXIT_COND:
            case.block(start, size, EXIT_COND, follow, direction=DIR_TAKEN)
        else:
            case.block(start, size, EXIT_JUMP, follow)
    require(len(addresses) == 96, "micro_fill: %d blocks" % len(addresses))
    require_alias_free(case, addresses)
    case.run_model(1100)
    for index in (4, 7, 9):
        first = case.occurrence(addresses[0], index)
        last = case.occurrence(addresses[0], index + 1)
        overrides, redirects, cycles = case.check_window("CAPACITY", first, last)
        require(overrides == 0 and redirects == 0 and cycles == last - first,
                "micro_fill: 96 blocks do not all hit in the model")
    case.expect_counts("CAPACITY")
    return case


def sweep_case():
    """Four ways of rows 0x00 and 0xff in every bank, learned from cold; run twice, the sweep must clear them."""
    starts = []
    for way in range(4):
        for row in (0x00, 0xFF):
            for bank in range(4):
                index = row << 2 | bank
                for v in range(37 * way + 3 * bank + row % 5 + 1, 4096):
                    a = (0x15 << 41) | (0x2B5 << 20) | (v << 10) | (index ^ (v & 0x3FF))
                    if line_offset(a) <= 28 and partial_tag(a) not in [partial_tag(x) for x in starts] \
                            and all(abs(line_of(a) - line_of(x)) > 1 for x in starts) \
                            and ftb_tag(a) not in [ftb_tag(x) for x in starts if ftb_set(x) == index]:
                        starts.append(a)
                        break
    case = Case("sweep_rows", starts[0], commits=500)
    for k, start in enumerate(starts):
        case.block(start, 1 + k % 3, EXIT_JUMP, starts[(k + 1) % len(starts)])
    require(len(set(ftb_set(a) for a in starts)) == 8, "sweep_rows: not 8 sets")
    require_alias_free(case, starts, ways=4)
    case.run_model(500)
    case.expect_counts("SWEEP")
    first = case.occurrence(starts[0], 0)
    last = case.occurrence(starts[0], 1)
    overrides, redirects, cycles = case.check_window("SWEEP", first, last)
    require(redirects == 32, "sweep_rows: the cold pass does not redirect at every block")
    first = case.occurrence(starts[0], 4)
    last = case.occurrence(starts[0], 8)
    overrides, redirects, cycles = case.check_window("SWEEP", first, last)
    require(overrides == 0 and redirects == 0, "sweep_rows steady state is not clean")
    return case


def dup_case():
    """R14: a cold block looping on itself is looked up again before its first write lands; the second allocation is dropped."""
    entry = place(0x15, 450, 6, 3)
    loop = place(0x15, 451, 12, 9)
    case = Case("dup_self_loop", entry, commits=300)
    case.block(entry, 2, EXIT_JUMP, loop)
    case.block(loop, 5, EXIT_JUMP, loop)
    require_alias_free(case, [entry, loop])
    case.run_model(300)
    writes, forced, micro_writes = case.expect_counts("R14")
    require(writes == 2 and micro_writes is None, "dup_self_loop model writes the FTB %d times" % writes)
    first = case.occurrence(loop, 20)
    last = case.occurrence(loop, 200)
    overrides, redirects, cycles = case.check_window("R14", first, last)
    require(cycles == last - first, "dup_self_loop is not one block per cycle")
    return case


def c11_case():
    """C11: a call aliases a return in the micro-buffer, so its wrong path pops and pushes before the override
    restores it; an underflowing return an iteration moves this through every stack entry."""
    a = place(0x15, 460, 2, 0)
    f = place(0x15, 461, 8, 4)
    g = place(0x15, 462, 14, 2)
    c = f
    r = c ^ (0x1A0 | 0x1A0 << 16)
    case = Case("c11_alias_call", a, commits=2600, underflow=a)
    case.block(a, 3, EXIT_CALL, f)
    case.block(c, 2, EXIT_CALL, g)
    case.block(g, 4, EXIT_RETURN)
    case.block(c + 3, 1, EXIT_RETURN)
    case.block(a + 4, 2, EXIT_CALL, r)
    case.block(r, 3, EXIT_RETURN)
    case.block(a + 7, 5, EXIT_RETURN)
    require(partial_tag(r) == partial_tag(c), "C11 blocks do not alias")
    require_alias_free(case, [a, c, g, c + 3, a + 4, a + 7])
    require_alias_free(case, [a, r, g, c + 3, a + 4, a + 7])
    case.run_model(2600)
    for index in range(40, 72):
        start = case.occurrence(a, index)
        end = case.occurrence(a + 7, index)
        overrides, redirects, cycles = case.check_window("C11", start, end)
        require(redirects == 0 and cycles is not None, "C11 iteration redirects before its underflowing return")
    return case


def four_cold_case():
    """R14: four new blocks of one set in a row, each looked up before the one ahead of it is written,
    go into four different ways."""
    base = place(0x15, 470, 6, 2)
    same = [base ^ (k << 5 | k << 15) for k in range(4)]
    other = place(0x15, 471, 20, 4)
    while ftb_bank(other) == ftb_bank(base):
        other += 1
    case = Case("r14_four_cold", same[0], commits=300)
    for k in range(3):
        case.block(same[k], 3, EXIT_JUMP, same[k + 1])
    case.block(same[3], 3, EXIT_JUMP, other)
    case.block(other, 2, EXIT_JUMP, same[0])
    require(len(set(ftb_set(a) for a in same)) == 1 and len(set(ftb_tag(a) for a in same)) == 4,
            "R14 cold blocks are not one set")
    require_alias_free(case, same + [other], ways=4)
    case.run_model(300)
    for index in (10, 20):
        for start in same:
            position = case.occurrence(start, index)
            require(case.outcomes[position].ftb_hit, "R14 cold model misses block %x" % start)
            case.check_block("R14", position, MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    first = case.occurrence(same[0], 10)
    last = case.occurrence(same[0], 40)
    overrides, redirects, cycles = case.check_window("R14", first, last)
    require(overrides == 0 and redirects == 0, "R14 cold steady state is not clean in the model")
    case.expect_counts("R14")
    return case


def d2_restore_case():
    """D2: a call that aliases a return is overridden while the wrong path has rewritten its checkpoint's
    slot; the callee's first block is no return, so the next two returns read that slot through the
    partial-tag copy. A call that never returns moves this through every stack entry."""
    y = place(0x15, 500, 2, 0)
    x = place(0x15, 501, 9, 4)
    f = place(0x15, 502, 14, 2)
    f2 = place(0x15, 503, 5, 8)
    w = place(0x15, 504, 20, 6)
    r = x ^ (0x1A0 | 0x1A0 << 16)
    case = Case("d2_restore_slots", y, commits=900)
    case.block(y, 3, EXIT_CALL, x)
    case.block(x, 2, EXIT_CALL, f)
    case.block(f, 4, EXIT_JUMP, f2)
    case.block(f2, 1, EXIT_RETURN)
    case.block(x + 3, 2, EXIT_RETURN)
    case.block(y + 4, 2, EXIT_CALL, r)
    case.block(r, 3, EXIT_RETURN)
    case.block(y + 7, 1, EXIT_CALL, w)
    case.block(w, 5, EXIT_JUMP, y)
    require(partial_tag(r) == partial_tag(x), "D2 call and return do not alias")
    require_alias_free(case, [y, x, f, f2, x + 3, y + 4, y + 7, w])
    require_alias_free(case, [y, r, f, f2, x + 3, y + 4, y + 7, w])
    case.run_model(900)

    # Each iteration restores the slot one above the last, so 32 in a row restore every slot
    for index in range(40, 72):
        start = case.occurrence(y, index)
        end = case.occurrence(y, index + 1)
        overrides, redirects, cycles = case.check_window("D2_STACK", start, end)
        require(redirects == 0 and overrides == 2 and cycles is not None,
                "D2 iteration %d is not two overrides without a redirect in the model" % index)
        pointer = case.outcomes[case.occurrence(x, index)].checkpoint[0]
        require(pointer == (case.outcomes[case.occurrence(x, 40)].checkpoint[0] + index - 40) % 32,
                "D2 call does not move one stack entry an iteration")
    case.check_block("D2_STACK", case.occurrence(x + 3, 50), MASK_BLOCK | MASK_OVERRIDE | MASK_REDIRECT)
    return case


def d2_recent_case():
    """D2: a new block records as its victim the way that a new block of its set took 3 to 7 FTB writes
    before, because four allocations into the bank have brought the round-robin way back to it. Only the
    compare with that recent write keeps it from evicting the first block."""
    run_length = 12
    taken = []
    used_lines = set()
    chosen_sets = [(0x140 + 0x40 * index) | index % 4 for index in range(5)]

    def take(page, line, offset, wanted_set=None, bank=None, room=0):
        """A block start from a place on, with a partial tag, a set and a start tag of its own, in lines
        that no other block uses, with room for a run of sequential blocks before it."""
        address = place(0x15, page, line, offset)
        while True:
            lines = range(line_of(address) - 1 - room, line_of(address) + 2)
            good = (partial_tag(address) not in [partial_tag(a) for a in taken]
                    and not any(n in used_lines for n in lines))
            if wanted_set is not None:
                good = good and ftb_set(address) == wanted_set and line_offset(address) in (0, 16)
            else:
                good = (good and ftb_bank(address) == bank and line_offset(address) <= 24
                        and ftb_set(address) not in chosen_sets + [ftb_set(a) for a in taken])
            if good:
                used_lines.update(lines)
                taken.append(address)
                return address
            address += 16 if wanted_set is not None else 1

    # Each group has four old blocks in its set, the first block, its fillers and the second block
    groups = []
    for index, position in enumerate(range(3, 8)):
        page = 600 + 40 * index
        bank = index % 4
        wanted = chosen_sets[index]
        old = [take(page + 4 * j, 4, 0, wanted_set=wanted) for j in range(4)]
        first = take(page + 20, 30, 0, wanted_set=wanted, room=run_length // 2)
        fillers = [take(page + 24 + j, 10, 3 * j, bank=bank) for j in range(3)]
        fillers += [take(page + 28 + j, 40, 5 * j, bank=(bank + 1 + j % 3) % 4) for j in range(position - 3)]
        second = take(page + 34, 30, 0, wanted_set=wanted, room=run_length // 2)
        groups.append((position, old, first, fillers, second))

    # Fill the sets once, then loop over the groups; a run of sequential blocks before each first and
    # second block lets the writes ahead of it land before its lookup
    loop = []
    for position, old, first, fillers, second in groups:
        loop.append([first - 16 * run_length, first] + fillers)
        loop.append([second - 16 * run_length, second])
    old_blocks = [a for g in groups for a in g[1]]
    runs = [piece[0] for piece in loop]
    starts = old_blocks + [a for piece in loop for a in piece[1:]]
    sequential = [r + 16 * k for r in runs for k in range(run_length)]
    require(len(set(partial_tag(a) for a in starts + sequential)) == len(starts + sequential),
            "d2_recent_writes: partial tags alias")
    require(len(set((ftb_set(a), ftb_tag(a)) for a in starts + sequential)) == len(starts + sequential),
            "d2_recent_writes: FTB sets and start tags alias")
    case = Case("d2_recent_writes", old_blocks[0], commits=600)
    targets = dict(zip(old_blocks, old_blocks[1:] + [runs[0]]))
    for number, piece in enumerate(loop):
        for a, b in zip(piece[1:], piece[2:] + [runs[(number + 1) % len(runs)]]):
            targets[a] = b
    for number, a in enumerate(starts):
        case.block(a, 2 + number % 4, EXIT_JUMP, targets[a])
    case.run_model(600)

    # Check in the model that each second block meets the first one's write at its position
    model = FrontEndModel(case.program, case.dp_plan)
    log = []
    insert = model.update.insert

    def logged(write):
        log.append((write.index, write.descriptor.tag, write.way))
        insert(write)

    model.update.insert = logged
    outcomes = model.run(600)
    for position, old, first, fillers, second in groups:
        places = [[n for n, w in enumerate(log) if w[:2] == (ftb_set(a), ftb_tag(a))] for a in (first, second)]
        require(len(places[0]) == 1 and len(places[1]) == 1, "d2_recent_writes: a block is allocated %s times" % places)
        require(places[1][0] - places[0][0] == position + 1,
                "d2_recent_writes: %d writes lie between a pair, not %d" % (places[1][0] - places[0][0] - 1, position))
        victim = [o.lookup.victim for o in outcomes if o.step.block.start == second][0]
        way = log[places[0][0]][2]
        require(victim == way and log[places[1][0]][2] != way,
                "d2_recent_writes: a second block records victim %d against its first block's way %d" % (victim, way))
        for index in (1, 2):
            for a in (first, second):
                occurrence = case.occurrence(a, index)
                require(case.outcomes[occurrence].ftb_hit, "d2_recent_writes: the model misses block %x" % a)
                case.check_block("D2_RECENT", occurrence, MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    case.expect_counts("D2_RECENT")
    return case


def d2_micro_case():
    """D2: 96 taken conditionals fill every micro-buffer entry in order, then each one's next hit steps its
    counter from 2 to 3, and that rewrite must find the block's own entry instead of allocating another."""
    blocks = spread_blocks(96, 900, [])
    case = Case("d2_micro_rewrites", blocks[0], commits=700)
    for index, start in enumerate(blocks):
        case.block(start, 1 + index % 4, EXIT_COND, blocks[(index + 1) % len(blocks)], direction=DIR_TAKEN)
    require_alias_free(case, blocks)
    case.run_model(700)
    for index in range(2, 6):
        first = case.occurrence(blocks[0], index)
        last = case.occurrence(blocks[0], index + 1)
        overrides, redirects, cycles = case.check_window("D2_MICRO", first, last)
        if index >= 3:
            require(overrides == 0 and redirects == 0 and cycles == last - first,
                    "d2_micro_rewrites: 96 blocks do not all hit in the model")
    case.expect_counts("D2_MICRO")
    return case


def near_blocks(count, first, avoid):
    """Block starts one to a line from first on, in its region, alias-free, outside bank 0 and at most two
    to an FTB set, so that their allocations leave bank 0's round-robin way alone."""
    starts = []
    sets = {}
    tags = set(partial_tag(a) for a in avoid)
    for a in avoid:
        sets[ftb_set(a)] = 2
    k = 0
    while len(starts) < count:
        candidate = first + (k // 30) * 2048 + (2 * (k % 30) + 1) * 32 + (5 * k) % 16
        k += 1
        if partial_tag(candidate) in tags or ftb_bank(candidate) == 0 or sets.get(ftb_set(candidate), 0) >= 2:
            continue
        starts.append(candidate)
        tags.add(partial_tag(candidate))
        sets[ftb_set(candidate)] = sets.get(ftb_set(candidate), 0) + 1
    return starts


def chain(case, starts, last_target):
    """Jump blocks, each to the next, the last one to last_target."""
    for index, start in enumerate(starts):
        case.block(start, 2 + index % 4, EXIT_JUMP, starts[index + 1] if index + 1 < len(starts) else last_target)


def set_writes(case, index, every_write=False):
    """Run the model at the design's timing and return its outcomes and its writes to one FTB set, in order,
    as (start tag, way, valid)."""
    model = FrontEndModel(case.program, case.dp_plan, micro_latency=DESIGN_LATENCY, every_write=every_write)
    log = []
    insert = model.update.insert

    def logged(write):
        log.append((write.index, write.descriptor.tag, write.way, write.descriptor.valid))
        insert(write)

    model.update.insert = logged
    outcomes = model.run(case.commits)
    return outcomes, [(tag, way, valid) for written, tag, way, valid in log if written == index]


def redirects_of(outcomes, start, first):
    """Positions from first on at which the block at start needs a backend redirect."""
    return [o.step.position for o in outcomes[first:] if o.redirect and o.step.block.start == start]


def alloc_way_reused_case():
    """A block is allocated again after a later write took its way. Jump blocks A, B, C and X share FTB set 0,
    in bank 0, and the loop from A through B, C and X to y0 ... y111 and back holds more blocks than the
    micro-buffer, so that the FTB predicts it. After training, C's target switches from the first of the
    blocks before X to the second, which rewrites C's way 2, and X becomes an indirect jump to the same
    target, which rewrites X's way 3. An interrupt after C then sends the path once through T, a fifth block
    of the set, which jumps back to C's target. T takes A's way 0, A takes B's way 1, and B takes its recorded
    victim, C's way 2, because writes among the last 8 hold all four ways. C then misses, and B's write ends
    C's rewrite, so C is allocated at that commit and the loop runs without a redirect. With release 3.0's
    rule the rewrite still matches and C is redirected on every pass. Jump blocks in other sets lie before B,
    before C and before X, so that each write lands before the next lookup of its set in the model and in the
    design. From the 14th pass the last block jumps to Z, which loops on itself, so that no block writes the
    micro-buffer after the last commit."""
    a, b, c, x, t = 0xC200000, 0xC300000, 0xC400000, 0xC500000, 0xC600000
    z = 0xC700000 + 0x4A3
    named = [a, b, c, x, t, z]
    others = near_blocks(MICRO_ENTRIES + 16 + 13, 0xD000000, named)
    before_b, before_c, before_x, loop = others[:4], others[4:8], others[8:13], others[13:]
    switch, detour, quiet = 3, 5, 14
    case = Case("alloc_way_reused", a, commits=2200)
    case.block(a, 2, EXIT_JUMP, before_b[0])
    chain(case, before_b, b)
    case.block(b, 3, EXIT_JUMP, before_c[0])
    chain(case, before_c, c)
    case.block(c, 4, EXIT_JUMP, before_x[0], target2=before_x[1], switch=switch)
    chain(case, before_x, x)
    case.block(x, 5, EXIT_JUMP, loop[0], exit_switch=switch + 1, exit_type2=EXIT_INDIRECT)
    case.block(t, 6, EXIT_JUMP, before_x[1])
    chain(case, loop[:-1], loop[-1])
    case.block(loop[-1], 3, EXIT_JUMP, a, target2=z, switch=quiet)
    case.block(z, 4, EXIT_JUMP, z)
    case.interrupt(case.path_occurrence(c, detour), t)
    require(all(ftb_set(s) == 0 for s in named[:5]) and len(set(ftb_tag(s) for s in named[:5])) == 5,
            "alloc_way_reused: A, B, C, X and T are not five blocks of set 0")
    require_alias_free(case, named + others, ways=5)
    case.run_model(case.commits)

    # Check the writes that the model gives set 0 after training
    outcomes, writes = set_writes(case, 0)
    tags = dict((ftb_tag(s), name) for s, name in zip(named, "ABCXT"))
    order = [(tags[tag], way, valid) for tag, way, valid in writes]
    require(order == [("A", 0, 1), ("B", 1, 1), ("C", 2, 1), ("X", 3, 1), ("C", 2, 1), ("X", 3, 1), ("T", 0, 1),
                      ("A", 1, 1), ("B", 2, 1), ("C", 3, 1), ("X", 0, 1)],
            "alloc_way_reused: the model writes set 0 as %s" % order)

    # Show that release 3.0's rule locks C out from the pass after the detour
    settled = case.occurrence(a, detour + 2)
    older, older_writes = set_writes(case, 0, every_write=True)
    require(len(older_writes) == len(writes) - 2 and len(redirects_of(older, c, settled)) >= 6,
            "alloc_way_reused: release 3.0's rule does not lock C out in the model")

    # Check C and a window of three passes without a redirect
    require(not redirects_of(case.outcomes, c, settled), "alloc_way_reused: C is still redirected in the model")
    for index in (detour + 2, detour + 4):
        position = case.occurrence(c, index)
        require(case.outcomes[position].ftb_hit, "alloc_way_reused: the model misses C")
        case.check_block("D2_RECENT", position, MASK_BLOCK | MASK_REDIRECT)
    overrides, redirects, cycles = case.check_window("D2_RECENT", settled, case.occurrence(a, detour + 5))
    require(redirects == 0, "alloc_way_reused: the model redirects after the detour")
    case.expect_counts("D2_RECENT")
    return case


def alloc_way_invalidated_case():
    """A block is allocated again after its way was written invalid. A jump A and a jump C share FTB set 0,
    and the loop A, y0 to y111 holds more blocks than the micro-buffer. After training, y111 switches its
    target from A to P, which calls C, and C jumps to P's fall-through D, which jumps to A. C's allocation
    in way 1 is then among the last 8 writes. Two passes later C's target switches to F in a far region, and
    C's first far commit writes way 1 invalid, which ends the allocation. Two passes after that C becomes a
    return to D, which has no target and is near, so C's first commit as a return allocates it again, in
    the invalid way. With release 3.0's rule the allocation still matches and C is redirected on every
    pass. From D's 9th pass D jumps to Z, which loops on itself, so that no block writes the micro-buffer
    after the last commit."""
    a, c = 0xE100000, 0xE200000
    p = 0xE300000 + 0x1A1
    d = p + 5
    far = (11 << 41) | 0x3A0040
    z = 0xE400000 + 0x4A3
    named = [a, c, p, d, far, z]
    loop = near_blocks(MICRO_ENTRIES + 16, 0xF000000, named)
    enter, far_switch, return_switch, quiet = 3, 2, 4, 8
    case = Case("alloc_way_invalidated", a, commits=1500)
    case.block(a, 2, EXIT_JUMP, loop[0])
    chain(case, loop[:-1], loop[-1])
    case.block(loop[-1], 3, EXIT_JUMP, a, target2=p, switch=enter)
    case.block(p, 4, EXIT_CALL, c)
    case.block(c, 4, EXIT_JUMP, d, target2=far, switch=far_switch, exit_switch=return_switch,
               exit_type2=EXIT_RETURN)
    case.block(d, 3, EXIT_JUMP, a, target2=z, switch=quiet)
    case.block(far, 3, EXIT_JUMP, d)
    case.block(z, 4, EXIT_JUMP, z)
    require(ftb_set(a) == 0 and ftb_set(c) == 0 and ftb_tag(a) != ftb_tag(c),
            "alloc_way_invalidated: A and C are not two blocks of set 0")
    require(region_of(far) != region_of(c) and region_of(d) == region_of(c) and fall_through(p, 4) == d,
            "alloc_way_invalidated: C's targets are misplaced")
    require_alias_free(case, named + loop)
    case.run_model(case.commits)

    # Check the writes that the model gives set 0
    outcomes, writes = set_writes(case, 0)
    tags = {ftb_tag(a): "A", ftb_tag(c): "C"}
    order = [(tags[tag], way, valid) for tag, way, valid in writes]
    require(order == [("A", 0, 1), ("C", 1, 1), ("C", 1, 0), ("C", 1, 1)],
            "alloc_way_invalidated: the model writes set 0 as %s" % order)

    # Show that release 3.0's rule locks C out once it is a return
    settled = case.occurrence(p, return_switch + 1)
    older, older_writes = set_writes(case, 0, every_write=True)
    require(len(older_writes) == len(writes) - 1 and len(redirects_of(older, c, settled)) >= 3,
            "alloc_way_invalidated: release 3.0's rule does not lock C out in the model")

    # Check C and a window of three passes without a redirect
    require(not redirects_of(case.outcomes, c, settled), "alloc_way_invalidated: C is still redirected in the model")
    for index in (return_switch + 1, return_switch + 3):
        position = case.occurrence(c, index)
        require(case.outcomes[position].ftb_hit, "alloc_way_invalidated: the model misses C")
        case.check_block("D2_RECENT", position, MASK_BLOCK | MASK_REDIRECT)
    overrides, redirects, cycles = case.check_window("D2_RECENT", settled, case.occurrence(p, return_switch + 4))
    require(redirects == 0, "alloc_way_invalidated: the model redirects after C has become a return")
    case.expect_counts("D2_RECENT")
    return case


def alloc_way_rewritten_case():
    """A block is allocated again after a hit rewrote its way in the commit just before its second one.
    Jump blocks P, Q1, Q2 and Q3 fill FTB set 0x200, in bank 0, in that order, which leaves the bank's
    round-robin way at P's way 0, and a loop of 40 jump blocks in other banks leads to C, a new block of
    the set. C is a conditional branch on the last halfword of its line, not taken on its first two passes,
    and falls through to P at the start of the next line. C misses and is allocated in way 0. P, a
    conditional branch on its first pass, is now a jump to C, so it hits way 0 and rewrites it, and C
    misses again before either write lands. The backend commits in batches of 8, so C's second commit
    follows P's in the next cycle: C's own allocation is among the last 8 writes at its compare, and P's
    write ends it one cycle before the decision. C is then allocated in way 1 and hits from its third
    pass on, when it is taken into the loop. Had the allocation been dropped, C would miss on its third
    pass, and with release 3.0's rule it misses on every pass. P's third pass jumps into the loop, whose
    last block jumps from its 10th pass on to Z, which loops on itself, so that no block writes the
    micro-buffer after the last commit."""
    c = 0x1A7FFFF
    p = c + 1
    fall = p + 15
    z = 0x1E00000 + 0x4A3
    fillers = []
    for base in (0x1B00000, 0x1C00000, 0x1D00000):
        address = base
        while ftb_set(address) != ftb_set(c) or line_offset(address):
            address += 32
        fillers.append(address)
    enter = near_blocks(1, 0x1F00000, [c, p, fall, z] + fillers)[0]
    named = [c, p, fall, z, enter] + fillers
    loop = near_blocks(40, 0x2000000, named)
    taken_from, quiet = 2, 9
    case = Case("alloc_way_rewritten", enter, commits=1000, batch=8)
    case.block(enter, 2, EXIT_JUMP, p)
    case.block(p, 14, EXIT_COND, c, target2=loop[0], switch=taken_from, direction=DIR_LOOP, count=1,
               exit_switch=1, exit_type2=EXIT_JUMP)
    case.block(fall, 3, EXIT_JUMP, fillers[0])
    chain(case, fillers, loop[0])
    chain(case, loop[:-1], loop[-1])
    case.block(loop[-1], 3, EXIT_JUMP, c, target2=z, switch=quiet)
    case.block(c, 0, EXIT_COND, loop[0], direction=DIR_NOT_TAKEN_FIRST, count=taken_from)
    case.block(z, 4, EXIT_JUMP, z)
    require(all(ftb_set(s) == ftb_set(c) for s in [p] + fillers) and ftb_bank(c) == 0
            and len(set(ftb_tag(s) for s in [c, p] + fillers)) == 5,
            "alloc_way_rewritten: C, P, Q1, Q2 and Q3 are not five blocks of one set in bank 0")
    require(default_length(c) == 0 and fall_through(c, 0) == p and ftb_bank(fall) != 0 and ftb_bank(enter) != 0,
            "alloc_way_rewritten: C, P and the blocks around them are misplaced")
    require_alias_free(case, named + loop, ways=5)
    case.run_model(case.commits)

    # Check that C misses, P hits way 0 and C misses again, without a redirect
    first = case.occurrence(c, 0)
    steps = case.outcomes[first:first + 3]
    require([o.step.block.start for o in steps] == [c, p, c]
            and [(o.ftb_hit, o.lookup.way, o.redirect) for o in steps]
            == [(False, 0, False), (True, 0, False), (False, 0, False)],
            "alloc_way_rewritten: the model does not miss C, hit P in way 0 and miss C again")

    # Check the writes that the model gives the set
    outcomes, writes = set_writes(case, ftb_set(c))
    tags = dict((ftb_tag(s), name) for s, name in zip([c, p] + fillers, ["C", "P", "Q1", "Q2", "Q3"]))
    order = [(tags[tag], way, valid) for tag, way, valid in writes]
    require(order == [("P", 0, 1), ("Q1", 1, 1), ("Q2", 2, 1), ("Q3", 3, 1), ("C", 0, 1), ("P", 0, 1),
                      ("C", 1, 1), ("P", 0, 1)],
            "alloc_way_rewritten: the model writes the set as %s" % order)

    # Show that release 3.0's rule locks C out
    settled = case.occurrence(c, taken_from)
    older, older_writes = set_writes(case, ftb_set(c), every_write=True)
    require(len(older_writes) == len(writes) - 1 and len(redirects_of(older, c, settled)) >= 3,
            "alloc_way_rewritten: release 3.0's rule does not lock C out in the model")

    # Check C and a window of three passes without a redirect
    for index in (taken_from, taken_from + 1):
        position = case.occurrence(c, index)
        require(case.outcomes[position].ftb_hit, "alloc_way_rewritten: the model misses C")
        case.check_block("D2_RECENT", position, MASK_BLOCK | MASK_WAY | MASK_OVERRIDE | MASK_REDIRECT)
    overrides, redirects, cycles = case.check_window("D2_RECENT", settled, case.occurrence(c, taken_from + 3))
    require(redirects == 0, "alloc_way_rewritten: the model redirects after C's second allocation")
    case.expect_counts("D2_RECENT")
    return case


def reset_traffic_case():
    """Steady traffic with calls for the reset run."""
    p = lambda line, offset: place(0x15, 140, line, offset)  # noqa: E731
    case = Case("reset_traffic", p(1, 0), commits=100000)
    a, f, g = p(1, 0), p(20, 3), p(40, 9)
    case.block(a, 4, EXIT_CALL, f)
    case.block(a + 5, 2, EXIT_COND, p(10, 1), direction=DIR_LOOP, count=3)
    case.block(a + 8, 6, EXIT_JUMP, p(10, 1))
    case.block(p(10, 1), 8, EXIT_CALL, g)
    case.block(p(10, 10), 1, EXIT_JUMP, a)
    case.block(f, 5, EXIT_RETURN)
    case.block(g, 2, EXIT_INDIRECT, g + 20, target2=g + 40, switch=30)
    case.block(g + 20, 3, EXIT_RETURN)
    case.block(g + 40, 6, EXIT_RETURN)
    case.run_model(300)
    return case


# ---------------------------------------------------------------- random programs

class Layout:
    """Free lines of the random programs."""

    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def take(self, region, halfwords, start_offset):
        lines = (start_offset + halfwords + 31) // 32 + 1
        for _ in range(1000):
            page = self.rng.randrange(200, 260)
            line = self.rng.randrange(0, 64 - lines)
            base = place(region, page, line, 0) >> 5
            span = set(range(base - 1, base + lines + 1))
            if not span & self.used:
                self.used |= span
                return (base << 5) + start_offset
        raise SystemExit("gen_cases: no free lines")


def random_case(index, seed, functions, blocks_per_function, commits):
    """A random program of functions with loops, calls, far code, aliases and switches."""
    rng = random.Random(seed)
    layout = Layout(rng)
    regions = [0x15, 0x15, 0x15, 0x1F, 0x2A]
    plans = []
    for f in range(functions):
        count = rng.randint(*blocks_per_function) if f else rng.randint(10, 16)
        kinds = []
        for k in range(count):
            last = k == count - 1
            if last:
                kinds.append(EXIT_JUMP if f == 0 else EXIT_RETURN)
                continue
            choices = [EXIT_COND, EXIT_COND, EXIT_JUMP, EXIT_INDIRECT]
            if f < functions - 1:
                choices += [EXIT_CALL, EXIT_CALL]
            kinds.append(rng.choice(choices))
        lengths = [rng.randint(0, 15) for _ in kinds]
        plans.append((kinds, lengths))

    # Place runs of contiguous blocks
    starts = []
    for f, (kinds, lengths) in enumerate(plans):
        region = regions[0] if f == 0 else rng.choice(regions)
        function_starts = []
        k = 0
        while k < len(kinds):
            run = [k]
            while kinds[run[-1]] in (EXIT_COND, EXIT_CALL) and run[-1] + 1 < len(kinds):
                run.append(run[-1] + 1)
            size = sum(lengths[i] + 1 for i in run)
            if rng.random() < 0.15:
                run_region = rng.choice(regions)
            else:
                run_region = region
            address = layout.take(run_region, size, rng.randrange(0, 32))
            for i in run:
                function_starts.append(address)
                address += lengths[i] + 1
            k = run[-1] + 1
        starts.append(function_starts)

    # Move one run start onto another block's partial tag or FTB set and tag
    entry = starts[0][0]
    case = Case("random_%d" % index, entry, commits=commits)
    for f, (kinds, lengths) in enumerate(plans):
        loop_used = False
        for k, kind in enumerate(kinds):
            start = starts[f][k]
            branch = start + lengths[k]
            later = starts[f][k + 1:]
            if kind == EXIT_COND:
                if not loop_used and k > 0 and rng.random() < 0.4:
                    loop_used = True
                    target = rng.choice(starts[f][:k + 1])
                    case.block(start, lengths[k], EXIT_COND, target, direction=DIR_LOOP,
                               count=rng.randint(2, 5))
                else:
                    target = later[1] if len(later) > 1 and rng.random() < 0.7 else rng.choice(later)
                    direction = rng.choice([DIR_TAKEN, DIR_NOT_TAKEN, DIR_LOOP,
                                            DIR_TAKEN_FIRST, DIR_NOT_TAKEN_FIRST])
                    case.block(start, lengths[k], EXIT_COND, target, direction=direction,
                               count=rng.randint(2, 9))
            elif kind == EXIT_JUMP:
                if f == 0 and not later:
                    target = entry
                else:
                    target = later[0] if rng.random() < 0.7 else rng.choice(later)
                case.block(start, lengths[k], EXIT_JUMP, target)
            elif kind == EXIT_INDIRECT:
                first = later[0]
                second = rng.choice(later)
                switch = rng.choice([SWITCH_NEVER, rng.randint(2, 30)])
                case.block(start, lengths[k], EXIT_INDIRECT, first, target2=second, switch=switch)
            elif kind == EXIT_CALL:
                callee = rng.randint(f + 1, functions - 1)
                case.block(start, lengths[k], EXIT_CALL, starts[callee][0])
            else:
                case.block(start, lengths[k], EXIT_RETURN)
            require(branch not in starts, "random branch collides")

    # Check that the program runs and visits most of itself
    walker = TruthWalker(case.program)
    visited = set()
    for _ in range(commits + 2000):
        visited.add(walker.step().block.start)
    require(len(visited) >= 10, "random program %d visits too few blocks" % index)
    print("random_%d: %d branches, %d blocks on the path" % (index, len(case.program.branches), len(visited)))
    return case


def random_alias_case(index, seed, commits):
    """A random program plus blocks placed on partial-tag and set-and-tag aliases of its own blocks."""
    case = random_case(index, seed, functions=5, blocks_per_function=(2, 6), commits=commits)
    rng = random.Random(seed + 1000)
    program = case.program
    walker = TruthWalker(program)
    path = [walker.step().block for _ in range(400)]
    taken_jumps = [b for b in path if b.exit_type == EXIT_JUMP]
    made = 0
    for block in taken_jumps:
        if made == 2:
            break
        branch = program.branches[block.start + block.length]
        target = branch.target1
        if target not in [b.start for b in path]:
            continue
        for _ in range(200):
            if made == 0:
                shift = rng.randrange(1, 0x7FF) << 5
                twin = target ^ (shift | shift << 16)
            else:
                twin = target ^ (1 << 22) ^ (1 << 34)
            if region_of(twin) != region_of(target):
                continue
            span = range(twin - 1, twin + 34)
            if any(h in program.branches for h in span):
                continue
            if any(abs(b.start - twin) < 40 for b in path):
                continue
            # Route the jump through the twin, which jumps on to the old target
            branch.target1 = twin
            program.add(Branch(twin + 3, EXIT_JUMP, target1=target))
            made += 1
            break
    walker = TruthWalker(program)
    walker.walk(commits + 2000)
    print("random_%d: %d alias blocks added" % (index, made))
    return case


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    print("generating cases into %s" % os.path.relpath(OUT_DIR), flush=True)
    cases = [
        workload_case(), c5_case(), r3_case(), r4_case(), r6_case(), c1_case(), c3_case(),
        c4_case(), r14_case(), r16_case(), r17_case(), r2_case(), c2_case(), reset_traffic_case(),
        c6_case(), c7_case(EXIT_CALL), c7_case(EXIT_RETURN), ras_overflow_case(), ras_underflow_case(),
        e1_first_case("e1_first_call", 10), e1_first_case("e1_first_early", 0), e1_return_case("e1_return_early", False),
        e1_return_case("e1_return_same_cycle", True), e1_loop_case(),
        e2_jump_call_case(), e2_call_jump_case(), e2_call_fall_through_case(), e2_return_indirect_case(),
        e2_meet_case(), q1_loop_case("q1_jump_to_call", EXIT_CALL, EXIT_JUMP),
        q1_loop_case("q1_call_to_jump", EXIT_JUMP, EXIT_CALL), q1_meet_case(),
        c8_case(), counts_case(), prefetch_case(8), prefetch_case(9), wb_case(), four_way_case(),
        micro_capacity_case(), c9_case(), c10_case(), ras_drift_case(), micro_fill_case(0), micro_fill_case(1),
        sweep_case(), dup_case(), c11_case(), four_cold_case(), d2_restore_case(),
        d2_recent_case(), d2_micro_case(), alloc_way_reused_case(), alloc_way_invalidated_case(),
        alloc_way_rewritten_case(),
        random_case(1, 101, functions=6, blocks_per_function=(2, 7), commits=2500),
        random_alias_case(2, 202, commits=2500),
        random_case(3, 303, functions=8, blocks_per_function=(3, 9), commits=2500),
        random_alias_case(4, 404, commits=2500),
        random_case(5, 505, functions=7, blocks_per_function=(2, 8), commits=2500),
        random_case(6, 606, functions=9, blocks_per_function=(4, 10), commits=2500),
    ]
    for case in cases:
        case.write()
    print("done: %d case files" % len(cases))


if __name__ == "__main__":
    main()
