# HALLWAY-FTB reference model

"""Block-level model of the fetch target buffer and its queue.

Addresses are held as halfword numbers, that is address bits [47:1] as an
integer.  The model covers the hashes, the descriptor, the default block, the
line cut, the page-cross rule, the update unit with its write buffer, the
4-way FTB with its victim rules, the micro-buffer with its round-robin
replacement, the circular return stack, the true program path, and predicts
the outcome of each block of that path: which blocks are overridden, which
need a backend redirect, and how many cycles lie between consecutive lookups.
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

# Sizes and register defaults
RAS_DEPTH = 32
MICRO_ENTRIES = 96
FTB_WAYS = 4
WRITE_BUFFER = 4
RECENT_WRITES = 8
WB_TIMEOUT_RESET = 8

# Cycles from a commit's handshake to the first cycle in which its write can leave the buffer
UPDATE_LATENCY = 5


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


def normal_exit(exit_type):
    """Exit codes 6 and 7 are handled as indirect."""
    return EXIT_INDIRECT if exit_type in (6, 7) else exit_type


def stack_action(exit_type):
    """Return stack action of an exit: 1 push on a call, -1 pop on a return, 0 otherwise."""
    exit_type = normal_exit(exit_type)
    if exit_type == EXIT_CALL:
        return 1
    if exit_type == EXIT_RETURN:
        return -1
    return 0


def is_far(start, exit_type, target):
    if normal_exit(exit_type) in (EXIT_FALL, EXIT_RETURN):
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

    def invalidated(self):
        return Descriptor(0, self.tag, self.length, self.exit_type, self.target41, self.way, self.page)

    def __eq__(self, other):
        return isinstance(other, Descriptor) and self.encode() == other.encode()

    def __ne__(self, other):
        return not self.__eq__(other)


def merge_commit(start, length, exit_type, target, way):
    """Form the descriptor that a commit would write, and classify the commit.

    Returns ("ftb", descriptor), ("far", descriptor) for a far target, whose
    descriptor only matters for invalidating a hit way, or ("none",
    descriptor) for a fall-through block of the default length.
    """
    exit_type = normal_exit(exit_type)
    no_target = exit_type in (EXIT_FALL, EXIT_RETURN)
    target41 = 0 if no_target else target & MASK41
    page = 0 if no_target else int(page_of(target) != page_of(start))
    descriptor = Descriptor(1, ftb_tag(start), length, exit_type, target41, way, page)
    if is_far(start, exit_type, target):
        return ("far", descriptor)
    if exit_type == EXIT_FALL and length == default_length(start):
        return ("none", descriptor)
    return ("ftb", descriptor)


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
    """A branch of the program.

    From occurrence exit_switch on, the exit is exit_type2 instead, as when the code at the
    address is rewritten; 0 means never.
    """

    def __init__(self, address, exit_type, target1=0, target2=0, switch=SWITCH_NEVER,
                 direction=DIR_TAKEN, count=0, exit_switch=0, exit_type2=0):
        self.address = address
        self.exit_type = exit_type
        self.target1 = target1
        self.target2 = target2
        self.switch = switch
        self.direction = direction
        self.count = count
        self.exit_switch = exit_switch
        self.exit_type2 = exit_type2

    def exit_at(self, occurrence):
        if self.exit_switch and occurrence >= self.exit_switch:
            return self.exit_type2
        return self.exit_type

    def taken_at(self, occurrence):
        if self.exit_at(occurrence) != EXIT_COND:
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
    """Branches of a program, and the interrupts that the backend sends after some blocks of its path.

    An interrupt after the block at a position is a redirect that names that block's slot once it is the
    last committed slot. The path then continues at the handler's address.
    """

    def __init__(self, entry, underflow=None):
        self.entry = entry
        self.underflow = underflow
        self.branches = {}
        self.interrupts = {}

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
    """The program's true path, block by block (the testbench walks it the same way).

    A return with nothing on the program's own stack goes to the program's
    underflow address, as if its caller lay outside the program.
    """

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
            exit_type = branch.exit_at(occurrence)
            if exit_type == EXIT_RETURN:
                if self.stack:
                    target = self.stack.pop()
                elif self.program.underflow is not None:
                    target = self.program.underflow
                else:
                    raise ValueError("return with an empty stack at %x" % branch.address)
                taken = True
            else:
                target = branch.target_at(occurrence)
                taken = branch.taken_at(occurrence)
            if exit_type == EXIT_CALL:
                self.stack.append(fall_through(start, length))
            block = Block(start, length, exit_type, taken, target)
            step = TrueStep(self.position, block, target, way_of(target))
        self.address = block.next
        if self.position in self.program.interrupts:
            self.address = self.program.interrupts[self.position]
        self.position += 1
        return step

    def walk(self, count):
        return [self.step() for _ in range(count)]


class ReturnStack:
    """Circular stack of 32 addresses; the top is the entry at the pointer.

    Entries that no push or restore has written since the model started are
    None, because the specification leaves them open after a reset.
    """

    def __init__(self):
        self.entries = [None] * RAS_DEPTH
        self.pointer = 0
        self.entries[0] = 0

    def top(self):
        return self.entries[self.pointer]

    def push(self, value):
        self.pointer = (self.pointer + 1) % RAS_DEPTH
        self.entries[self.pointer] = value

    def pop(self):
        self.pointer = (self.pointer - 1) % RAS_DEPTH

    def checkpoint(self):
        return (self.pointer, self.top())

    def restore(self, checkpoint):
        self.pointer, top = checkpoint
        self.entries[self.pointer] = top

    def act(self, exit_type, push_value):
        self.act_action(stack_action(exit_type), push_value)

    def act_action(self, action, push_value):
        if action > 0:
            self.push(push_value)
        elif action < 0:
            self.pop()


class MicroEntry:
    def __init__(self, ptag, length, exit_type, counter, target):
        self.ptag = ptag
        self.length = length
        self.exit_type = exit_type
        self.counter = counter
        self.target = target


class MicroBuffer:
    """Fully associative entries: a write overwrites its partial tag's entry,
    else takes the lowest invalid entry, else the round-robin one."""

    def __init__(self, size=MICRO_ENTRIES):
        self.entries = [None] * size
        self.round_robin = 0
        self.writes = 0

    def find(self, ptag):
        index = self.find_index(ptag)
        return None if index is None else self.entries[index]

    def find_index(self, ptag):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.ptag == ptag:
                return index
        return None

    def write(self, entry):
        self.writes += 1
        for index, old in enumerate(self.entries):
            if old is not None and old.ptag == entry.ptag:
                self.entries[index] = entry
                return
        for index, old in enumerate(self.entries):
            if old is None:
                self.entries[index] = entry
                return
        self.entries[self.round_robin] = entry
        self.round_robin = (self.round_robin + 1) % len(self.entries)


class Lookup:
    """What a lookup saw, as the update copy keeps it."""

    def __init__(self, hit, way, descriptor, victim, displaced):
        self.hit = hit
        self.way = way
        self.descriptor = descriptor
        self.victim = victim
        self.displaced = displaced


class FtbArray:
    """1,024 sets of 4 ways, with a 2-bit round-robin counter per bank."""

    def __init__(self):
        self.sets = {}
        self.round_robin = [0] * 4

    def ways(self, index):
        return self.sets.setdefault(index, [None] * FTB_WAYS)

    def lookup(self, start):
        ways = self.ways(ftb_set(start))
        tag = ftb_tag(start)
        hit_way = None
        invalid_way = None
        for way in range(FTB_WAYS):
            word = ways[way]
            if word is not None and word.valid and word.tag == tag and hit_way is None:
                hit_way = way
            if (word is None or not word.valid) and invalid_way is None:
                invalid_way = way
        victim = invalid_way if invalid_way is not None else self.round_robin[ftb_set(start) & 3]
        if hit_way is None:
            return Lookup(False, 0, None, victim, False)
        return Lookup(True, hit_way, ways[hit_way], victim, False)

    def displaced(self, start):
        return Lookup(False, 0, None, self.round_robin[ftb_set(start) & 3], True)

    def write(self, index, way, descriptor, allocate):
        self.ways(index)[way] = descriptor
        if allocate:
            self.round_robin[index & 3] = (self.round_robin[index & 3] + 1) % 4


class BufferedWrite:
    def __init__(self, index, way, descriptor, allocate):
        self.index = index
        self.way = way
        self.descriptor = descriptor
        self.allocate = allocate


class UpdateUnit:
    """Commit merge, write buffer and the record of the last 8 writes.

    A commit is merged when its write would enter the buffer, so it sees the
    buffer and the recent writes as they stand then.  With every_write each
    valid one of the 8 counts for the allocation rule, whatever was written
    to its way after it, as in release 3.0.
    """

    def __init__(self, ftb, wb_timeout=WB_TIMEOUT_RESET, every_write=False):
        self.ftb = ftb
        self.every_write = every_write
        self.timeout = max(1, wb_timeout)
        self.incoming = []
        self.buffer = []
        self.waited = 0
        self.recent = []
        self.cycle = -1
        self.ftb_writes = 0
        self.forced = 0
        self.far_allocations = []
        self.last_written = None

    def schedule(self, ready_cycle, start, lookup, length, exit_type, taken, target, way):
        self.incoming.append((ready_cycle, (start, lookup, length, exit_type, taken, target, way)))

    def step(self, busy_bank):
        """Run one cycle; returns True when a forced write displaced the lookup in busy_bank."""
        self.cycle += 1
        while self.incoming and self.incoming[0][0] <= self.cycle:
            self.commit(*self.incoming.pop(0)[1])
        if not self.buffer:
            self.waited = 0
            return False
        head = self.buffer[0]
        bank_free = busy_bank is None or (head.index & 3) != busy_bank
        if bank_free or self.waited >= self.timeout or len(self.buffer) >= WRITE_BUFFER:
            self.buffer.pop(0)
            self.ftb.write(head.index, head.way, head.descriptor, head.allocate)
            self.last_written = (self.cycle, head)
            self.ftb_writes += 1
            self.waited = 0
            if not bank_free:
                self.forced += 1
                return True
            return False
        self.waited += 1
        return False

    def advance(self, cycle):
        """Run the cycles before cycle, in which no lookup takes a bank."""
        while self.cycle < cycle - 1:
            self.step(None)

    def drain(self):
        while self.incoming or self.buffer:
            self.step(None)

    def insert(self, write):
        self.buffer.append(write)
        self.recent.insert(0, write)
        del self.recent[RECENT_WRITES:]

    def commit(self, start, lookup, length, exit_type, taken, target, way):
        """Apply one commit whose lookup is recorded in lookup."""
        kind, merged = merge_commit(start, length, exit_type, target, way)
        index = ftb_set(start)
        if kind == "far":
            self.far_allocations.append((self.cycle, MicroEntry(partial_tag(start), length, normal_exit(exit_type),
                                                                2 if taken else 1, target)))
        if lookup.displaced:
            return
        if lookup.hit:
            # Take the newest write to the hit way that is buffered or left the buffer in the cycle before
            stored = lookup.descriptor
            if self.last_written is not None and self.last_written[0] == self.cycle - 1:
                write = self.last_written[1]
                if write.index == index and write.way == lookup.way:
                    stored = write.descriptor
            for write in self.buffer:
                if write.index == index and write.way == lookup.way:
                    stored = write.descriptor
            if kind == "far":
                self.insert(BufferedWrite(index, lookup.way, merged.invalidated(), False))
            elif merged != stored:
                self.insert(BufferedWrite(index, lookup.way, merged, False))
            return
        if kind != "ftb":
            return
        # Compare only the newest recent write to each way of the set
        # An older write to that way no longer stands for the block in it, and an invalidating write frees
        # the way.
        held = set()
        reached = set()
        for write in self.recent:
            if write.index != index or write.way in reached:
                continue
            if not self.every_write:
                reached.add(write.way)
            if write.descriptor.valid:
                if write.descriptor.tag == merged.tag:
                    return
                held.add(write.way)
        victim = lookup.victim
        if victim in held and len(held) < FTB_WAYS:
            victim = min(w for w in range(FTB_WAYS) if w not in held)
        self.insert(BufferedWrite(index, victim, merged, True))


class Outcome:
    """What the model predicts for one position of the true path."""

    def __init__(self, step):
        self.step = step
        self.fetched = None
        self.micro_hit = False
        self.ftb_hit = False
        self.displaced = False
        self.override = False
        self.action_override = False
        self.redirect = False
        self.gap = None
        self.page_cross = 0
        self.way = 0
        self.request_cycle = None
        self.rewritten = False
        self.checkpoint = None
        self.unknown = False
        self.interrupt = False


class FrontEndModel:
    """Micro-buffer, FTB, update unit and return stack along the true path.

    The model follows the true path only: blocks on a wrong path are neither
    looked up nor allowed to move the return stack, and a backend redirect
    restarts the chain with the state that the redirect restores.  A commit
    lands commit_delay blocks after its own block, a micro-buffer write from
    the check hits lookups from micro_latency cycles after the block's own,
    and a write can leave the write buffer UPDATE_LATENCY cycles after its
    commit.
    These idealizations hold in the steady state of a loop, which is where
    the generated checks look.  The specification fixes neither the commit
    delay nor the cycle in which a micro-buffer write first hits, so the
    generator runs the model with several of each and keeps only checks on
    which all of them agree.

    A lookup hits in L0 and reads the hit entry in L1, a cycle later, so it
    reads a write that lands one cycle before it would first hit.  With
    l1_term the stack-action term compares the exit read in L1, as release
    2.1 does, instead of the action that the chain took in L0.  every_write
    gives the update unit release 3.0's allocation rule.
    """

    REDIRECT_CYCLES = 12

    def __init__(self, program, dp_plan=None, commit_delay=8, wb_timeout=WB_TIMEOUT_RESET, commit_limit=None,
                 micro_latency=5, l1_term=False, every_write=False):
        self.program = program
        self.micro_latency = micro_latency
        self.l1_term = l1_term
        self.commit_limit = commit_limit
        self.check_writes = []
        self.walker = TruthWalker(program)
        self.dp_plan = dp_plan or []
        self.commit_delay = commit_delay
        self.ftb = FtbArray()
        self.micro = MicroBuffer()
        self.update = UpdateUnit(self.ftb, wb_timeout, every_write)
        self.stack = ReturnStack()
        self.pending_micro = []
        self.pending_commits = []
        self.outcomes = []

    def dp_mode(self, position):
        for first, last, mode in self.dp_plan:
            if first <= position < last:
                return mode
        return DP_ON_TIME

    def land_micro(self, cycle):
        still = []
        for due, entry in self.pending_micro:
            if due <= cycle:
                self.micro.write(entry)
            else:
                still.append((due, entry))
        self.pending_micro = still

    def land_commits(self, position, cycle, everything=False):
        still = []
        for due, outcome in self.pending_commits:
            if self.commit_limit is not None and outcome.step.position >= self.commit_limit:
                continue
            if everything or due <= position:
                step = outcome.step
                block = step.block
                self.update.schedule(cycle + UPDATE_LATENCY, block.start, outcome.lookup, block.length,
                                     block.exit_type, block.taken, step.commit_target, step.commit_way)
            else:
                still.append((due, outcome))
        self.pending_commits = still

    def collect_far(self):
        for cycle, entry in self.update.far_allocations:
            self.pending_micro.append((cycle + 2, entry))
        self.update.far_allocations = []

    def confirm(self, start, entry, descriptor, direction_used, response):
        """Form the block written into the queue (the rules of the check stage)."""
        top = self.stack.top()
        if descriptor is not None:
            exit_type = descriptor.exit_type
            length = descriptor.length
            target = top if exit_type == EXIT_RETURN else descriptor.target(start)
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
            target = top if exit_type == EXIT_RETURN else entry.target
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
            return block, int(page_of(block.next) != page_of(start)), 0, False
        if crosses_line(start, length):
            block = Block(start, 31 - line_offset(start), EXIT_FALL, False, 0)
            page_cross = 1 if page_of(block.next) != page_of(start) else 0
            return block, page_cross, way, False
        unknown = taken and target is None
        if unknown:
            target = 0
        block = Block(start, length, exit_type, taken, target)
        page_cross = 1 if page_of(block.next) != page_of(start) else 0
        if descriptor is not None and taken and exit_type != EXIT_RETURN and descriptor.page:
            page_cross = 1
        return block, page_cross, way, unknown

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
            # An entry that no push wrote reads as 0 here and in the check, so the two agree as in the design
            top = self.stack.top()
            return entry.length, 0 if top is None else top
        return entry.length, entry.target

    def chain_action(self, seen, entry):
        """Stack action of the micro-buffer exit that the term compares, none on a miss.

        A block also overrides when this differs from the action of its
        confirmed exit, the one written into the queue, so the return stack
        follows the confirmed exit on every block.  From release 3.0 the term
        takes the action that the chain took in L0 (seen).  Release 2.1 took
        the exit that L1 read (entry), which differs from it only for an entry
        rewritten between the two, and then kept the chain's wrong action.
        """
        exit_seen = entry if self.l1_term else seen
        return 0 if exit_seen is None else stack_action(exit_seen.exit_type)

    def run(self, count):
        cycle = 0
        for _ in range(count):
            step = self.walker.step()
            position = step.position
            truth = step.block
            outcome = Outcome(step)
            self.land_commits(position, cycle)
            outcome.request_cycle = cycle
            start = truth.start
            ptag = partial_tag(start)

            # Look up the FTB in the cycle of the request, unless a forced write takes the bank
            self.update.advance(cycle)
            displaced = self.update.step(ftb_bank(start))
            self.collect_far()

            # Hit in L0 and read the hit entry in L1, which a write between the two can change
            self.land_micro(cycle)
            index = self.micro.find_index(ptag)
            seen = None if index is None else self.micro.entries[index]
            self.land_micro(cycle + 1)
            entry = None if index is None else self.micro.entries[index]
            outcome.rewritten = seen is not entry
            if displaced:
                lookup = self.ftb.displaced(start)
            else:
                lookup = self.ftb.lookup(start)
            outcome.lookup = lookup
            outcome.displaced = lookup.displaced
            descriptor = lookup.descriptor if lookup.hit else None
            mode = self.dp_mode(position)
            response = truth.taken if mode == DP_ON_TIME else not truth.taken
            direction_used = mode in (DP_ON_TIME, DP_ON_TIME_WRONG)
            outcome.checkpoint = self.stack.checkpoint()
            fetched, page_cross, way, unknown = self.confirm(start, entry, descriptor, direction_used, response)
            guess_length, guess_next = self.chain_guess(start, entry)
            outcome.micro_hit = entry is not None
            outcome.ftb_hit = descriptor is not None
            outcome.fetched = fetched
            outcome.page_cross = page_cross
            outcome.way = way
            outcome.unknown = unknown
            # Override on another successor or length, or on another stack action than the chain's
            successor_differs = (fetched.length, fetched.next) != (guess_length, guess_next)
            chain_action = self.chain_action(seen, entry)
            action_differs = stack_action(fetched.exit_type) != chain_action
            outcome.override = successor_differs or action_differs
            outcome.action_override = action_differs and not successor_differs
            outcome.redirect = not fetched.same_path(truth)

            # Write the micro-buffer as the check stage does
            entry_written = None
            stepped = None
            if entry is not None and direction_used and entry.exit_type == EXIT_COND \
                    and fetched.exit_type == EXIT_COND:
                stepped = min(3, entry.counter + 1) if response else max(0, entry.counter - 1)
            if outcome.override or (descriptor is not None and entry is None):
                counter = stepped if stepped is not None else (2 if fetched.taken else 1)
                entry_written = MicroEntry(ptag, fetched.length, fetched.exit_type, counter, fetched.target)
            elif stepped is not None and stepped != entry.counter:
                entry_written = MicroEntry(ptag, entry.length, entry.exit_type, stepped, entry.target)
            if entry_written is not None:
                self.pending_micro.append((cycle + self.micro_latency, entry_written))
                self.check_writes.append(position)

            # Move the return stack along the path that continues
            # Without an override the stack keeps the action of the flags that L0 saw, which differs from the
            # confirmed one only with l1_term.
            if outcome.redirect:
                self.stack.restore(outcome.checkpoint)
                self.stack.act(truth.exit_type, fall_through(start, truth.length))
            elif outcome.override:
                self.stack.act(fetched.exit_type, fall_through(start, fetched.length))
            else:
                self.stack.act_action(stack_action(0 if seen is None else seen.exit_type),
                                      fall_through(start, guess_length))

            # Leave the stack as the committed blocks imply after a redirect naming the last committed slot
            # That is the checkpoint of the named block with its own call pushed or return popped, whatever
            # the redirect's kind.
            outcome.interrupt = position in self.program.interrupts
            if outcome.interrupt:
                self.stack.restore(outcome.checkpoint)
                self.stack.act(truth.exit_type, fall_through(start, truth.length))

            # Count the cycles to the next lookup
            if outcome.redirect or outcome.interrupt:
                outcome.gap = None
                cycle += self.REDIRECT_CYCLES
                self.pending_commits.append((position, outcome))
                self.land_commits(position, cycle - self.REDIRECT_CYCLES, everything=True)
                self.update.advance(cycle)
                self.collect_far()
                self.land_micro(cycle)
            else:
                if outcome.override:
                    outcome.gap = GAP_OVERRIDE
                elif entry is None:
                    outcome.gap = GAP_MISS
                else:
                    outcome.gap = GAP_HIT
                cycle += outcome.gap
                self.pending_commits.append((position + self.commit_delay, outcome))
            self.outcomes.append(outcome)
        return self.outcomes


def window_summary(outcomes, first, last):
    """Overrides, redirects and cycles from the lookup of first to that of last."""
    overrides = sum(1 for o in outcomes[first:last] if o.override)
    redirects = sum(1 for o in outcomes[first:last] if o.redirect)
    if redirects or any(o.interrupt for o in outcomes[first:last]):
        return overrides, redirects, None
    cycles = sum(o.gap for o in outcomes[first:last])
    return overrides, redirects, cycles
