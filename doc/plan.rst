================================
HALLWAY-FTB block specification
================================

HALLWAY-FTB is the prediction half of a decoupled front end in a server core.
Every cycle it predicts the next fetch block, checks that prediction against a
larger table and against the direction predictor, and writes the confirmed
block into a 64-entry fetch target queue (FTQ). Fetch, the L2 prefetcher, the
FTB update logic and the redirect logic then read the queue, each at its own
pointer. You instantiate one ``hallway_ftb`` per core. It is one flat level on
ASAP7 with about 50,000 cells at 96 micro-buffer entries and 23 SRAM macros.

The main line is release 3.0. It is release 2.1's block at 1.2 GHz
(0.833 ns), laid out anew in a near-square slot, with the override's
stack-action term taken from the action that the chain took in L0 (see
Override). Its outline, floorplan, pins, clock tree and power grid are given
in Square slot (release 3.0), and its sign-off level is ``hallway_ftb_sq``.

Releases 1.0 to 2.1 are the same block in a 4.5:1 strip. Releases 1.0 and 1.1
run at 1.1 GHz (0.909 ns), release 2.0 drops into their slot at 1.2 GHz (see
Speed grade 1200), and release 2.1 adds the stack-action term on the exit
that L1 read (see ECO 2). The sections on the strip's floorplan, clock tree,
power grid and outline describe those releases and are kept for them.

The ports, handshakes, registers and the outcome of every collision at the
ports are given in the HALLWAY-FTB interface specification. This document
gives the function behind them, the floorplan, the clocking and the main
sizes.


Addresses and blocks
====================

Virtual addresses are 48 bits and instructions are 2-byte aligned. An
address is carried as bits [47:1] (47 bits) inside the block and at its ports.
A fetch block starts at any halfword, holds 1 to 16 halfwords (2 to 32 bytes)
and never crosses a 64-byte line. Its length is carried as ``length_m1``, the
length in halfwords minus one (4 bits), and every block satisfies
``start[5:1] + length_m1 <= 31``. Because of this rule the prefetcher sends at
most one line per block.

A block ends at its exit. Its fall-through address is
``start + length_m1 + 1`` on bits [47:1]. Its next address is the target when
the exit is taken, and the fall-through address otherwise.

.. list-table:: Exit types
   :header-rows: 1
   :widths: 8 22 20 50

   * - Code
     - Exit
     - Taken
     - Notes
   * - 0
     - fall-through
     - never
     - No branch. The block ends at the line end or after 32 bytes.
   * - 1
     - conditional
     - as predicted
     -
   * - 2
     - jump
     - always
     - Direct and unconditional.
   * - 3
     - call
     - always
     - Direct or indirect. Pushes the fall-through address.
   * - 4
     - return
     - always
     - Pops the return stack.
   * - 5
     - indirect
     - always
     - Indirect jump that is not a return.
   * - 6, 7
     - reserved
     -
     - A commit or redirect that carries these is handled as 5.

A start address with no prediction gets the default block. Its
``length_m1`` is ``min(15, 31 - start[5:1])``, its exit is 0 and it is not
taken. It ends at the line end or after 32 bytes, whichever comes first.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 15 13 42 15 15

   * - Module
     - Instance
     - Job
     - Planned cells
     - Trial synthesis
   * - ``ftb_micro``
     - ``u_micro``
     - Micro-buffer of ``MICRO_ENTRIES`` fully associative entries in flops,
       the one-cycle next-block loop
     - 25,000 to 35,000
     - 26,374
   * - ``ftb_main``
     - ``u_main``
     - 16 FTB SRAMs, tag compare and way select per bank, bank mux,
       initialization sweep
     - 6,000
     - 2,532
   * - ``ftb_check``
     - ``u_check``
     - Check of the FTB and the direction predictor against the
       micro-buffer, override decision
     - 2,000
     - 2,262
   * - ``ftb_target``
     - ``u_target``
     - 32-entry return stack with its partial-tag copy and checkpoints,
       next-address generation
     - 5,000
     - 4,145
   * - ``ftq``
     - ``u_ftq``
     - 7 regfiles, predictor tags per slot, pointers, enqueue, fetch
       output skid buffer
     - 4,000
     - 2,499
   * - ``ftq_prefetch``
     - ``u_prefetch``
     - Prefetch walker, recent-line filter, L2 output
     - 3,000
     - 1,456
   * - ``ftb_update``
     - ``u_update``
     - Commit intake, read-modify-write of FTB entries, write buffer,
       micro-buffer allocation of far targets
     - 4,000
     - 3,017
   * - ``ftb_apb``
     - ``u_apb``
     - APB slave, clock-domain crossing, configuration and counters
     - 4,000
     - 3,124
   * - ``hallway_ftb``
     - top level
     - Reset synchronizers, backend redirect registers at the east edge,
       reset gating of the valid and ready outputs
     -
     - 227
   * - **total**
     -
     -
     -
     - **45,636**

The trial synthesis column comes from the gate-level trial run at
``MICRO_ENTRIES`` = 96, before scan insertion and layout. The micro-buffer
comes out within its plan, and the other units come out smaller.

The SRAMs, regfiles, clock gates and synchronizers sit behind the wrappers
``sram_ftb`` (256x64), ``regfile_ftq`` (64x64), ``clock_gate`` and
``sync_2ff``. Each reset has its own synchronizer built from ``sync_2ff``
(``u_core_reset_sync`` and ``u_apb_reset_sync``). In ``ftb_main`` the SRAMs
are ``g_bank[0..3].g_way[0..3].u_sram.u_ram``. In ``ftq`` the regfile
wrappers are ``u_fetch_lo``, ``u_fetch_hi``, ``u_prefetch_copy``,
``u_update_lo``, ``u_update_hi``, ``u_redirect_lo`` and ``u_redirect_hi``,
each holding ``u_ram``. The flow finds the macros by these names.


Prediction pipeline
===================

The pipeline has six stages. In the table, t is the cycle of block n's FTB
lookup in L1, which is also the cycle in which its direction predictor
request leaves the block. Each later stage can override an earlier one.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work for block n
   * - L0
     - t-1
     - The 16-bit partial tag of block n is compared with every micro-buffer
       entry, giving a one-hot hit. The hit entry's partial tag of the next
       block is selected by the entry's predicted exit and passes the
       redirect mux into the tag register. This is the one-cycle loop. In
       the same cycle the registered one-hot of block n-1 selects its full
       next address, which is registered at the end of L0 as block n's start
       address.
   * - L1
     - t
     - The start address is hashed to the set index and driven to the
       bank's SRAM address pins. A duplicate register sends it to the
       direction predictor. The registered one-hot selects block n's
       length, exit type and full next address (full target, fall-through
       address or return stack top).
   * - L2
     - t+1
     - SRAM read. Each way of the bank compares its start tag, the bank
       selects the hit way and registers the result beside the bank.
   * - L3
     - t+2
     - The bank mux brings the four bank registers to the check in the
       centre of the block. The direction predictor's response is
       registered.
   * - L4
     - t+3
     - Check. The confirmed block is written into the FTQ at the end of the
       cycle, and an override is registered if it differs from what the
       micro-buffer chain used.
   * - L5
     - t+4
     - A registered override enters the L0 redirect mux and squashes the
       blocks in L1 to L4. The return stack is restored.

The loop in L0 holds the partial tag of only one block and chains one block
per cycle while the micro-buffer hits. A return exit takes the next partial
tag from a flop copy of the return stack's top. Each return entry selects
that copy instead of its own stored tags before the compare, and the loop
sees no extra mux. In a cycle in which the return stack is restored (see
Return stack), the restored top's partial tag is muxed in after the one-hot
select instead. The full address runs one cycle behind the tag.

The redirect mux in L0 has this priority: backend redirect, then the
registered override, then the micro-buffer chain.

Micro-buffer miss
-----------------

When no entry matches block n's partial tag, block n is still looked up in L1
at t. The loop waits until L1 has the full start address, forms the default
block's fall-through address, hashes its partial tag and resumes with it. The
successor's request leaves at t+2, so the miss costs one bubble when the FTB
agrees. When the FTB disagrees it overrides in the usual way, and the
successor's request leaves at t+5, five cycles after block n's.

Override
--------

An override happens when the confirmed block's next address or length differs
from what the micro-buffer chain used for the successor. This includes a
micro-buffer miss whose default guess was wrong. The override is decided in L4
at t+3 and registered. In t+4 the corrected successor enters L0, the blocks in
L1 to L4 are squashed and ``dp_flush`` pulses with the tag of block n. Block n
itself stays in the FTQ in its confirmed form. The corrected successor's
request leaves at t+5.

A block also overrides when the chain took another return-stack action than
its confirmed exit. The action of an exit is a push for a call, a pop for a
return, and none for any other exit. The chain's action is the one that the
stacks took in L0: a push on a call hit, a pop on a return hit, and none
otherwise or on a micro-buffer miss. The block carries it as two flags from
L0 to L4. The confirmed action is that of the exit written into the FTQ.
When the two differ, the block overrides even though its next address and
length agree with the chain's, so the return stacks are restored from its
checkpoint with the confirmed push or pop, and its entry is rewritten with
the confirmed exit so that the next pass chains correctly. For example, a
committed block that the update unit corrects from a jump to a call with the
same target keeps its jump in the micro-buffer, because an entry is
rewritten only on an override. Without the term each pass would miss the
push and the callee's return would cost a backend redirect.

The flags that L0 saw differ from the exit that L1 reads only for an entry
rewritten between a block's L0 and its L1 (see Micro-buffer). Such a block
overrides when the flags differ from its confirmed exit, like any other, so
the stacks follow the confirmed exit on every block. For example, in a
two-block loop A, B whose block A has just been overridden from a jump to a
call, A's entry can be rewritten in the cycle of A's next L0, which then
pushes nothing. That pass overrides and pushes.

Release 2.1 compared the action of the exit that L1 read instead, so a block
rewritten between its L0 and its L1 kept the chain's action and could miss
one push or pop. Release 2.0 had no such term.

An FTB miss is no opinion. It never overrides a micro-buffer hit. A block that
misses both the micro-buffer and the FTB is enqueued as the default block.

Direction predictor
-------------------

The block sends one request for each L1 lookup, squashed blocks included, and
never waits for the answer. A response is used for block n only when it
arrives with block n's tag in exactly cycle t+2, and it then gives a
conditional exit its direction in L4. Any other response is dropped. When no
response is used, the micro-buffer's 2-bit counter decides, and a block that
hit only the FTB is predicted not taken. ``dp_flush`` pulses on every override
and every backend redirect, with ``dp_flush_tag`` naming the last request that
stays on the path.

