# Testbench case generator

"""Write the testbench's programs and expected results into tests/cases/.

Each case file holds 4-word records of 64 bits, readable by $readmemh.
Word 0 of every record is {kind[63:60], spare[59:56], check[55:48], address[46:0]}.

  kind 1  header        w1[31:0] commits to run, w1[47:32] commit batch
  kind 2  branch        address = the branch's last halfword
                        w1 {direction[53:51], exit[50:48], target1[46:0]}
                        w2 {count[62:47], target2[46:0]}, w3[15:0] target switch
  kind 3  block check   address = expected start; w1 {mask[47:32], position[31:0]}
                        w2 {redirect[12], override[11], way[10:9], page_cross[8],
                            taken[7], exit[6:4], length[3:0]}, w3[46:0] next
  kind 4  window        w1 {last[63:32], first[31:0]}
                        w2 {cycles[63:32], redirects[31:16], overrides[15:0]}
  kind 5  predictor     w1 {last[63:32], first[31:0]}, w2[3:0] mode
  kind 6  action        w1[31:0] position, w2[3:0] action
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
    partial_tag, ftb_set, ftb_tag, page_of, line_offset, default_length,
    region_of, way_of, window_summary,
)

GENERATOR = "model/gen_cases.py"
OUT_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

KIND_HEADER = 1
KIND_BRANCH = 2
KIND_CHECK = 3
KIND_WINDOW = 4
KIND_PREDICTOR = 5
KIND_ACTION = 6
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

NO_CYCLES = 0xFFFFFFFF

# Check numbers that the bench prints by name
CHECK = {
    "R1": 1, "R2": 2, "R3": 3, "R4": 4, "R6": 6, "R14": 14, "R16": 16, "R17": 17,
    "C1": 21, "C2": 22, "C3": 23, "C4": 24, "C5": 25, "WORKLOAD": 30, "RANDOM": 31,
}

REGION_BASE = {0x15: 0x15 << 41, 0x1F: 0x1F << 41, 0x2A: 0x2A << 41}


def place(region, page, line, offset):
    """Halfword address of offset in a line of a page of a region."""
    return REGION_BASE[region] + page * 2048 + line * 32 + offset


class Case:
    def __init__(self, name, entry, commits, batch=1):
        self.name = name
        self.program = Program(entry)
        self.commits = commits
        self.batch = batch
        self.records = []
        self.dp_plan = []
        self.starts = []

    def block(self, start, length, exit_type, target=0, **options):
        """Add a block whose exit ends length halfwords after start."""
        self.program.add(Branch(start + length, exit_type, target1=target, **options))
        self.starts.append(start)
        return start

    def run_model(self, count):
        self.model = FrontEndModel(self.program, self.dp_plan)
        self.outcomes = self.model.run(count)
        return self.outcomes

    def occurrence(self, start, index):
        seen = 0
        for outcome in self.outcomes:
            if outcome.step.block.start == start:
                if seen == index:
                    return outcome.step.position
                seen += 1
        raise ValueError("%s: block %x has no occurrence %d" % (self.name, start, index))

    def check_block(self, check, position, mask):
        outcome = self.outcomes[position]
        fetched = outcome.fetched
        fields = (fetched.length | fetched.exit_type << 4 | int(fetched.taken) << 7
                  | outcome.page_cross << 8 | outcome.way << 9
                  | int(outcome.override) << 11 | int(outcome.redirect) << 12)
        self.records.append((KIND_CHECK, CHECK[check], fetched.start,
                             position | mask << 32, fields, fetched.next))

    def check_window(self, check, first, last, cycles=True):
        overrides, redirects, count = window_summary(self.outcomes, first, last)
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

    def words(self):
        rows = [(KIND_HEADER, 0, self.program.entry, self.commits | self.batch << 32, 0, 0)]
        for address in sorted(self.program.branches):
            branch = self.program.branches[address]
            rows.append((KIND_BRANCH, 0, address,
                         branch.target1 | branch.exit_type << 48 | branch.direction << 51,
                         branch.target2 | branch.count << 47, branch.switch))
        rows.extend(self.records)
        rows.append((KIND_END, 0, 0, 0, 0, 0))
        words = []
        for kind, check, address, w1, w2, w3 in rows:
            words.append(kind << 60 | check << 48 | (address & MASK47))
            words.extend([w1, w2, w3])
        return words

    def write(self):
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


def require_alias_free(case, starts):
    tags = [partial_tag(s) for s in starts]
    require(len(set(tags)) == len(tags), "%s: partial tags alias" % case.name)
    sets = {}
    for s in starts:
        sets.setdefault(ftb_set(s), []).append(s)
    require(max(len(v) for v in sets.values()) <= 2, "%s: more than two blocks in one FTB set" % case.name)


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
