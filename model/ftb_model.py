# HALLWAY-FTB reference model

"""Block-level model of the fetch target buffer and its queue.

Addresses are held as halfword numbers, that is address bits [47:1] as an
integer.  The model covers the hashes, the descriptor, the default block, the
line cut, the page-cross rule, the update merge rule, the true program path
and an idealized micro-buffer and FTB that predict the steady-state outcome of
a loop: which blocks are overridden, which need a backend redirect, and how
many cycles lie between consecutive lookups.
"""

MASK47 = (1 << 47) - 1
MASK41 = (1 << 41) - 1

# Exit types
EXIT_FALL = 0
EXIT_COND = 1
EXIT_JUMP = 2
EXIT_CALL = 3
EXIT_RETURN = 4
EXIT_INDIRECT = 5

# Conditional direction kinds
DIR_TAKEN = 0
DIR_NOT_TAKEN = 1
DIR_LOOP = 2
DIR_TAKEN_FIRST = 3
DIR_NOT_TAKEN_FIRST = 4

SWITCH_NEVER = 0xFFFF

# Predictor plan modes
DP_ON_TIME = 0
DP_LATE_WRONG = 1
DP_MISSING = 2
DP_ON_TIME_WRONG = 3
DP_WRONG_TAG = 4
DP_EARLY_WRONG = 5

# Cycles from one lookup to the next
GAP_HIT = 1
GAP_MISS = 2
GAP_OVERRIDE = 5

RAS_DEPTH = 32


def hw(byte_address):
    """Return the halfword number of a byte address."""
    return (byte_address >> 1) & MASK47


def partial_tag(a):
    return (a & 0xFFFF) ^ ((a >> 16) & 0xFFFF) ^ ((a >> 32) & 0x7FFF)


def ftb_set(a):
    return (a & 0x3FF) ^ ((a >> 10) & 0x3FF)


def ftb_bank(a):
    return ftb_set(a) & 3


def ftb_tag(a):
    return ((a >> 10) & 0xFFF) ^ ((a >> 22) & 0xFFF) ^ ((a >> 34) & 0xFFF) ^ ((a >> 46) & 1)


def line_offset(a):
    return a & 31


def line_of(a):
    return a >> 5


def page_of(a):
    return a >> 11


def region_of(a):
    return a >> 41


def default_length(a):
    """Length in halfwords minus one of the sequential block at a."""
    return min(15, 31 - line_offset(a))


def fall_through(a, length):
    return (a + length + 1) & MASK47


def crosses_line(a, length):
    return line_offset(a) + length > 31


def way_of(target):
    """I-cache way of the line holding target (the program's own rule)."""
    line = line_of(target)
    return (line ^ (line >> 2)) & 3


def is_far(start, exit_type, target):
    if exit_type in (EXIT_FALL, EXIT_RETURN):
        return False
    return region_of(target) != region_of(start)


class Descriptor:
    """One 64-bit FTB word."""

    def __init__(self, valid, tag, length, exit_type, target41, way, page):
        self.valid = valid
        self.tag = tag
        self.length = length
        self.exit_type = exit_type
        self.target41 = target41
        self.way = way
        self.page = page

    def encode(self):
        return ((self.valid & 1) << 63 | (self.tag & 0xFFF) << 51 | (self.length & 15) << 47
                | (self.exit_type & 7) << 44 | (self.target41 & MASK41) << 3
                | (self.way & 3) << 1 | (self.page & 1))

    @staticmethod
    def decode(word):
        return Descriptor((word >> 63) & 1, (word >> 51) & 0xFFF, (word >> 47) & 15,
                          (word >> 44) & 7, (word >> 3) & MASK41, (word >> 1) & 3, word & 1)

    def target(self, start):
        return (region_of(start) << 41) | self.target41