Backend redirect
----------------

A backend redirect is registered at the east edge, then registered again
beside each consumer (the loop, the FTQ pointers and the return stack). It
acts two cycles after it is accepted. It names an FTQ slot, the correct next
address, the exit kind and the offset of the resolving exit in the block
(``be_redirect_length``). It discards every block in L0 to L4 and every FTQ
slot younger than the named one, restores the return stack (see Return
stack), pulses ``fetch_flush`` and ``dp_flush`` and restarts the loop at the
given address.

Start after reset
-----------------

After a core reset the loop is idle. It starts no block until the first
backend redirect, which names slot 63, because no block has been committed
yet (see Fetch target queue). That redirect restores the return stack to its
reset state (pointer 0, top 0) and applies no push or pop, whatever its kind.
``dp_flush`` pulses with tag 63 and ``fetch_flush`` with index 63 in r+2,
and the first request leaves in r+3 with tag 0.

Latencies at the ports
----------------------

These latencies are fixed. With no override, consecutive blocks are looked up
one cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - Cycle
   * - Request for block n (``dp_req_valid``)
     - t
   * - Predictor response that is used for block n
     - exactly t+2
   * - Block n written into the FTQ
     - end of t+3
   * - Block n on the fetch output, earliest
     - t+6 (later cycles are not fixed)
   * - ``dp_flush`` with the tag of block n, when block n overrides
     - t+4
   * - Request of the corrected successor, when block n overrides
     - t+5
   * - Request of the successor after a micro-buffer miss on block n that
       the FTB confirms
     - t+2
   * - Request of the successor after a micro-buffer miss on block n that
       the FTB overrides
     - t+5
   * - ``dp_flush`` and ``fetch_flush`` for a backend redirect accepted in
       cycle r
     - r+2
   * - First request after a backend redirect accepted in cycle r
     - r+3, or r+4 or r+5 when the FTQ is nearly full (see Fetch target
       queue)

No request leaves in a cycle in which ``dp_flush`` pulses, because the block in
L1 in that cycle is squashed.

Throughput
----------

On micro-buffer hits one block per cycle enters the FTQ. Fetch and prefetch
each take one block per cycle when they are ready. The workload run of the
testbench loops over blocks with alias-free partial tags, one of them a single
block looping on itself, with every block confirmed by the FTB and the
direction predictor, ``fetch_ready`` and ``l2_ready`` high and one commit per
cycle. Over a window of at least 4,000 cycles it prints
``FIGURE enqueue_per_kcycle``, ``FIGURE fetch_per_kcycle`` and
``FIGURE prefetch_per_kcycle``. Each must be 1,000. The prefetch figure is read
from ``CNT_PREFETCH`` over APB.


Micro-buffer
============

The micro-buffer holds ``MICRO_ENTRIES`` entries (planned 96, accepted 32 to
96). Every entry is compared every cycle, and the entries are therefore flops.

.. list-table:: Micro-buffer entry
   :header-rows: 1
   :widths: 50 15 35

   * - Field
     - Bits
     - Notes
   * - valid
     - 1
     -
   * - partial tag of the block start
     - 16
     -
   * - ``length_m1``
     - 4
     -
   * - exit type
     - 3
     -
   * - direction counter
     - 2
     - taken when 2 or 3
   * - full target [47:1]
     - 47
     -
   * - partial tag of the taken successor
     - 16
     - partial tag of the target
   * - partial tag of the fall-through successor
     - 16
     - partial tag of the fall-through address
   * - **total**
     - **105**
     -

A return entry takes its successor's partial tag from the return stack's
partial-tag copy instead of its own fields.

Writes
------

At most one entry is written per cycle. The sources, in priority order, are:

1. an override, which rewrites the aliased or stale entry with the confirmed
   block,
2. an FTB hit that the micro-buffer missed,
3. a counter step, which writes the whole entry from the block in L4 with
   the stepped counter, under the block's own partial tag,
4. the commit of a block with a far target (see the region rule below).

The first three come from the block in L4, so at most one of them occurs in a
cycle. A counter step's write can differ from the hit entry in more than its
counter, for example when the entry was rewritten between the block's L0 and
its L1, or when the FTB gave the block another target. A write is chosen in
one cycle and performed in the next. The write of a block in L4 is chosen in
the cycle after L4. A far-target write is chosen in the 4th cycle after its
commit's handshake, or in the first later cycle in which no write of a block
in L4 is chosen. A newer far-target write replaces one that is still waiting,
and the older one is lost. Every write performed counts once in
``CNT_MICRO_ALLOC``.

Every micro-buffer write compares its partial tag with all entries and with
the write being performed, and overwrites the entry that matches. Only a write
that matches nothing allocates an entry, choosing the lowest invalid entry, or
else the entry at a round-robin pointer. So the hit vector in L0 is never more
than one-hot. The pointer is 0 after reset and advances by one on each
allocation that uses it, wrapping after the last entry.

The counter is written as 2 for a taken block and 1 for a not-taken one. The
exception is a micro-buffer hit on a conditional exit for which a predictor
response was used. The entry's counter then moves one step toward the
response and saturates at 0 and 3, and the block's write carries the stepped
counter, also when it is an override rewrite.

An entry can be rewritten between a block's L0 and its L1, also when L0 is
the restart of an override or a backend redirect. L1 then selects the new
contents, while the return stack follows the call and return flags that L0
saw, and the override compares those flags with the confirmed exit.

Two hot blocks that share a partial tag meet in one entry. The second one then
hits the first one's entry and is overridden, which rewrites the entry. The
workload run uses alias-free partial tags.


Main FTB
========

The main FTB has 4,096 entries, 4-way set associative, in 1,024 sets. It is
built from 16 single-port ``fakeram_256x64`` SRAMs, one per bank and way,
in four banks interleaved on the low set-index bits. Each SRAM row is one set
of one way.

Hashes
------

With ``a`` the address bits [47:1]:

