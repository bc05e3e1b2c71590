Allocation fix on the square part
=================================

The update unit's allocation rule kept a block out of the FTB for good once
an old write of its own was among its last 8 writes, even after a later
write had put another block into that set and way or written the way
invalid. In a loop that makes no other FTB write the 8 never moved on, and
the block missed the FTB and was redirected by the backend on every pass.
This record covers the fix, its tests and proofs, the new layout (run 17),
its sign-off from clean checkouts (runs 17s and 17t), the release run (run
17r) and the drop limit that ``make ir-lattice`` now holds every offset to.

Cause and fix
-------------

The compare with the recent writes (``older_duplicate``,
``oldest_duplicate`` and ``duplicate`` in the update unit) matched a record
on its set and start tag alone. The block specification's Allocation rule
and the reference model said the same. A record now counts only while it
is the latest of the 8 to its set and way. Each write that enters the
buffer ends the older records of its set and way, and a write that
invalidates a way ends them without counting itself, so the way is free for
the way choice. The compare stays registered in the stage before the write
buffer. A per-way record of the older matches (four registers) lets the
buffer's input stage cancel a match whose record the write entering in
between has ended. The rule, the reference model and the interface's rows
on two allocations changed with the RTL (commit 41b18f0). The parameter
``LATEST_WRITE_ONLY`` at 0 gives the earlier rule, for the scope proof.

Tests
-----

The testbench file is fixed by the specification, so the cases use only the
record kinds that it reads and run on their own through ``+test=case``
(commit dfb5a90). A first version added a record kind to the bench, which
sign-off's lock check refused, and was replaced.

``alloc_way_reused`` fills the four ways of set 0 with A, B, C and X in a
loop of 129 other jump blocks. C's target switch rewrites way 2, X's exit
switch rewrites way 3, and an interrupt sends the path once through T, a
fifth block of the set. The set's writes are then C2 X3 T0 A1 B2: B takes
C's way while C's own write is among the last 8, and C misses. The loop in
which the fault was first seen rewrote C three times and added X by C's
first move. One rewrite and an interrupt in place of the moves show the same
fault with the bench's record kinds.

``alloc_way_invalidated`` calls C (set 0) from the trained loop. C is
allocated in way 1, its target switch to a far block writes way 1 invalid,
and its exit switch to a return makes it near again, so it misses with its
own allocation among the last 8. Where the fault was first seen, C was
rewritten near, then far, then moved back, which needs three target changes.

===================== ============================================ ==========================
Case                  Earlier rule (``LATEST_WRITE_ONLY`` at 0)    Committed RTL
===================== ============================================ ==========================
alloc_way_reused      BENCH FAIL at C, position 910 (cycle 5802)   BENCH PASS, 138 FTB writes
alloc_way_invalidated BENCH FAIL at C, position 1035 (cycle 6333)  BENCH PASS, 121 FTB writes
===================== ============================================ ==========================

Both fail with ``D2 recent FTB write at every position ... length 15,
expected 4`` in Verilator and in the simulator, the first failing check ending
the run. The bench has no check name of its own for the new rule, so both
use that of review row D2, which also covers the recent writes. The case
in which one block looks up twice before its first write lands
(``dup_self_loop``) still passes on both rules with 2 FTB writes. ``make
model`` leaves the 57 earlier cases unchanged.

Mutants
-------

Sign-off's mutant check on run 17s caught 27 of 30 mutants and 17 of 20
control mutants, as on release 3.0, but the draw changed with the RTL.
Mutant 28 was set aside by sign-off's rule and drawn again, and mutant 5
was new and survived::

    note: survivor 5 (all): rtl/ftb_update.sv:336: u_update.c4_set_q[4] inverted in 'recent_q[0].set == c4_set_q', in the logic of u_update.newest_cancels (Yosys's $eq, pin B, bit 4 of 10)

It sits in the cancel of a match that the write entering the buffer in
between has ended, which neither allocation case reaches. The case
``alloc_way_rewritten`` (commit ca6bfd1) reaches it: the four ways of set
0x200 hold P, Q1, Q2 and Q3, a new block C is allocated in P's way 0, P's
next pass hits way 0 with a changed exit and rewrites it, and C's next
pass, which looked up before its write landed, misses again with its
commit on the cycle after P's. C must be allocated again. The case takes
commits in batches of 8, since at a batch of 1 or 2 the two commits are
not on consecutive cycles; prints in a copy of the update unit showed the
two decisions one cycle apart and ``newest_cancels`` at 1. With the
mutation applied, and with the earlier rule, both simulators stop at C's
third pass::

    BENCH FAIL: D2 recent FTB write at every position, case alloc_way_rewritten, block 00000000034ffffe at position 90: exit type 0, expected 1 (cycle 1089, 907554)

On the committed RTL it passes (127 cycles from position 90 to 213, 1
override, 0 redirects, 52 FTB writes). The counts alone would not catch the
mutant, which allocates C one pass later and makes as many writes.

In run 17t (below), with the new case, the check caught 28 of 30 mutants and
17 of 20 control mutants. The five survivors left are survivors of release
3.0 (20, 25, 91, 100 and 105), and ``make prove-mutants`` proved them and
mutant 28 again on the main line's RTL at commit 9d3ed8e, 12 proofs passing.
That commit adds the per-way match register to the invariant of the update
copy's proof, whose induction step failed without it (``Temporal induction
failed!``, UNKNOWN).