def merge_commit(start, length, exit_type, target, way):
    """Apply the update rule to one commit.

    Returns ("ftb", descriptor), ("micro", None) for a far target, or
    ("none", None) for a fall-through block of the default length.
    """
    if exit_type in (6, 7):
        exit_type = EXIT_INDIRECT
    if exit_type == EXIT_FALL and length == default_length(start):
        return ("none", None)
    if is_far(start, exit_type, target):
        return ("micro", None)
    target41 = 0 if exit_type == EXIT_RETURN else target & MASK41
    page = 1 if page_of(target) != page_of(start) else 0
    return ("ftb", Descriptor(1, ftb_tag(start), length, exit_type, target41, way, page))


class Block:
    """A fetch block as fetch sees it."""

    def __init__(self, start, length, exit_type, taken, target):
        self.start = start
        self.length = length
        self.exit_type = exit_type
        self.taken = taken
        self.target = target
        self.next = target if taken else fall_through(start, length)

    def same_path(self, other):
        """True when fetch needs no backend redirect for self given the truth other."""
        if self.length != other.length or self.next != other.next:
            return False
        if self.exit_type != other.exit_type:
            stack_kinds = (EXIT_CALL, EXIT_RETURN)
            if self.exit_type in stack_kinds or other.exit_type in stack_kinds:
                return False
        return True


class Branch:
    def __init__(self, address, exit_type, target1=0, target2=0, switch=SWITCH_NEVER,
                 direction=DIR_TAKEN, count=0):
        self.address = address
        self.exit_type = exit_type
        self.target1 = target1
        self.target2 = target2
        self.switch = switch
        self.direction = direction
        self.count = count

    def taken_at(self, occurrence):
        if self.exit_type != EXIT_COND:
            return True
        if self.direction == DIR_TAKEN:
            return True
        if self.direction == DIR_NOT_TAKEN:
            return False
        if self.direction == DIR_LOOP:
            return occurrence % self.count != self.count - 1
        if self.direction == DIR_TAKEN_FIRST:
            return occurrence < self.count
        return occurrence >= self.count

    def static_direction(self):
        return self.direction in (DIR_TAKEN, DIR_LOOP, DIR_TAKEN_FIRST)

    def target_at(self, occurrence):
        if self.switch != SWITCH_NEVER and occurrence >= self.switch:
            return self.target2
        return self.target1


class Program:
    def __init__(self, entry):
        self.entry = entry
        self.branches = {}

    def add(self, branch):
        if branch.address in self.branches:
            raise ValueError("two branches at halfword %x" % branch.address)
        self.branches[branch.address] = branch
        return branch

    def first_branch(self, start):
        for offset in range(default_length(start) + 1):
            branch = self.branches.get((start + offset) & MASK47)
            if branch is not None:
                return offset, branch
        return default_length(start), None


class TrueStep:
    """One block of the true path, with what the backend commits for it."""

    def __init__(self, position, block, commit_target, commit_way):
        self.position = position
        self.block = block
        self.commit_target = commit_target
        self.commit_way = commit_way


class TruthWalker:
    """The program's true path, block by block (the testbench walks it the same way)."""

    def __init__(self, program):
        self.program = program
        self.address = program.entry
        self.stack = []
        self.occurrences = {}
        self.position = 0

    def step(self):
        start = self.address
        length, branch = self.program.first_branch(start)
        if branch is None:
            block = Block(start, length, EXIT_FALL, False, 0)
            step = TrueStep(self.position, block, 0, 0)
        else:
            occurrence = self.occurrences.get(branch.address, 0)
            self.occurrences[branch.address] = occurrence + 1
            if branch.exit_type == EXIT_RETURN:
                if not self.stack:
                    raise ValueError("return with an empty stack at %x" % branch.address)
                target = self.stack.pop()
                taken = True
            else:
                target = branch.target_at(occurrence)
                taken = branch.taken_at(occurrence)
            if branch.exit_type == EXIT_CALL:
                self.stack.append(fall_through(start, length))
            block = Block(start, length, branch.exit_type, taken, target)
            step = TrueStep(self.position, block, target, way_of(target))
        self.address = block.next
        self.position += 1
        return step

    def walk(self, count):
        return [self.step() for _ in range(count)]