.. code-block:: text

   partial tag (micro-buffer, 16 bits)
       ptag = a[16:1] ^ a[32:17] ^ {1'b0, a[47:33]}

   FTB set index (10 bits)
       set  = a[10:1] ^ a[20:11]
       bank = set[1:0]
       row  = set[9:2]

   FTB start tag (12 bits)
       tag  = a[22:11] ^ a[34:23] ^ a[46:35] ^ {11'b0, a[47]}

Descriptor
----------

.. list-table:: FTB descriptor (one 64-bit SRAM word)
   :header-rows: 1
   :widths: 15 10 75

   * - Bits
     - Width
     - Field
   * - [63]
     - 1
     - valid
   * - [62:51]
     - 12
     - start tag
   * - [50:47]
     - 4
     - ``length_m1``
   * - [46:44]
     - 3
     - exit type
   * - [43:3]
     - 41
     - target[41:1]. Target[47:42] is the block start's [47:42].
   * - [2:1]
     - 2
     - I-cache way hint from the target line's low tag bits
   * - [0]
     - 1
     - page-crossing bit, ``target[47:12] != start[47:12]``

Region rule. A committed block with a conditional, jump, call or indirect
exit whose target has ``target[47:42] != start[47:42]`` has a far target,
also when a conditional was not taken. It is not written into the FTB and is
allocated in the micro-buffer instead. When its lookup hit the FTB, the hit
way is written invalid, because its target field cannot hold the far target.
Fall-through blocks and returns are exempt, because a fall-through has no
target and a return takes its target from the return stack. Both are stored
with a target field of 0 and a page-crossing bit of 0.

Lookup. In L2 each of the four ways of the addressed bank compares its valid
bit and start tag. When two valid ways match, the lowest way wins.

Victim. A lookup that misses records a victim way for a later allocation. It
is the lowest invalid way of the set, or else the way named by the bank's
2-bit round-robin counter. The counter advances when the write of an
allocation into its bank is made into the SRAM. A lookup that was displaced
by a write (see the update unit) reads no set and records the round-robin
way, which its commit does not use. Every lookup during the initialization
sweep records the round-robin way as well.

Models. The project has its own simulation models of both macros, because
the kit's 256x64 model ORs each write into the old word and the kit's regfile
model has the wrong ports. The SRAM and regfile Liberty views are typical
only, so sign-off derates them by 10%. They then give about 240 ps
clock-to-output and 55 ps setup and hold at the pins. Every figure in this
document that uses these numbers is an estimate.


Check and override
==================

In L4 the block that is written into the FTQ is chosen as follows.

1. If the FTB hit, the block takes the descriptor's length, exit type and
   target, and the descriptor's way hint. A conditional exit takes the
   predictor's response if one was used. Otherwise it is taken when the
   micro-buffer hit the block with a counter of 2 or more, and not taken
   when only the FTB hit. The other exits are taken as in the exit-type
   table. A return's target is the return stack's top.
2. Else, if the micro-buffer hit, the block takes the entry's length, exit
   type and target, and its counter gives the direction. A predictor
   response that was used overrides the counter for a conditional exit. The
   way hint is 0.
3. Else the block is the default block.

The following rules then apply to every block.

* A block whose length would cross its line (``start[5:1] + length_m1 > 31``,
  which an aliased entry can give) is cut at the line end as a fall-through.
  Its ``length_m1`` becomes ``31 - start[5:1]``, its exit 0, and it is not
  taken. Its next address then differs from the chain's, so it overrides the
  younger blocks.
* ``fetch_page_cross`` compares the next address with the start on bits
  [47:12] for every block, and is the OR of that compare and the descriptor's
  page-crossing bit when the next address is the descriptor's target. The
  stored bit can only add a crossing, never remove one.
* The block overrides when its next address or its length differs from what
  the micro-buffer chain used. It also overrides when the return-stack
  action of its confirmed exit differs from the action that the chain took
  in L0 (see Override).


Return stack
============

The return stack has 32 entries of full addresses [47:1], each with a 16-bit
partial tag of its address. It is circular with a 5-bit pointer. Overflow
wraps and overwrites the oldest entry, and underflow wraps.

The pointer and the partial-tag copy follow the loop in L0. On every call hit
in L0 the copy pushes the hit entry's fall-through partial tag, and on every
return hit it pops. The top of the full stack is held in a register, which
is written into its entry in each cycle in which L1 holds a block. A restore
writes the checkpoint's top into the checkpoint's entry instead. Only the
pointer and the top are reset, not the entries. In L1 a call loads the
register with the block's fall-through address, and a return loads it from
the entry below. A return's full target is the top register, read in L1.

Each block carries a checkpoint of the stack as it was before the block, made
of the pointer and the top. The checkpoint travels with the block through the
pipeline and is stored in the FTQ's redirect copy.

A restore applies the checkpoint to the stack and its partial-tag copy, and
then the restarting block's own push or pop.

* On an override of block n, the checkpoint is block n's, and the push or
  pop follows the confirmed block's exit.
* On a backend redirect naming an uncommitted slot, the checkpoint is the
  named slot's. Then a call redirect (kind 3) pushes
  ``start + be_redirect_length + 1``, with the named slot's start, and a
  return redirect (kind 4) pops. The other kinds leave the stack as restored.
* On a backend redirect naming the last committed slot, the stack becomes the
  stack after that block, whatever the kind, because that block has been
  executed with its exit. The FTQ reads the checkpoint of the next slot, with
  no push or pop, when that slot was written after the block was last
  resolved. That is the case when a block after it is in the FTQ, and also
  after a redirect that named the same slot and discarded such a block, until
  the next enqueue. Otherwise the committed block is the newest one, and the
  restore applies its own checkpoint and then its own push or pop. Registers
  in the FTQ keep the newest block's push, pop and length, loaded at each
  enqueue and by each redirect naming an uncommitted slot (from its kind and
  length), and a flag that the next slot still holds the stack after it.
* The first redirect after a core reset is the exception given in Start
  after reset.

A checkpoint holds only the pointer and the top, so a restore cannot repair an
entry below the top that a wrong path has overwritten. This is a known
limitation of the scheme. For example, with entries A, B and C on the stack
and C on top, a wrong path returns twice and then calls twice, which writes
its own addresses over B and C. The redirect restores the pointer and C, but
B's entry still holds the wrong path's address. The correct path's return to
C predicts well, and the next return predicts the wrong path's address and
mispredicts once. The backend's redirect for that return pops past the bad
entry, so the stack is correct again after that one redirect.


Fetch target queue
==================

The FTQ has 64 slots with a 6-bit index, and four pointers: enqueue, fetch,
prefetch and commit (the head). The fetch pointer is the next slot that fetch
will accept. Blocks are written once, at enqueue, and never again. Commits
arrive in FTQ order and free the head slot.

The slot of the last committed block stays reserved until the next commit, so
at most 63 blocks are uncommitted. A redirect may name any uncommitted slot or
the last committed slot. Naming the last committed slot flushes every
uncommitted block. After reset there is no last committed block, and slot 63
takes that role. The first block goes into slot 0, and a redirect that names
slot 63 before the first commit flushes every block.

The loop stalls L0 when the uncommitted blocks, the blocks in L1 to L4 and a
block that moves from L0 into L1 number 63 or more. A block that the stall
holds in L0 is not counted. The decision is registered, so it is made one
cycle ahead, and it ignores the commits of the cycle in which it is made. The
stalled block in L0 is held as a restart and enters L1 when the stall ends.
Enqueue itself never stalls.

The decisions made in r+1 and r+2 for a backend redirect accepted in cycle r
still count the blocks that the redirect discards, because the FTQ pointers
change at the end of r+2. From r+3 on, the count and ``STATUS`` see only the
uncommitted blocks that it keeps. The first request after the redirect is
therefore in r+3 when the count in r+1 is below 63, in r+4 when it is 63 or
more, and in r+5 when the FTQ also holds 63 uncommitted blocks in r+2.

A commit always completes its handshake. Its index is checked one cycle later
against the head. A commit whose index is not the head, or that arrives while
no block is uncommitted, is then ignored. It changes no state and no counter.

Each slot's direction predictor tag is held in flops (64 x 6 bits) and is
written at enqueue. A backend redirect reads ``dp_flush_tag`` from them. Slot
63's tag resets to 63, so the first redirect after a core reset pulses
``dp_flush`` with tag 63.

Copies
------

Each reader has its own copy in one or two ``fakeregfile_64x64`` regfiles.
Every copy is written at enqueue and read by one reader only.

.. list-table:: Fetch copy (``u_fetch_lo``, ``u_fetch_hi``, 128 bits)
   :header-rows: 1
   :widths: 70 30

   * - Field
     - Bits
   * - start address [47:1]
     - 47
   * - ``length_m1``
     - 4
   * - exit type
     - 3
   * - taken
     - 1
   * - next address [47:1]
     - 47
   * - way hint
     - 2
   * - page crossing
     - 1
   * - unused, written 0
     - 23
   * - **total**
     - **128**

.. list-table:: Prefetch copy (``u_prefetch_copy``, 64 bits)
   :header-rows: 1
   :widths: 70 30

   * - Field
     - Bits
   * - line address [47:6]
     - 42
   * - unused, written 0
     - 22
   * - **total**
     - **64**

.. list-table:: Update copy (``u_update_lo``, ``u_update_hi``, 128 bits)
   :header-rows: 1
   :widths: 70 30

   * - Field
     - Bits
   * - start address [47:1]
     - 47
   * - FTB hit
     - 1
   * - hit way
     - 2
   * - descriptor as read
     - 64
   * - victim way
     - 2
   * - lookup displaced by an FTB write
     - 1
   * - used
     - 117
   * - unused, written 0
     - 11
   * - **total**
     - **128**

.. list-table:: Redirect copy (``u_redirect_lo``, ``u_redirect_hi``, 128 bits)
   :header-rows: 1
   :widths: 70 30

   * - Field
     - Bits
   * - start address [47:1]
     - 47
   * - return stack pointer
     - 5
   * - return stack top address [47:1]
     - 47
   * - used
     - 99
   * - unused, written 0
     - 29
   * - **total**
     - **128**

The redirect copy holds no exit type, length or tag. The kind and the exit's
offset come with the redirect at the port, and the tag is in flops. A restore
forms the top's partial tag again from the top address.

Slot 63's redirect copy is not written until the first block enters slot 63,
which needs a commit first. Until then a flag that resets to 1 makes it read
as the reset state of the stack (pointer 0, top 0), with no push or pop, as
given in Start after reset. The regfile itself is not reset.

A skid buffer behind the fetch copy lets fetch take one block per cycle with
a synchronous regfile read. A block can be on the fetch output from t+6 on.
In the cycle in which ``fetch_flush`` pulses, ``fetch_valid`` is low and the
buffer is emptied, without a handshake for the block it held. Fetch then
resumes at whichever comes first from the head: the next slot that fetch has
not accepted, or the slot after the named one.


Update unit and write buffer
============================

A commit never reads the FTB. It reads its slot's update copy, which holds
what the lookup saw, and merges it with the commit into a new descriptor:

* valid 1 and the tag of the start,
* the commit's length and exit type, with exit 6 or 7 stored as 5,
* target[41:1] of the commit, or 0 for a fall-through block or a return,
* the commit's way hint, also for a return,
* a page bit of ``target[47:12] != start[47:12]``, or 0 for a fall-through
  block or a return.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Lookup recorded
     - Action
   * - displaced by an FTB write (a miss)
     - no FTB write and no allocation; a far target is still allocated in
       the micro-buffer
   * - hit, far target
     - write the hit way invalid (valid bit 0); allocate the block in the
       micro-buffer
   * - hit, merged descriptor equal to the stored one
     - no write
   * - hit, merged descriptor differs
     - write the hit way
   * - miss, far target
     - allocate the block in the micro-buffer
   * - miss, fall-through block of the default length
     - no write (nothing to learn)
   * - miss, any other block
     - allocate a way by the allocation rule below

A micro-buffer allocation from a commit fills the entry from the commit. Its
counter is 2 when the commit was taken and 1 otherwise.

A block whose target has become far is removed from the FTB by its first
commit whose lookup hit the FTB. Until then its FTB entry overrides the
micro-buffer entry, and from then on the micro-buffer entry predicts it.

A write to the FTB goes through a write buffer, a FIFO of 4 entries. Only the
oldest write (the head) can write, and it waits while its bank has a lookup
in L1. When the head has waited ``WB_TIMEOUT`` cycles since it became the
head, or while the buffer is full, it takes the bank anyway. A lookup in that
bank is then displaced and reports an FTB miss, and ``CNT_WB_FORCED`` counts
one. A write that finds its bank free is not counted, even with the buffer
full. At most one write is made per cycle. ``be_commit_ready`` is driven
from a register of "sweep done and write buffer not full", and is low while
the buffer is full.

The update copy records that the lookup was displaced, and the commit of a
displaced lookup neither allocates nor writes the FTB. Otherwise, while every
lookup goes to one bank, each forced write would displace a lookup whose
commit allocates its block again and forces the next write.

Newer updates see the newest data. When the hit way of a commit has a write
in the buffer, or had one that left the buffer in the cycle before, the
newest such write's data replaces the update copy's. Lookups do not see
buffered writes. They see the SRAM.

Allocation rule. The update unit remembers the last 8 FTB writes that it put
into the write buffer (set, way and start tag), whether they are still
buffered, being written or already in the SRAM. A write counts only while it
is the latest of the 8 to its set and way, since a later write to that way
has replaced the block that it wrote. A write that invalidates a way for a
far target takes a place among the 8 and ends the older writes to its way,
but it never counts itself. An allocation is dropped when a counting write
has its set and start tag. Otherwise it takes the recorded victim way when
no counting write holds that way of its set, else the lowest way of its set
that no counting write holds. When counting writes hold all four ways of the
set, it takes the recorded victim. A way whose latest write invalidated it
is therefore free for the choice. Two new blocks of one set that looked up
before either was written record the same victim, and this rule puts them
into different ways. It also keeps a block that looked up twice before its
first write from being allocated twice, so a double hit is rare, and then
the lowest way wins. A block that a later write has evicted is allocated
again at its next commit.

The compare with the 8 writes is made in the stage before the write buffer
and registered. In the buffer's input stage only the write that entered the
buffer in between is compared, so the compare adds nothing to the commit's
path. A commit reaches the write buffer at the end of the 4th cycle after its
handshake, and the earliest FTB write is in the 5th. The delay from a commit
to its FTB write is not fixed otherwise.


Initialization sweep
====================

After a core reset the sweep writes invalid words into all 256 rows of all 16
SRAMs in parallel, one row per cycle, in 256 cycles. Until it ends every
lookup reports an FTB miss and ``be_commit_ready`` stays low.
``STATUS.SWEEP_DONE`` shows its end. The sweep ends, and ``be_commit_ready``
rises, 259 ``clk_core`` cycles after ``rst_core_n`` rises, counting the reset
synchronizer. The synchronizer releases the core at the 2nd clock edge after
the rise, the sweep writes its rows at the 3rd to the 258th edge, and the
ready register rises at the 259th.


Prefetch walker and recent-line filter
======================================

The walker reads the prefetch copy at its own pointer. It takes slots from the
fetch pointer up to the newest enqueued slot, and no more than
``PF_DISTANCE`` slots ahead of the fetch pointer. A distance of 0 stops it.
It takes one slot per cycle while its output register is free, and
``CNT_PREFETCH`` counts each slot when its read is issued. When the fetch
pointer passes the walker, the walker carries on from the fetch pointer.

Each slot's line address ``start[47:6]`` passes a filter of the 8 most recent
lines, replaced in FIFO order. A line that hits is dropped. A line that misses
is sent on ``l2_valid`` and ``l2_line_addr`` and entered into the filter.
``CTRL.FILTER_EN`` at 0 sends every line. The filter still records the lines
meanwhile, so it is up to date when it is enabled again.
``CTRL.PREFETCH_EN`` at 0 stops the walker, whose pointer then follows the
fetch pointer.

The output holds two lines, the one offered on ``l2_valid`` and one waiting
behind it. A backend redirect accepted in cycle r acts on the walker in r+2.
It drops the walker's read in flight and the waiting line, which both stay
counted, clears the filter, and pulls the walker back to the slot after the
named one if the walker or the fetch pointer was ahead of it. A line already
offered on ``l2_valid`` stays offered until L2 accepts it. So from r+2 on, no
line of a discarded slot is loaded into the output register, and the filter
holds only lines sent from r+3 on.


Configuration port
==================

The APB3 slave lives in the pclk domain. The configuration registers and the
counters live in the clk_core domain, where the counters need no crossing.
The pclk domain holds only the slave and its half of a four-phase request and
acknowledge handshake.

The pclk half loads the command (word address, write flag and write data)
into a register and raises the request one cycle later. The core half sees
the request through two flops, takes the command on the request's rising
edge, performs the access in the next cycle, registers the response (read
data and an error flag) and raises the acknowledge. The pclk half sees the
acknowledge through two flops, ends the APB access with the response and
drops the request. The core half drops the acknowledge once it sees the
request low, and the pclk half raises no new request until it has seen the
acknowledge low. The command and the response stay stable while they are
read, and cross without synchronizers. Their delay is bounded in the
constraints. The response has no reset and changes only as the acknowledge
rises, because the pclk half can be sampling it as a core reset begins. Only
the request and the acknowledge cross through ``sync_2ff`` wrappers, together
with the core reset flag below.

Every core reset sets a sticky flag in the core half. The core half performs
no access while the flag is set. The flag crosses to the pclk half through
two flops. While the pclk half sees it, it answers every new access after
one wait state with ``apb_pslverr``, and ends an access that is waiting the
same way. When it is idle, it sends a clear command over the handshake, which
the core half performs once it is out of reset. That clears the flag, and
later accesses proceed normally. So an access that overlaps a core reset is never performed
after the reset, and a write performed before it is undone by the reset.

At the specification's clocks an access takes exactly 5 wait states when no
reset is near. The core half raises the acknowledge within 5 ``clk_core``
cycles of the request, well inside one pclk cycle, so the count does not
depend on the phase of the two clocks. Near a reset the count lies between 1
and 9. The registers, the wait states and the outcome of every access are
listed in the HALLWAY-FTB interface specification, sections Registers and
Configuration accesses.


Resets
======

Each reset is synchronized in its own domain by two flops, and every flop
resets synchronously, because no ASAP7 scan flop has an asynchronous reset. A
synchronous reset acts only on a clock edge, so the synchronized reset is ORed
into the enable of every clock gate whose flops reset.

The raw reset pin also gates the valid and ready outputs of its domain low at
once, and keeps them low until the synchronized reset has released. So no port
accepts or offers a transfer while the logic behind it is in reset, including
the synchronizer's latency. This path has a written timing exception. Inside
the block every handshake is taken from the registered valid or ready without
the pin, so the pin reaches no flop but the first stage of its synchronizer.
A transfer captured that way as the pin falls is harmless, because the
synchronized reset follows within two cycles and clears everything that it
could have started.

Core reset alone
   All core state returns to reset: the FTQ is empty, the pointers are 0 with
   slot 63 as the last committed slot, the micro-buffer is invalid, the return
   stack pointer is 0, the counters are 0, the configuration registers take
   their reset values, the next direction predictor tag is 0, slot 63's
   stored tag is 63 and the initialization sweep restarts. Every core-side
   valid and ready output is low from the pin's fall until 2 cycles after its
   rise. The loop starts no block until the first backend redirect, which
   names slot 63. An APB access that overlaps the reset completes with
   ``apb_pslverr``, or normally, with the value from before the reset, when
   the pclk half sees its acknowledge before it sees the reset flag. After
   its reset the core half performs no access until the pclk half has
   cleared the reset flag.

APB reset alone
   The pclk half returns to idle. The core registers and counters keep their
   values. A core access in flight is completed by the core half, which then
   waits for the request to go low. ``apb_pready`` is low from the pin's
   fall, and the slave takes no access before the 5th pclk edge after the
   rise.

Both resets
   Both domains reset as above, each on its own clock.

Each reset pin must stay low for at least 2 cycles of its own clock. A
shorter pulse can fall between two clock edges and be missed by its
synchronizer, although the outputs are still gated low for its length.

The testbench applies each reset alone in mid-traffic, a core reset a few
cycles long, and an access in the first cycle after each reset ends.


Clocks, modes, scan and clock gating
====================================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Uncertainty
     - Notes
   * - ``clk_core``
     - 0.833 ns
     - 30 ps setup, 10 ps hold
     - Locked 1:1 to the DDR5-4800 controller clock, so the uncore
       crossings are synchronous. Releases 1.0 and 1.1 ran at 0.909 ns
       beside DDR5-4400.
   * - ``pclk``
     - 10 ns
     - 300 ps setup, 10 ps hold
     - Asynchronous to ``clk_core``.

The SDC is in ps and fF.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Clocks
     - Notes
   * - ``func``
     - as above
     - ``scan_en`` is 0.
   * - ``shift``
     - both at 100 MHz
     - ``scan_en`` is 1.

Every flop is a scan flop. The ``clk_core`` flops form 15 chains, balanced
within 5% of each other (about 1,000 flops each). The pclk flops form one short
chain. The chains use ``scan_in[14:0]`` and ``scan_out[14:0]`` for
``clk_core`` and ``scan_in[15]`` and ``scan_out[15]`` for pclk. No chain ends
on a synchronizer's first stage. The chains are stitched in layout, and
``scan_out`` is tied 0 in the RTL.

Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with the
test enable tied to ``scan_en``. Each micro-buffer entry, each return stack
entry and each counter group has its own gate. The gates are RVT or LVT, because
the cell list allows no SLVT clock cells.


Square slot (release 3.0)
=========================

Release 3.0 is release 2.1's block laid out anew for a core whose front end
gives it a near-square slot. The memories, ports, port budgets, clocks and
the 1.2 GHz grade stay as they are, and each neighbour stays on the same side
as in the strip: the direction predictor north, fetch south, the backend east,
and L2, configuration, clocks, resets and test west. Everything from the
floorplan on is new, so the part has its own abstract, and its pins are not
compared with an earlier release.

The sign-off level is ``hallway_ftb_sq``. Its limits are those of the 1200
grade (see Speed grade 1200), with two goals on the outline: a die of at most
38,252 um2, the strip's, and a ratio of die width to die height between 0.8
and 1.25. The top module keeps the name ``hallway_ftb``, so a chip holds
either the strip or the square part, never both.

Outline of the square
---------------------

The core is sized so that the scan netlist's cells and the 23 macros fill 62%
of it, as square as the row and site grid allow, with the strip's margin of
2.16 um on every side. The scan netlist of release 3.0 counts every flop as
its scan twin. ``flow/config.tcl`` holds the frozen outline as ``core_size``,
and the floorplan check fails when the scan netlist and the macros fill less
than 61.5% or more than 62.5% of the core.

.. list-table:: Derivation of the outline
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Value
   * - Standard cells of the scan netlist
     - 9,505.7 um2
   * - 16 ``fakeram_256x64`` and 7 ``fakeregfile_64x64`` (see Macro area)
     - 12,874.4 um2
   * - Core area at 62%, (9,505.7 + 12,874.4) / 0.62
     - 36,096.9 um2
   * - Side of a square of that area
     - 189.992 um
   * - Width on the site grid (0.054 um), nearest whole site
     - 3,518 sites, 189.972 um
   * - Height on the row grid (0.27 um), nearest whole row
     - 704 rows, 190.080 um
   * - Core
     - 189.972 x 190.080 um, 36,109.9 um2
   * - Utilization, 22,380.1 / 36,109.9
     - 61.98%
   * - Die, core plus 2 x 2.16 um on each axis
     - 194.292 x 194.400 um
   * - Die area, against the goal of at most 38,252 um2
     - 37,770.4 um2 (98.7% of the goal)
   * - Die ratio, width over height, against 0.8 to 1.25
     - 0.9994

The free area of the core is 36,109.9 - 12,874.4 = 23,235.5 um2, of which the
scan netlist's cells take 40.9%. A route from corner to corner runs 194.3 +
194.4 = 388.7 um in Manhattan terms, against 501.1 um in the strip, and a
route from the north edge to the south edge doubles, from 94.0 to 194.4 um.

Floorplan F1
------------

The 16 FTB SRAMs fill the north part of the core in two rows of eight, and the
logic stands in the 104 um below them, around a row of the seven FTQ regfiles
near the south edge. All coordinates are in um from the lower-left corner of
the die. No placement region is used. The logic units settle where their
macros and pins pull them, and the table of regions below gives the
arrangement that the macros and pins are set for.

Each bank is a group of 2 x 2 SRAMs, two columns of two that face one pin
channel of 10 um between them. Ways 0 and 1 stand in the north row and ways 2
and 3 in the south row. Banks 0 to 3 stand side by side from west to east, 2 um
apart, so banks 0 and 1 lie west of the centre line and banks 2 and 3 east of
it. Both macros have every signal pin on their west edge in M4. Orientations
R0, MY, MX and R180 keep those pins on a vertical edge in M4, while a quarter
turn would lay them across M4's direction, so only these four are used.

.. list-table:: SRAM orientations
   :header-rows: 1
   :widths: 20 20 20 40

   * - Way
     - Row
     - Column
     - Orientation
   * - 0
     - north
     - west
     - MY
   * - 1
     - north
     - east
     - R0
   * - 2
     - south
     - west
     - R180
   * - 3
     - south
     - east
     - MX

The west column is the east column mirrored about the y axis, so the pins of
both face the channel. The south row is flipped about the x axis, so that its
address pins face the logic below it and the read data of both rows meet in
the middle of the channel. A macro flipped about the x axis brings its M4
pins half a track (24 nm) off the M4 tracks, where the router finds no access
to them, so the floorplan moves each south-row SRAM down by that much, half a
step of the 0.048 um macro grid. The floorplan check allows that offset for
such a macro.

.. list-table:: Sizes of the SRAM block
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Bank width, 2 x 16.72 + 10 (channel)
     - 43.44 um
   * - Block width, 4 x 43.44 + 3 x 2 (gaps)
     - 179.76 um
   * - Margin to the west and east core edges, (189.972 - 179.76) / 2
     - 5.1 um
   * - North row, from the core's top edge (192.24) less 42.0, on the macro grid
     - y 150.24 to 192.24
   * - South row, 2 um below the north row, on the grid, less 0.024
     - y 106.20 to 148.20
   * - Height of the SRAM block
     - 86.0 um, 45% of the core
   * - West edges of the banks' west columns
     - x 7.248, 52.704, 98.112, 143.568
   * - West edges of the banks' east columns
     - x 33.984, 79.392, 124.848, 170.304

The seven regfiles stand in one row of 88.52 um, centred on the core, from x
52.9 to 141.4. The prefetch copy stands alone at the west end in R0 with its
own channel of 6 um, and the fetch, redirect and update copies follow as
pairs, the low half MY and the high half R0, facing one 6 um channel each,
with 2 um between pairs, so the row is 7 x 8.36 + 4 x 6 + 3 x 2 = 88.52 um
long. The fetch copy is then nearest the middle of the fetch pins.

The row stands 28 um, one regfile height, above the core's south edge, at y
30.19 to 58.19. Its centre is then 42 um above the core's edge, at y 44.2 on
the die, so some row of the bump lattice over the core passes within half a
pitch (20 um) of it at every offset of the lattice (see Power grid of the
square). On the edge its centre would stand at y 16.2. At the offsets whose
bump row falls at y 0, off the core, the nearest row over the core would then
be at y 40, 24 um from the centre, with none below it. The regfiles draw about
a third of the power in 88 x 28 um, so the row's place sets their drop. The
band of 27 um below the row holds logic like the rest of the core.

.. list-table:: Regions of F1
   :header-rows: 1
   :widths: 22 28 50

   * - Region
     - Extent (um)
     - Contents
   * - SRAM block
     - x 7.2 to 187.0, y 106.2 to 192.2
     - The 16 FTB SRAMs. Each bank's tag compare, way select and result
       registers sit in its channel and just below its south row.
   * - Centre, below the SRAM block
     - y 59 to 105
     - ``ftb_micro``, ``ftb_check`` and ``ftb_target``, under banks 1 and 2,
       so that the bank mux spans at most about half the block.
   * - Regfile row
     - x 52.9 to 141.4, y 30.2 to 58.2
     - The seven FTQ regfiles, with ``ftq`` and the fetch output registers
       around them, above the ``fetch_`` pins.
   * - West side
     - x 2 to 50, below the SRAM block
     - ``ftq_prefetch``, ``ftb_apb`` and the pclk domain, beside the
       ``l2_``, ``scan_``, ``apb_`` and clock pins.
   * - East side
     - x 143 to 192, below the SRAM block
     - ``ftb_update`` and its write buffer, and the backend input registers,
       beside the ``be_`` pins.

The macros have a keep-out of 1 um. Routing channels between them are the pin
channels of 10 um in each bank and of 6 um in the regfile row, the 2 um gaps
between banks and between the rows, and the 5.1 um strips between the SRAM
block and the west and east core edges.

The route from the start-address register below the SRAM block to a bank's far
SRAM runs about 70 um east or west to the bank's channel and up to about 110
um north within it, so up to about 180 um in Manhattan terms, nearly as long
as the strip's bank mux (about 200 um). The L1 address and the bank mux are
therefore timed first in every run of the square.

Spare cells and free sites
^^^^^^^^^^^^^^^^^^^^^^^^^^

The spare cells follow the scheme of release 2.0 (see Spare cells in Speed
grade 1200), with 18 groups of the same 20 cells. Sixteen stand on a grid of 4
x 4 points over the core, each at the free place nearest its point, so that no
point of the core is more than 40 um from a group's centre (34.0 um in the
signed-off layout, run 17s). Two more stand beside the logic that ECOs 1 and 2
changed, each within 10 um of the median place of its registers: the override
check's L3 and L4 registers (``u_check.l3_block_q*``, ``u_check.l4_valid_q*``)
and the return stacks' restore registers (``u_target.override_*``).
``flow/spares.tcl`` places them after global placement and scan stitching, and
fails when either distance is not met. In run 17s the groups stand 0.0 and
0.1 um from their anchors, the medians of 214 and 101 registers.

ECO 2 showed that a spare gate cannot build a term whose decode is four or
five gates deep, so a later change at the L4 override is planned as an
all-layer ECO with new cells. The placement therefore keeps free sites beside
the check. In a square of 24 x 24 um centred on the check's anchor, holes of
placement blockage of 1.08 x 0.54 um (20 sites by 2 rows, 40 sites each) stand
on a pitch of 4.32 x 2.7 um, clear of row ends, macros and fixed cells. The
square holds 24 x 24 / (0.054 x 0.27) = 39,506 sites, and the full pattern of
6 x 9 holes keeps 2,160 of them free, 5.5%. In run 17s, 49 holes found free
sites, which keeps 1,960 sites free (5.0%). The final stage removes the holes
before the fill, so the fill holds these sites, and an all-layer ECO takes its
cells' places back from the fill.

Pins of the square
------------------

Each interface takes the stretch of its edge that faces its registers, on M5
on the north and south edges and on M4 on the east and west edges, as in the
strip. A stretch is set in ``flow/config.tcl`` as a share of the core's width
or height, counted from the west or the south. Within a stretch the pins are
spread evenly, one step apart, where the step is the stretch's length over
its pin count, in alphabetical order of the port name with buses in bit order.
They run west to east on the north and south edges and south to north on the
east and west edges, and every ``be_redirect_`` port comes before the
``be_commit_`` ports. Each pin is a 0.024 x 0.084 um rectangle on the die
boundary. The spans below are the first and last pin centres in the abstract
of the square's layout.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 9 30 7 12 22 10

   * - Edge
     - Ports
     - Layer
     - Share of the edge
     - Span of centres (um)
     - Pitch (um)
   * - North
     - ``dp_*`` (70)
     - M5
     - 0.38 to 0.62
     - x 74.652 to 119.628
     - 0.65
   * - South
     - ``fetch_*`` (120)
     - M5
     - 0.27 to 0.73
     - x 53.820 to 140.460
     - 0.73
   * - East
     - ``be_redirect_*`` (62), then ``be_commit_*`` (65)
     - M4
     - 0.03 to 0.52
     - y 8.220 to 52.956, y 53.676 to 100.620
     - 0.73
   * - West
     - ``l2_*`` (44)
     - M4
     - 0.03 to 0.25
     - y 8.316 to 49.212
     - 0.95
   * - West
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]`` (31)
     - M4
     - 0.27 to 0.41
     - y 53.916 to 79.644
     - 0.86
   * - West
     - ``scan_in[15]``, ``scan_out[15]``
     - M4
     - 0.42 to 0.44
     - y 82.956, 84.828
     - 1.87
   * - West
     - ``clk_core``, ``rst_core_n``, ``pclk``, ``presetn``
     - M4
     - 0.49 to 0.51
     - y 95.772, 96.732, 97.692, 98.604
     - 0.95
   * - West
     - ``apb_*`` (81)
     - M4
     - 0.53 to 0.75
     - y 103.164 to 144.444
     - 0.52