Scope
-----

``make scope`` proves the main line's RTL with ``LATEST_WRITE_ONLY`` off
equal to release 3.0's RTL (commit 041d51d), and the copy's synthesized
netlist equals release 3.0's byte for byte::

    scope: the two netlists are equal byte for byte
    scope: PASS, the main line with LATEST_WRITE_ONLY off equals release 3.0's RTL (56 s)

``make scope-cases`` shows the main line differing from release 3.0's RTL
(exit 1) at exactly 209 points, all in the update unit: the write decision
(``be_commit_ready``, ``count_q``, ``tail_q``, ``shifted_q``, the buffer
entries' enables and way bits) and the records of the last 8 writes, with
the four per-way match registers cut into inputs (418 s). Before the
expected registers and points were set, the same run failed on both, as it
should.

Drop limit in make ir-lattice
-----------------------------

``make ir-lattice`` failed only when the committed offset's drop was below
the worst offset's. It now reads the level's ``ir_drop_pct`` and fails when
any offset's drop on either rail is over it, or when no limit is given
(commit ec3771d). ``make ir-lattice-cases`` showed both failures on run
17's final layout with sign-off's power table, in 70 seconds::

    ir_lattice: FAIL the offset (0.000, 0.000) VDD 1.68% is over the limit of 1.00%
    Error: ir.tcl, 16 ir: no drop limit in LAYOUT_IR_LIMIT_PCT; the Makefile takes it from the level's ir_drop_pct
    ir-lattice-cases: every case failed as expected

Run 17: the layout
------------------

The flow ran unchanged from synthesis to ``7_eco`` at 8 threads in the main
work tree, in 5 minutes 12 seconds. Synthesis gave 48,714 cells with 16,774
registers (release 3.0's RTL gives 49,384 and 16,770 in the same tool run),
global routing left no overflow, and ``7_eco`` added 13 hold buffers and no
setup repair. Its extraction read +5.6 ps setup and +10.2 ps hold, and
sign-off's slack, clocks, electrical, power and drop checks on it (run 17q,
10 minutes) passed with +11.5 ps setup and +8.9 ps hold.

Runs 17s and 17t: make signoff on a clean checkout
---------------------------------------------------

``make signoff`` on a clean clone of commit dfb5a90, with an empty build
folder and an empty home folder, built the main line from synthesis to GDS
at 8 threads, ran sign-off with ``--record`` and then the own checks, in 24
minutes 35 seconds (run 17s). Its netlist and final DEF are byte for byte
those of run 17::

    SIGNOFF PASS hallway_ftb_sq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    ir_lattice: PASS, every one of the 32 offsets is within 2.00% and the committed offset (40.000, 0.000) is the worst
    scope: PASS, the main line with LATEST_WRITE_ONLY off equals release 3.0's RTL (56 s)
    signoff: own checks and sign-off ended with status 0

============================ ==================================================================
Check                        Result
============================ ==================================================================
Setup at SS                  +11.5 ps in func (``be_redirect_valid`` to ``redirect_addr_q[45]``),
                             +5.236 ns in shift, TNS 0
Hold at FF                   +8.9 ps in func and shift (``l2_ready`` to the prefetch copy's
                             read enable)
Port-register skew           9.8 ps at SS, 9.1 ps at FF, limit 41.7 ps, 560 registers
Clock                        mean arrival 315 ps at SS, 238 ps at TT, 195 ps at FF; slew 41.7 ps
Electrical                   0 pins over a limit, every port buffered
Static drop                  VDD 1.42%, VSS 1.57% at the committed offset (40, 0) um
Power                        149.3 mW on the workload, leakage 3.05 mW at TT
DRC, LVS                     0 violations (258 rules, 80 of 400 windows); LVS clean, 0 opens
Size                         48,691 synthesized cells, 16,774 registers, 70,578 placed
Outline                      die 194.292 x 194.400 um, 37,770.4 um2, ratio 0.9994
Coverage, mutants            lines 100%, branches 99.72%; 27 of 30 and 17 of 20 (run 17t:
                             28 of 30)
``sim-apb``                  pass
``check-scan``               11 chains of 1,112 flops, 4 of 1,113 and one of 90, each shifted,
                             0.09% apart
``check-reset``              8,092 samples on the RTL and on the final netlist, none unknown
``check-cells``              0 instances outside the list, SLVT share 6.53%
``check-floorplan``          pass, 134,558 checks, 61.92% of the core
``check-abstract``           pass, 481 ports match in direction, use, layer and location
``check-pins``               pass, 479 signal ports in 8 groups, 5,765 checks
``ir-lattice``               pass, worst of the 32 offsets (40, 0) um at 1.72%, range 1.31 to
                             1.72%, none over 2.00%
``scope``                    pass, four proofs exit 0, the two netlists byte for byte equal, 56 s
``equiv`` (final)            equivalent, with the synthesized netlist as reference
============================ ==================================================================

``make interface-slack`` and ``make timing-classes`` on run 17s's sign-off
folder found no failing endpoint and the next-block loop at +49.4 ps. The
worst setup slack by interface is ``be_`` +11.5, ``l2_`` +27.7 and
``fetch_`` +31.9 ps, and the worst hold is ``l2_ready`` at +8.9 ps.

``make signoff`` on a clean clone of commit ca6bfd1, which adds
``alloc_way_rewritten``, passed in the same way in 23 minutes 59 seconds
(run 17t). Its final DEF and its recorded figures equal run 17s's, which
are committed in ``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 951 s
    SIGNOFF PASS hallway_ftb_sq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    scope: PASS, the main line with LATEST_WRITE_ONLY off equals release 3.0's RTL (59 s)
    signoff: own checks and sign-off ended with status 0

Run 17r: the release run
------------------------

``signoff run signoff/hallway_ftb_sq.toml --release`` in the main work tree
at commit 686a9fb, which holds run 17s's recorded figures, on run 17's
layout, ran the release bars in 17 minutes. The lock compared the
project's copies of the locked files, the limits of ``hallway_ftb_sq_lp``
and the unchanged testbench among them, and the record held every figure to
runs 17s and 17t::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hallway_ftb_sq: 30 passed; not applicable: frozen, antenna, levels, faults

The release run sets no mutant aside, so its draw keeps mutant 28
(``restart_valid`` stuck at 1 in the restart hold), which survives as in
release 3.0: 27 of 30 and 17 of 20 caught, with mutant 5 caught and the
six survivors of release 3.0 (20, 25, 28, 91, 100 and 105) left, each
proved unable to change a port by ``make prove-mutants``.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit dfb5a90 with no home folder set
passed in 9 minutes. The gate read the routed stage::

    gate: setup_slack_ps 7.2
    gate: hold_slack_ps 8.6
    check_flow: PASS (0 failing)

The same run on a clean clone of commit 6a2ad7e, which adds the records
and the case that catches mutant 5, passed in 10 minutes 15 seconds with
the same gate figures.


Against release 3.0
-------------------

================================ ============ ============
Figure                           3.0 (16s)    main (17s)
================================ ============ ============
Setup at SS (ps)                 +12.1        +11.5
Hold at FF (ps)                  +11.0        +8.9
Next-block loop (ps)             +51.7        +49.4
Mean clock arrival at SS (ps)    237          315
Clock skew at the registers (ps) 20.9         31.3
Wire length (um)                 504,265      554,814
Synthesized cells                49,361       48,691
Placed cells                     64,076       70,578
Cell area (um2)                  11,176       11,556
SLVT share                       8.86%        6.53%
Workload power (mW)              151.8        149.3
Worst drop, sign-off             1.58%        1.57%
Worst drop, lattice              1.73%        1.72%
================================ ============ ============

The RTL adds four registers and a few gates, and synthesis gave 670 cells
fewer than for release 3.0's RTL, so the layout is a new draw of the same
flow rather than an edit of release 3.0's. It routed 10% more wire and
placed 10% more cells, most of them buffers that repair added after
routing, and its clock tree reaches the registers 77 ps later at SS. The
tree builder put the tree's first buffer 61 um south of the root at the
core's centre, so every branch starts there, which would explain part of
it. The cause was not traced further. Port budgets count from the
mean arrival, so the ports are not affected, but the block's views carry
the longer insertion delay (see the integration notes, Insertion delay).
The flow was not changed to pull the tree back, since the layout met every
check.

Not run or not checked
----------------------

The commit messages from 41b18f0 on were reworded after the runs, to keep
the tools' names to their bindings, and this record names the reworded
commits, each of which holds the tree that its run built. The layout was
built at 8 threads only, with no other seed. The timing through the macros,
their power and therefore the drop are estimates, because their views are
typical only and their power is the specification's. Sign-off's DRC deck ran
on 80 of the die's 400 windows. Lock and the recorded figures were not
applicable in the clean runs, which had no locked files beside them, and
were checked by the release run 17r in the main work tree. ``make signoff``
in the main work tree with the earlier views (before commit e954f93) failed
sign-off's ``rebuilt`` check on the two Liberty views, as it should, and was
stopped before its end. The two allocation cases show the fault with the
bench's record kinds, not in the loops where it was first seen, and
``alloc_way_rewritten`` rests on the bench's commit timing, which no check
of its own holds. ``make compare-sdc`` in the shift mode with the kit's
Liberty fails as in release 3.0 (13,156 unconstrained endpoints), and its FF
input hold group now differs by 2.18 ps as well.