class MicroEntry:
    def __init__(self, owner, length, exit_type, counter, target):
        self.owner = owner
        self.length = length
        self.exit_type = exit_type
        self.counter = counter
        self.target = target


class Outcome:
    """What the model predicts for one position of the true path."""

    def __init__(self, step):
        self.step = step
        self.fetched = None
        self.micro_hit = False
        self.ftb_hit = False
        self.override = False
        self.redirect = False
        self.gap = None
        self.page_cross = 0
        self.way = 0
        self.request_cycle = None


class FrontEndModel:
    """Idealized micro-buffer, FTB and return stack along the true path.

    Commits land a fixed number of lookups after their block, micro-buffer
    writes become visible one cycle after the block's L4 stage, and a backend
    redirect restarts the chain with the true state.  These idealizations hold
    in the steady state of a loop, which is where the generated checks look.
    """

    COMMIT_DELAY = 8
    REDIRECT_CYCLES = 12

    def __init__(self, program, dp_plan=None):
        self.program = program
        self.walker = TruthWalker(program)
        self.dp_plan = dp_plan or []
        self.ftb = {}
        self.micro = {}
        self.pending_micro = []
        self.pending_commits = []
        self.return_stack = []
        self.cycle = 0
        self.outcomes = []

    def dp_mode(self, position):
        for first, last, mode in self.dp_plan:
            if first <= position < last:
                return mode
        return DP_ON_TIME

    def land_writes(self, position, cycle):
        still = []
        for due, ptag, entry in self.pending_micro:
            if due <= cycle:
                self.micro[ptag] = entry
            else:
                still.append((due, ptag, entry))
        self.pending_micro = still
        still = []
        for due, step in self.pending_commits:
            if due <= position:
                self.apply_commit(step, cycle)
            else:
                still.append((due, step))
        self.pending_commits = still

    def apply_commit(self, step, cycle):
        block = step.block
        kind, descriptor = merge_commit(block.start, block.length, block.exit_type,
                                        step.commit_target, step.commit_way)
        if kind == "ftb":
            self.ftb[(ftb_set(block.start), ftb_tag(block.start))] = descriptor
        elif kind == "micro":
            entry = MicroEntry(block.start, block.length, block.exit_type,
                               2 if block.taken else 1, step.commit_target)
            self.micro[partial_tag(block.start)] = entry

    def flush_commits(self, cycle):
        for _, step in self.pending_commits:
            self.apply_commit(step, cycle)
        self.pending_commits = []
        for _, ptag, entry in self.pending_micro:
            self.micro[ptag] = entry
        self.pending_micro = []

    def stack_top(self):
        return self.return_stack[-1] if self.return_stack else 0

    def confirm(self, start, entry, descriptor, direction_used, response):
        """Form the block written into the queue (the rules of the check stage)."""
        if descriptor is not None:
            exit_type = descriptor.exit_type
            length = descriptor.length
            if exit_type == EXIT_RETURN:
                target = self.stack_top()
            else:
                target = descriptor.target(start)
            if exit_type == EXIT_FALL:
                taken = False
            elif exit_type == EXIT_COND:
                if direction_used:
                    taken = response
                else:
                    taken = entry is not None and entry.counter >= 2
            else:
                taken = True
            way = descriptor.way
        elif entry is not None:
            exit_type = entry.exit_type
            length = entry.length
            target = self.stack_top() if exit_type == EXIT_RETURN else entry.target
            if exit_type == EXIT_FALL:
                taken = False
            elif exit_type == EXIT_COND:
                taken = response if direction_used else entry.counter >= 2
            else:
                taken = True
            way = 0
        else:
            length = default_length(start)
            block = Block(start, length, EXIT_FALL, False, 0)
            return block, int(page_of(block.next) != page_of(start)), 0
        if crosses_line(start, length):
            block = Block(start, 31 - line_offset(start), EXIT_FALL, False, 0)
            page_cross = 1 if page_of(block.next) != page_of(start) else 0
            return block, page_cross, way
        block = Block(start, length, exit_type, taken, target)
        page_cross = 1 if page_of(block.next) != page_of(start) else 0
        if descriptor is not None and taken and exit_type != EXIT_RETURN and descriptor.page:
            page_cross = 1
        return block, page_cross, way

    def chain_guess(self, start, entry):
        """Length and next address that the micro-buffer chain used."""
        if entry is None:
            length = default_length(start)
            return length, fall_through(start, length)
        if entry.exit_type == EXIT_FALL:
            taken = False
        elif entry.exit_type == EXIT_COND:
            taken = entry.counter >= 2
        else:
            taken = True
        if not taken:
            return entry.length, fall_through(start, entry.length)
        if entry.exit_type == EXIT_RETURN:
            return entry.length, self.stack_top()
        return entry.length, entry.target

    def run(self, count):
        cycle = 0
        for _ in range(count):
            step = self.walker.step()
            position = step.position
            truth = step.block
            outcome = Outcome(step)
            self.land_writes(position, cycle)
            outcome.request_cycle = cycle
            start = truth.start
            ptag = partial_tag(start)
            entry = self.micro.get(ptag)
            descriptor = self.ftb.get((ftb_set(start), ftb_tag(start)))
            mode = self.dp_mode(position)
            response = truth.taken if mode == DP_ON_TIME else not truth.taken
            direction_used = mode in (DP_ON_TIME, DP_ON_TIME_WRONG)
            fetched, page_cross, way = self.confirm(start, entry, descriptor, direction_used, response)
            guess_length, guess_next = self.chain_guess(start, entry)
            outcome.micro_hit = entry is not None
            outcome.ftb_hit = descriptor is not None
            outcome.fetched = fetched
            outcome.page_cross = page_cross
            outcome.way = way
            outcome.override = (fetched.length, fetched.next) != (guess_length, guess_next)
            outcome.redirect = not fetched.same_path(truth)

            # Write the micro-buffer as the check stage does
            entry_written = None
            if outcome.override or (descriptor is not None and entry is None):
                entry_written = MicroEntry(start, fetched.length, fetched.exit_type,
                                           2 if fetched.taken else 1, fetched.target)
            elif entry is not None and direction_used and entry.exit_type == EXIT_COND:
                if response:
                    entry.counter = min(3, entry.counter + 1)
                else:
                    entry.counter = max(0, entry.counter - 1)
            if entry_written is not None:
                self.pending_micro.append((cycle + 5, ptag, entry_written))

            # Move the return stack along the path that continues
            if outcome.redirect:
                self.return_stack = list(self.walker.stack)
            else:
                if fetched.exit_type == EXIT_CALL:
                    self.return_stack.append(fall_through(start, fetched.length))
                elif fetched.exit_type == EXIT_RETURN and self.return_stack:
                    self.return_stack.pop()
                if len(self.return_stack) > RAS_DEPTH:
                    self.return_stack = self.return_stack[-RAS_DEPTH:]

            # Count the cycles to the next lookup
            if outcome.redirect:
                outcome.gap = None
                cycle += self.REDIRECT_CYCLES
                self.pending_commits.append((position, step))
                self.land_writes(position, cycle)
                self.flush_commits(cycle)
            else:
                if outcome.override:
                    outcome.gap = GAP_OVERRIDE
                elif entry is None:
                    outcome.gap = GAP_MISS
                else:
                    outcome.gap = GAP_HIT
                cycle += outcome.gap
                self.pending_commits.append((position + self.COMMIT_DELAY, step))
            self.outcomes.append(outcome)
        return self.outcomes


def window_summary(outcomes, first, last):
    """Overrides, redirects and cycles from the lookup of first to that of last."""
    overrides = sum(1 for o in outcomes[first:last] if o.override)
    redirects = sum(1 for o in outcomes[first:last] if o.redirect)
    if redirects:
        return overrides, redirects, None
    cycles = sum(o.gap for o in outcomes[first:last])
    return overrides, redirects, cycles