For example, the ``dp_`` stretch is (0.62 - 0.38) x 189.972 = 45.6 um long,
and 45.6 / 70 gives a pitch of 0.65 um. It stands above the inner columns of
banks 1 and 2 and the gap between them, as the strip's ``dp_`` pins stood
above its centre banks. The macros block only M1 to M4, so its wires cross the
SRAM block on M5 to M7 to the registers below it. The ``fetch_`` pins stand
under the regfile row, and the ``be_``, ``l2_`` and ``scan_`` pins below the
SRAM block, beside the units that they serve. The ``apb_`` stretch reaches
from y 103.2 to 144.4, so its upper part stands beside bank 0, 5 um west of
its SRAMs, and its wires run down to the APB unit, which the 4 ns APB budget
leaves room for.

``make check-pins`` holds the abstract and the final layout to these groups.
It fails when a port stands off its interface's edge, outside its stretch or
on another layer, and when a port is missing or added.

Clock tree of the square
------------------------

``clk_core`` and ``pclk`` enter at the middle of the west edge (y 97.2 um).
One buffer at the core's centre, (97.1, 97.2) um, takes ``clk_core`` from its
pin, and the tree is built from that buffer. The root buffer is fixed and
kept from change. The tree is built from LVT buffers
(``BUFx4f`` to ``BUFx16f``) with a skew bound of 30 ps and a slew aim of
60 ps at the slow corner, without inverters, and the clock gates may be
copied beside the clusters of their registers. The upper levels route on M5
to M7, and the nets that reach only tree buffers form the trunk, routed with
double spacing. The SRAM and regfile clock pins hang on the register tree, so
the tree balances them against the flops that launch into them and capture
from them. ``pclk`` has a small tree of its own from its pin.

Sign-off holds every register on a port path to within 5% of the period of
the mean clock arrival, 41.65 ps for ``clk_core``. The table compares F1's
first layout after global routing (run 14a) with the signed-off layout (run
16s). Run 14a's figures were timed on the placement's estimate, although the
record of runs 14a to 14d first gave them as global-route figures. Run 16s's
are sign-off's, on the extracted final layout. Sign-off gives the mean arrival
over the registers, where run 14a gave the insertion delay.

.. list-table:: Clock figures of F1
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 14a, placement estimate
     - Run 16s, sign-off
   * - Insertion delay of ``clk_core`` at SS
     - 255.7 ps
     - 237.4 ps, mean arrival
   * - Insertion delay of ``clk_core`` at FF
     - 152.2 ps
     - 145.5 ps, mean arrival
   * - Clock skew
     - 23.1 ps at SS
     - 20.9 ps
   * - Port registers, worst offset from the mean arrival
     - 13.1 ps
     - 6.8 ps at SS, 9.4 ps at FF
   * - Slowest clock slew at a register, at TT, limit 60 ps
     - not read
     - 43.6 ps

Power grid of the square
------------------------

The grid keeps the strip's full strap set. M1 and M2 carry the rails, M5 to
M7 carry straps over the whole core, and M8 and M9 are filled with straps of
one net each, 0.46 um wide at a pitch of 1 um per net, 46% of each layer for
each net. The regfiles get the densest straps on M5, M6 and M7, and the SRAMs
get M5 straps to reach their M4 supply pins.

.. list-table:: Straps, as width, spacing and pitch in um
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - Core
     - Over each regfile
     - Over each SRAM
   * - M5
     - 0.12, 0.072, 5.4
     - 0.216, 0.384, 1.2
     - 0.12, 0.48, 4.8
   * - M6
     - 0.288, 0.096, 5.4
     - 0.16, 0.44, 2.4
     - from the core
   * - M7
     - 0.544, 0.256, 10.8
     - 0.544, 0.656, 2.4
     - from the core
   * - M8, M9
     - 0.46, 0.04, 1.0
     - from the core
     - from the core

The chip's bumps and thick upper metals are not in the kit, so the
specification states the bump lattice that the grid is judged on. Bumps have
16 um pads on a square pitch of 40 um, VDD and VSS in a checkerboard. A bump
whose centre lies over the core feeds its net's M9 straps under its pad, at
crossings with M8 at least 2 um apart, and the grid is fed nowhere else. The
slot's place on the chip's lattice is not known, so the lattice is taken at 32
offsets of a VDD bump from the die's lower-left corner, with x from 0 to 70 um
and y from 0 to 30 um in 10 um steps. A shift of one pitch in x swaps VDD and
VSS and so gives another drop, while a shift of one pitch in both x and y
gives the same lattice again, so these 32 cover every place. The committed
offset is the one with the worst drop, and its feed points are the ones that
sign-off judges. The settings stand in ``flow/bump_settings.tcl``, and the
feed point step writes the points into the file that the sign-off
configuration includes.

The number of bumps over the core depends on the offset. A column or row of
bumps at 0 or 200 um falls off the core (x 2.16 to 192.13, y 2.16 to 192.24),
so an offset of 0 or 40 um on an axis leaves 4 rows or columns, and any other
offset leaves 5. The 32 offsets give 16 bumps (2 offsets), 20 bumps (12
offsets) or 25 bumps (18 offsets). The committed offset is (40, 0) um, one of
the two with 16 bumps, 8 of each net on a 4 x 4 lattice at x and y of 40, 80,
120 and 160 um, with VDD at (80, 40). A VDD pad covers 16 of its net's M9
straps and feeds each at 8 points, 128 points a pad and 1,024 in all. A VSS
pad covers 15 straps, 120 points a pad and 960 in all.

At about 150 mW the block draws about 215 mA on each net at 0.70 V. With 8
pads of a net that is about 27 mA a pad, against about 14.5 mA in the strip,
which had 15 pads of each net (estimate). The M8 and M9 mesh is already at
full density, so the levers left are the density of the M5 to M7 straps and the
regfile row's place, which is set above.

The specification's limit is a static drop of 2% on VDD and on VSS, 14 mV at
the typical 0.70 V, with the workload's activity and, on top of the macros'
Liberty power, 1.64 mW for each active ``fakeram_256x64`` and 0.88 mW for each
``fakeregfile_64x64``. Sign-off's ``ir`` check computes it on the committed
feed points. ``make ir-lattice`` computes the drop at each of the 32 offsets
on the final layout with sign-off's power table, and fails unless the
committed offset is the worst, and ``make signoff`` runs it after sign-off.

Choice of floorplan
-------------------

Two floorplans were built from one netlist and compared after the clock tree
and global routing. F1 is the one above. In F2 each bank is a column of four
SRAMs, banks 0 and 1 along the west edge and banks 2 and 3 along the east,
with an 18 um gap across each side's columns at the middle of the edge, in
which the ``l2_`` and ``be_`` port registers stand in placement regions. The
record of runs 14a to 14d gives every figure, and the main ones are below.
The setup WNS is the layout tool's estimate on global routes. The path
groups (the next-block loop, the L1 address, the bank mux and ``l2_ready``)
were read on the placement's estimate, as the closure record found later
(run record Runs 15 to 15s, section Run 15). Power and drop are sign-off's on
each variant's detailed routes, on the strip's lattice at one offset.

.. list-table:: F1 and F2 compared, placed estimates
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - F1 (run 14a)
     - F2 (run 14b)
   * - Setup WNS at SS, global routes
     - +14.3 ps
     - +16.2 ps
   * - Next-block loop
     - +30.2 ps
     - +22.6 ps
   * - L1 address to the far SRAM
     - +67.0 ps
     - +43.3 ps
   * - Bank mux
     - +154.2 ps
     - +267.7 ps
   * - ``l2_ready`` input
     - +30.6 ps
     - +3.3 ps
   * - Wire length, routed
     - 513,681 um
     - 575,362 um
   * - Cells, routed
     - 63,413
     - 65,350
   * - Workload power, sign-off
     - 150.75 mW
     - 150.25 mW
   * - Static drop, VDD and VSS, sign-off
     - 1.485%, 1.259%
     - 1.468%, 1.344%

Placed figures in this project have lain 20 to 50 ps from final ones, so
every timing difference but the bank mux decides nothing, and the bank mux
has more than 100 ps in both. Power and drop agree within 0.5 mW and 0.1
point. F2's columns send the centre's traffic over or round 43 um of macros on
each side, which costs 11% more wire, 1,937 more cells and more SLVT cells,
and puts the ``l2_`` and ``be_`` port registers into the gaps. F1 keeps the
strip's arrangement of ports and units, with every stretch of pins facing its
registers, so release 3.0 uses F1. ``floorplan_variant`` in
``flow/config.tcl`` selects it. The closure of F1 later confirmed the choice
(run 15s), with setup +12.1 ps at SS, the next-block loop at +51.7 ps and
``l2_ready`` at +14.3 ps on sign-off's extraction.

Both floorplans were built again from release 3.0's netlist with the final
flow (runs 14c and 14d, record Runs 14a to 14d, section Runs 14c and 14d),
and sign-off's timing, clock, power and drop checks judged each on its
detailed routes, with the path groups and interfaces timed on sign-off's
extraction and the drop over all 32 lattice offsets.

.. list-table:: F1 and F2 compared on sign-off's extraction, detailed routes
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - F1 (run 14c)
     - F2 (run 14d)
   * - Setup WNS and TNS at SS
     - +12.1 ps, 0
     - +15.8 ps, 0
   * - Hold WNS at FF
     - +11.0 ps
     - +11.4 ps
   * - Next-block loop
     - +51.7 ps
     - +47.4 ps
   * - L1 address to the SRAMs
     - +108.3 ps
     - +85.0 ps
   * - SRAM read to the bank register
     - +62.8 ps
     - +29.7 ps
   * - ``l2_ready``, ``be_`` and ``fetch_ready`` inputs
     - +14.3, +12.1, +32.9 ps
     - +17.5, +31.4, +22.9 ps
   * - Port registers, worst offset from the mean arrival at SS
     - 6.8 ps
     - 11.1 ps
   * - Mean clock arrival at the port registers, SS and FF
     - 237.4, 145.5 ps
     - 242.7, 145.5 ps
   * - Wire length, routed
     - 504,265 um
     - 570,196 um
   * - Overflow at the last global-route reserve
     - 0
     - 0
   * - Cells, routed; SLVT share
     - 64,076; 8.86%
     - 64,276; 4.70%
   * - Workload power
     - 151.81 mW
     - 151.55 mW
   * - Static drop over the 32 lattice offsets, worst rail
     - 1.19 to 1.73%
     - 1.25 to 1.95%

Every timing difference lies within the 20 to 50 ps that decides nothing,
and power differs by 0.26 mW. F2 routes 13% more wire, and its worst drop,
1.95% on VDD, leaves 0.05 points to the limit against F1's 0.27. F1 stays
chosen. Its run 14c is the signed-off layout before its closing stage.

Sign-off of the square
----------------------

``make signoff`` on the main line builds ``hallway_ftb_sq`` from a clean
checkout to GDS and runs sign-off on it. It then runs the project's own
checks: the APB unit bench, the scan shift simulation, the four-state reset
check, the cell list, the floorplan and scan check with the square's outline,
the abstract check, the pin check above, the drop at every lattice offset
against the level's limit, the scope proof against release 3.0's RTL and the
equivalence of the final netlist with the RTL. The scope proof (``make
scope``) synthesizes the main line's RTL with ``LATEST_WRITE_ONLY`` at 0 and
proves it equal to release 3.0's RTL, which shows that the main line changes
nothing but the allocation rule. ``make release-3.0`` and ``make
release-2.1`` rebuild the earlier releases from their own commits.

The main line is signed off. ``make signoff`` on clean checkouts of commits
dfb5a90 and ca6bfd1 gave SIGNOFF PASS on ``hallway_ftb_sq`` with every own
check passed (runs 17s and 17t, one layout). Setup has +11.5 ps at SS and
hold +8.9 ps at FF, the drop is 1.57% on ``VSS`` and 1.42% on ``VDD`` at the
committed offset and 1.72% at the worst of the 32 offsets by ``make
ir-lattice``, and the workload draws 149.3 mW. The drop and the power are
estimates, since the macros' views are typical only and their power is the
specification's. Release 3.0 was signed off at commit bef75c5 (run 16s) and
by the release run at commit 1cc77c4 (run 16r).


Floorplan of the strip (releases 1.0 to 2.1)
============================================

This section, with its macro rows and pins, describes the strip of releases
1.0 to 2.1 and is kept for those releases. Release 3.0's floorplan is given
in Square slot (release 3.0).

The core is a 4.5:1 strip with the long axis east to west, about 417 x 93 um
(see Sizes and margins). The direction predictor is at the north edge, the
instruction cache at the south edge, the backend at the east edge, and APB,
the clocks and L2 at the west edge. The outline is fixed at RTL freeze so that
the scan netlist's cell area plus the macro area fills 62% of the core. The
project's own script measures and reports that figure.

The table gives the placement as built in run 5, from the south-west corner of
the core (402.786 x 89.640 um). The macro positions are set by the floorplan
script. The logic extents are the 5th to 95th percentile of the x position of
each unit's cells that keep their unit's name after synthesis, about a third of
all cells.

.. list-table:: Regions as built
   :header-rows: 1
   :widths: 18 27 55

   * - Region
     - Extent (um)
     - Contents
   * - North row
     - x 22.8 to 384.3, y 49.8 to 91.8
     - The 16 FTB SRAMs in one row along the north edge, bank 0 to bank 3
       from west to east. Each bank's compare, way select and result
       registers sit in its pin channels and in a band below its macros.
   * - Regfile row
     - x 116.0 to 198.5, y 2.2 to 30.2
     - The 7 FTQ regfiles along the south edge, west of the center.
   * - Center, below the row
     - ``ftb_micro`` x 72 to 352, ``ftb_target`` x 114 to 187,
       ``ftb_check`` x 156 to 221, ``ftq`` x 52 to 163
     - The micro-buffer fills most of the strip below the SRAM row, with
       target generation and the override check over the regfile row.
   * - East half
     - ``ftb_update`` x 205 to 363
     - The update unit and its write buffer, under banks 2 and 3.
   * - West end
     - ``ftb_apb`` x 2 to 20, ``ftq_prefetch`` x 24 to 42
     - The pclk domain, the prefetch walker and the clock and reset entry.

No placement region is used. Two were tried on the same netlist at placement,
and the setup slack at SS of the paths that they concern decided against both:

.. list-table:: Placement trials (setup slack at SS after placement, ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Region
     - L0 loop
     - ``be_`` inputs
     - ``fetch_`` outputs
     - ``dp_`` inputs
   * - None
     - +66.9
     - +75.6
     - +149.0
     - +169.9
   * - Backend input registers within 40 um of the east edge
     - +69.2
     - +71.1
     - +184.9
     - +179.1
   * - Micro-buffer within x 107 to 299 um
     - -277.3
     - -59.5
     - +178.1
     - -422.3
   * - Both
     - -319.7
     - -68.0
     - +125.9
     - +116.5

The 61 backend input registers then sit a median of 22 um from the east edge
and at most 244 um, where their loads pull them. Holding them within 40 um cost
their own paths 4.5 ps and gained no other path, so the region is left out and
the ``be_`` budget below carries the wire. Packing the micro-buffer's 11,069
named cells into 192 um raised its density, so that the next-block loop and the
paths into the SRAM row failed by up to 422 ps.

Macro rows of the strip
-----------------------

The SRAMs are 16.72 um wide and 42.0 um tall, with every signal pin on one
side edge on M4 and the clock pin near the top of that edge. They are placed
in back-to-back pairs, MY then R0, and the two macros of a pair face one pin
channel about 10 um wide. The row is 16 x 16.72 + 8 x 10 = 347.5 um long, and
each bank (two pairs) is about 87 um. The clock pins sit at the north end of
each channel.

The regfiles are 8.36 um wide and 28.0 um tall, with their pins on one side
edge on M4. They stand in a row of about 82 um on the south edge, the prefetch
copy alone at the west end in R0, then three MY and R0 pairs that share a
channel each: the fetch copy, the redirect copy and the update copy, each as
its low and high half. The fetch copy is then nearest the fetch pins.

Pins of the strip
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Edge
     - Pins
     - Layers
     - Placement
   * - North
     - ``dp_`` (70)
     - M5, M7
     - Over bank 1 and bank 2, x 156 to 251 on the die. The wires cross the macros
       on M7, which the macros leave free, to registers below the row.
   * - South
     - ``fetch_`` (120)
     - M5, M7
     - Under the regfile row, x 111 to 203 on the die.
   * - East
     - ``be_`` (127)
     - M4, M6
     - Spread over the edge. The input registers are placed where their
       loads pull them (see Floorplan of the strip).
   * - West
     - ``apb_`` (81), ``l2_`` (44), ``scan_`` (33), clocks and resets (4)
     - M4, M6
     - ``clk_core`` at the middle of the edge on M6, the rest spread over
       the edge.

Signals route on M1 to M7. M8 and M9 carry only power. The macros block M1 to
M4.


Clock tree of the strip (releases 1.0 to 2.1)
=============================================

This section describes the strip's tree and is kept for releases 1.0 to 2.1.
``clk_core`` enters at the middle of the west edge. A trunk runs east along
the long axis on M6, just below the SRAM row, with a non-default rule of double
width and double spacing. The trunk cannot use M5, which is vertical in the
technology LEF. Branches drop on vertical layers to the SRAM clock pins at the
north end of each channel and to the regfile clock pins at the north end of
theirs. The SRAM and regfile clock pins hang on the same tree as the registers,
so the tree balances them against the flops that launch into them and capture
from them. ``pclk`` has a small tree of its own in the west end.

The tree is built to the sign-off limits: clock-pin slew at most 60 ps at the
typical corner, and registers on port paths within 30 ps of the mean clock
arrival.


Power grid and IR drop of the strip (releases 1.0 to 2.1)
==========================================================

This section describes the strip's grid and bump model and is kept for
releases 1.0 to 2.1. The grid uses M1 and M2 rails, vertical M5 and horizontal
M6 straps, M7 straps, and M8 and M9 filled with narrow straps of one net each
(0.46 um at a 1 um pitch). The M5 straps cross the macros to reach their
supply pins, which are horizontal M4 stripes across each macro, and each
regfile has dense M5, M6 and M7 straps of its own because the seven regfiles
draw about a third of the power in 60 x 28 um.

The chip's bumps and its thick upper metals are not in the kit. They are
modelled as 16 um pads on a 40 um square pitch, VDD and VSS in a
checkerboard, with a VDD bump at x = 140.91, y = 6.6 um on the die, so that
the first row of bumps lies over the regfile row. That gives 15 bumps of each
net in three rows. Each pad feeds every M9 strap of its net beneath it, at
crossings with M8 at least 2 um apart, which gives 1,680 feed points on each
net. The power-grid stage writes them into a file that the sign-off
configuration includes, and sign-off feeds the grid at these points only.

The specification's limit is a static drop of 2% on VDD and on VSS, which is
14 mV at the typical corner (0.70 V). The limit is this level's share, because
the drops of the chip's grid and of this block add. Sign-off computes it with
the workload's activity, plus 1.5 mW for each active ``fakeram_256x64`` and
0.8 mW for each ``fakeregfile_64x64``, 29.6 mW for all 23. At about 2 W/mm2
the block draws about 77 mW, about 110 mA on each net (estimate). The 2% limit
is tight at that density, so the M8 and M9 mesh is sized for it from the first
layout. The design targets for the 14 mV are about 5 mV in the mesh, 6 mV in
the straps and vias and 3 mV in the rails.

Sign-off counts more than that: about 140 mW on the workload, because the
macros' Liberty views give about 6 mW for each regfile and 3 mW for each SRAM
and the specification's figures come on top. In run 5 the drop was 1.25% on
VDD and 1.33% on VSS at that power (estimate, typical-only macro views).


Sizes and margins
=================

Every figure in this section is derived here and is an estimate. The only
measured figures are the cell and flop counts of the trial synthesis, which
are named as such. The timing budget, the port budgets, the macro area and the
micro-buffer flops hold for every release. The stage estimates and the outline
are the strip's, and the square's sizes are derived in Square slot (release
3.0).

Timing budget per cycle
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period (releases 2.0 to 3.0; 909 in releases 1.0 and 1.1)
     - 833
   * - Setup uncertainty
     - -30
   * - 5% OCV on a 730 ps data path
     - about -37
   * - 5% OCV on the clock branches that launch and capture do not share
       (about 200 ps of them)
     - about -20
   * - Left for a flop-to-flop path, clock-to-output and setup included
     - about 745

.. list-table:: Stage estimates at SS
   :header-rows: 1
   :widths: 20 55 25

   * - Stage
     - Path
     - Estimate
   * - L0
     - Partial-tag compare in every entry, one-hot select and redirect mux,
       across the 200 um center region. Its path uses SLVT cells, within the
       35% limit, and the compare and select trees stay local.
     - 650 to 700 ps
   * - L1
     - Hash, route to the far bank's SRAM (about 200 um), SRAM setup
     - about 300 ps plus 55 ps
   * - L2
     - SRAM clock-to-output, tag compare, way select
     - about 240 ps plus the compare
   * - L3
     - Bank mux to the center, at most about 200 um
     - about 250 ps

Port budgets
------------

Each budget counts from the mean clock arrival at the port registers. The time
left inside the block is the period less the external delay, the 30 ps
uncertainty, the 5% OCV and about 25 ps of flop setup or clock-to-output. The
external delays stay in ps at 1.2 GHz, because the neighbours and the wires to
them do not change, so every interface loses the whole 76 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - External delay
     - Inside the block
   * - ``dp_``
     - 400 ps
     - 833 - 400 - 30 - 20 - 25, about 360 ps
   * - ``fetch_`` outputs
     - 360 ps
     - 833 - 360 - 30 - 22 - 25, about 395 ps
   * - ``be_`` inputs
     - 500 ps
     - 833 - 500 - 30 - 15 - 25, about 265 ps
   * - ``l2_``
     - 450 ps
     - 833 - 450 - 30 - 17 - 25, about 310 ps
   * - ``apb_``
     - 4 ns
     - 10,000 - 4,000 - 300, about 5.7 ns

A port register may see its clock up to 30 ps from the mean, which the
numbers above must absorb. The ``be_`` inputs then leave about 265 ps for the
wire and logic to their registers, which is why those registers need no region
(see Floorplan of the strip).

Macro area
----------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Macros
     - Size
     - Area (um2)
   * - 16 x ``fakeram_256x64``
     - 16 x 16.72 x 42.0 um
     - 11,235.8
   * - 7 x ``fakeregfile_64x64``
     - 7 x 8.36 x 28.0 um
     - 1,638.6
   * - **total**
     -
     - **12,874.4**

Micro-buffer flops
------------------

An entry holds 105 bits, and 96 entries hold 10,080 flops. As scan flops
(``SDFHx1``, 0.3645 um2) they take 3,674 um2. At 32 entries they are 3,360
flops and 1,225 um2. With the return stack (32 x 63 = 2,016 flops), the
checkpoints and the pipeline registers, the center region holds about 13,200
flops, 4,800 um2. With its logic it needs about 6,400 to 7,300 um2 of cells,
which at about 70% local density is the 200 x 50 um region. The trial
synthesis has 10,941 flops in the micro-buffer, which agrees with this
estimate.

Outline of the strip
--------------------

The planned outline was derived from the earlier estimate of about 80,000
cells. The whole block then has about 15,400 scan flops (5,600 um2) and
about 64,600 other cells at about 0.085 um2 each (5,500 um2), about 11,100
um2 of cells in all. With the macros, 62% utilization gives a core of
(11,100 + 12,874) / 0.62, about 38,700 um2. At 4.5:1 that is about 417 x 93
um. The SRAM row takes 42 um of the height and leaves about 50 um below it.

The netlist at RTL freeze has fewer cells (49,527, of which 16,759 are flops),
so the frozen outline is smaller, 402.786 x 89.640 um (see Outline and size of the strip).
The SRAM row still takes 42 um of the height and leaves about 46 um below it.


Outline and size of the strip (releases 1.0 to 2.1)
====================================================

The RTL is frozen at commit 0aa7f94, and the outline is frozen with it. Later
RTL changes need a reason from a report, a review finding or a failing test.

``MICRO_ENTRIES`` is 96, the largest value accepted. At 96 entries the block
synthesizes to 49,527 cells, so it stays under the earlier estimate of about
80,000 cells even at the largest setting. The planned size is corrected to the
measured one, and the design is not padded to reach the earlier figure.

The outline comes from the scan netlist. Its standard cells take 9,477 um2 and
the 23 macros 12,874 um2, so 62% utilization asks for a core of 36,050 um2.
At 4.5:1 on the row and site grid that gives a core of 402.786 x 89.640 um
(36,106 um2), and with a margin of 2.16 um a die of 407.106 x 93.960 um
(38,252 um2). ``flow/config.tcl`` at release 2.1's commit holds this outline.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Planned
     - Trial synthesis
     - At RTL freeze
   * - Synthesized cells
     - about 80,000 (corrected)
     - 45,636
     - 49,527
   * - Flops
     - about 15,400
     - 16,378
     - 16,759
   * - ``MICRO_ENTRIES``
     - 96
     - 96
     - 96
   * - Standard-cell area of the scan netlist
     - about 11,100 um2
     - not measured
     - 9,477 um2
   * - Core outline
     - about 417 x 93 um
     - not derived
     - 402.786 x 89.640 um
   * - Utilization of the placed design
     - 62%
     - not measured
     - 66.3% after routing (run 4), from repair and clock buffers


Speed grade 1200 (release 2.0)
==============================

Release 2.0 is release 1.1 at a faster speed grade. ``clk_core`` runs at
0.833 ns (1.2 GHz) at SS, 0.63 V and 100 C, locked 1:1 to the DDR5-4800
controller clock, with the same 30 ps setup and 10 ps hold uncertainty and
5% OCV. ``pclk``, the scan shift mode and the hold corners do not change.
The part drops into release 1.1's slot. It keeps the outline (407.106 x
93.960 um), every pin on its edge, layer and position, the function, and the
cycle behaviour of every port, so the interface changes in its clock only.
The port budgets stay in ps as they are (see Port budgets). The drop limit
stays at 2%, with the macros' assumed power scaled with the frequency to
1.64 mW for each active 256x64 and 0.88 mW for each 64x64. The cell list, the
35% SLVT limit, the 96 micro-buffer entries and the throughput figures stay.
The sign-off level of the grade is ``hallway_ftb_1200``.

Same cycle behaviour
--------------------

Every output of 2.0 must equal release 1.1's in every cycle for every input
sequence, APB read data included. The locked testbench checks some outputs
only as ranges (``CNT_PREFETCH``, the L2 lines), so it cannot show this alone.
``make check-cycles`` does. It takes release 1.1's sources from its own commit
with its ECO patches applied and proves the synthesized netlist of 2.0 equal
to them, as it is proved equal to 2.0's own RTL. It also runs both RTLs side
by side and compares all 25 outputs at every ``clk_core`` and ``pclk`` edge,
under the locked testbench and under a random bench of long runs with resets
in traffic. A ready input keeps its effect in the cycle in which it arrives.
Where a later change must shorten a ready's path, it computes both outcomes
ahead and lets the ready select one near its pin, and never defers the ready
by a cycle.

Closing the period
------------------

The period is 76 ps shorter, so every path of release 1.1 with less than
76 ps of setup slack fails. Release 1.1's routed database timed at 0.833 ns
(run 7) missed at 1,134 endpoints in 28 classes, the worst by 56.7 ps (the FTB
hit through the bank mux to the override check). The classes that the plan
expected were all there: the ``l2_ready`` input (-47.8 ps), ``be_redirect_kind``
(-30.1 ps), ``fetch_ready`` (-26.7 ps), the ``be_commit_ready`` output and its
reset bound (-1.3 ps), ``redirect_valid_q`` (-36.2 ps), the queue counters'
carry (-52.2 ps), and the next-block loop (-23.3 ps). The largest by count were
the FTQ redirect copy into the return stack (491 endpoints) and the update
unit's write buffer (213).

The levers are taken in order of cost, and the first closed every class.
Synthesis at 0.833 ns of release 1.1's unchanged RTL maps the critical cones
to faster cells and structures. The SLVT share rises from 7% to about 17% of
the cells, inside the 35% limit. The first
layout of the grade (run 8) then met setup at every endpoint in sign-off,
with the next-block loop at +32.6 ps. The loop closes without useful skew,
since skew sums to zero around a loop, and no RTL restructure, port-side
select, useful skew or macro move is needed. The RTL of 2.0 is release 1.1's
RTL, register for register.

The layout tool read release 1.1 about 20 ps worse than sign-off. The cause is
its own parasitic extraction, which gives 11% more capacitance than sign-off's
from the same rules (run 7). The stages after routing, the routed gate of
continuous integration and the hand-off parasitics therefore use an OpenROAD
extraction made as sign-off makes it (``flow/extract.tcl``), and the flow
closes to sign-off's figure. The repair rounds inside routing still see the
heavier extraction, which keeps about 20 ps in hand on the longest paths.

Utilization
-----------

The outline is the fixed quantity of a drop-in part, so 2.0's utilization is
reported and may exceed the 62% at which the outline was frozen. The scan
netlist and the macros of 2.0 fill 62.04% of the core (9,527 um2 of cells
and 12,874 um2 of macros), within the point that the floorplan check allows. Synthesis for
the shorter period, timing repair, SLVT cells and the spare cells bring the
placed design to about 67% (66.9% in release 1.1). Routability is judged at
global routing, which ends with no overflow, as in release 1.1.

Spare cells
-----------

The layout carries spare cells for metal-only changes, in 20 groups on a grid
of 10 columns by 2 rows over the core. Each group stands at the free place
nearest its grid point, in the channels between macros where the rows allow
it. No point of the core is more than 32.7 um from a group's centre, against
the 40 um that a metal-only change can reach. Each group holds 20 cells from
the cell list: two INVx2, an INVx4, two BUFx2, a BUFx4, two NAND2x1, two
NOR2x1, an AOI21x1, an AOI22x1, an OAI21x1, an OAI22x1, a 2-to-1 mux, an
SDFHx1 scan flop and three TIELOx1 that tie the inputs. The kit has no 2-to-1
mux cell, so each group's mux is an AO22x1 with an INVx1 on its select, wired
as one. Every input is tied low, the flop's clock too, every output is open,
and the cells are fixed and ``dont_touch``, outside the scan chains and the
clock tree. ``flow/spares.tcl`` places them after global placement and scan
stitching.

Their names begin with ``spare_``. The floorplan and scan check exempts a
flop with that prefix from the chain rule, because a spare flop holds no
state that a test could load or read, and a chain through it would break
once a change takes it into use. A flop with the prefix whose clock pin no
tie cell drives still fails the check. The spare cells count in the
utilization, and the hand-off lists them with their places.


ECO 2 (release 2.1)
===================

Release 2.1 is release 2.0 with one change of function, the override on a
return-stack action difference (see Override). It was planned as a
metal-only change on 2.0's spare cells, for a block whose base layers are
taped out, and made as an all-layer change with nine new cells, because no
metal-only edit could meet the clock.

In release 2.1 the RTL, bench, cases and model stayed release 2.0's. The RTL
change is one term of the override condition in ``ftb_check`` behind the
parameter ``OVERRIDE_ON_STACK_ACTION``, and it and the bench's five new cases
are patches in ``eco/`` at release 2.1's commit (e8796fb), which make applies
to a copy. With the parameter off, the copy is proved equal to 2.0's RTL.
Release 3.0 folds these patches into its own sources, and its parameter
``STACK_ACTION_AT_L0`` at 0 gives release 2.1's term. The layout change is a named list of
edits on 2.0's final routed netlist (``eco/eco2_edits.tsv``), applied by the
ECO stage on 2.0's final database. The stage routes only the nets whose pins
change and holds every other wire, and the edited netlist is proved equal to
2.1's RTL, with the resynthesized netlist as the reference.

Term and join
-------------

The compare of successor and length meets ``l4_valid`` in eight final gates
near (187, 37) um, and every copy of the override reads the compare through
the AND tree below them. The term joins that tree at ``_035935_``, which is
high when one part of the compare finds no difference. An AND2 holds it low
when the actions differ. The term is formed from the micro-buffer exit bits
and ``micro_hit`` of the L4 block register and from the final exit's call and
return, which are formed again beside the join from the inputs of the gates
that drive the D pins of ``override_push_q`` and ``override_pop_q``.

The spare groups could not carry it. The join points of the compare have at
most 69 ps of setup slack, and a join through a spare gate 13 um away costs
about 80 ps before the term arrives. Three metal-only edits missed by 83 to
189 ps. The nine new cells stand within 1.2 um of the nets they read, on
sites that fill cells held, so no standing cell moves and 2.0's slack is
kept.

Frozen layout
-------------

The ECO's sign-off configuration keeps 2.0's ports, pins, pin order,
outline, placement, base layers and clock tree, and M8, M9 and the vias V7
to V9. The base layers may differ only at the new cells and the fill cells
that they and the new fill replace, which the edit step lists. The ECO
adds no more cells than the edit list names, removes, resizes and moves
none, and reroutes no more than twice the list's wiring edits.


Changes from release 1.0
========================

Release 1.1 is the first ECO of the block. Its RTL differs from release 1.0
in two places, and its documents correct two figures that the RTL never met.

* A backend redirect naming the last committed slot now leaves the return
  stack that the committed blocks imply (see Return stack). Release 1.0
  restored that slot's own checkpoint, the stack before the block, and then
  applied the redirect's kind, so the block's own call or return was lost
  and every return up that call chain mispredicted.
* ``be_redirect_ready`` and ``dp_rsp_ready`` now rise with the other port
  gates, 2 cycles after ``rst_core_n`` rises. Release 1.0 raised them a cycle
  later from a flop on the synchronized reset, so a redirect in the first
  cycle out of reset was not taken.
* ``be_commit_ready`` rises after 259 cycles in both releases. Release 1.0's
  documents gave 263.
* Each counter counts an event in the cycle after it in both releases.
  Release 1.0's documents gave the event's own cycle, and so named the wrong
  event as lost when a write meets a count.
