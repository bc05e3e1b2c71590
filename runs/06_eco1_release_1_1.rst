Run 6: ECO 1, the return stack after a redirect naming the last committed slot
==============================================================================

Release 1.0 is signed off and handed off. A reading of its RTL against the
plan and the interface found one functional fault (review finding E1) and
three places where the documents and the RTL disagree by a cycle (E2 to E4).
This run builds their fixes as the block's first ECO, on 1.0's final routed
database, and signs it off under its own configuration
(``signoff/hallway_ftb_eco1.toml``) with ``make signoff-eco1`` on a clean
checkout of commit 1b63cbe.

Failing cases on release 1.0
----------------------------

Each check was written first from the specification and run on 1.0's RTL.
The bench stops at its first failure, and the E2 check fails at the first
reset of every run on 1.0, so the E3 and E1 logs come from copies of the bench
with the earlier checks relaxed. The E1 case of the review (a call, its commit,
then an interrupt naming the committed slot) failed as follows on 1.0, in run
test=directed_b::

    BENCH FAIL: E1 return stack after a redirect naming the last committed slot, case e1_first_call,
      block 000054000025924c at position 125: next 0000000000000000, expected 000054000025810c
    BENCH FAIL: E1 ... case e1_first_call, block 000054000025924c at position 125: backend redirect
      needed 1, expected 0

With failures made non-fatal, the same run gave 50 such lines over the five E1
cases (the call with and without a block queued after it, a committed return
alone and in the cycle of its commit, and kinds 0 to 7 naming the last
committed slot). The other three::

    BENCH FAIL: E2 ready after reset: dp_rsp_ready 0 and be_redirect_ready 0 must be 1 from 2 cycles
      after the core reset pin rose, they are low 2 cycles after it (cycle 37)
    BENCH FAIL: E3 commit ready after reset: be_commit_ready rose 259 cycles after the core reset pin
      rose, expected exactly 263
    bench: MISS: E4 counter cycle: a read performed 1 cycles after an event of CNT_REDIRECT returns
      00001000, expected 00001001
    bench: MISS: E4 write meets an event: a write performed 0 cycles after an event of CNT_REDIRECT
      leaves 00003001, expected 00003000

The patch
---------

The changes are patches in ``eco/``, which make applies to a copy of the tree
in ``build/eco1/tree``:

* ``01_return_stack.patch`` (E1). On a redirect naming the last committed
  slot, the FTQ reads the checkpoint of the next slot when that slot was
  written after the block was last resolved, and otherwise the block's own
  checkpoint with its own push or pop. Seven new flops keep the newest block's
  push, pop and length and whether the next slot still holds its after-state.
* ``02_ready_after_reset.patch`` (E2). ``be_redirect_ready`` and
  ``dp_rsp_ready`` are the port gate itself, and two flops go.
* ``03_bench.patch``. The E1 cases in the reference model and the bench, and
  exact checks of E2, E3 and E4. E3 and E4 changed the documents only.

Synthesis of the patched copy gives 48,123 cells and 16,764 registers (1.0:
48,003 and 16,759).

The ECO stage
-------------

``scripts/eco_cones.py`` compares the fan-in cone of every endpoint between
1.0's and the ECO's synthesized netlists. Synthesis restructures much of the
netlist for a small change, so 5,859 of 36,537 endpoints differ in structure.
Biased random runs found 21 that differ in function, and a proof showed the
other 5,838 equal except 2 more. The 23 changed endpoints are the two redirect
copies' read addresses, the register of the backend redirect, the reset
checkpoint flag, the redirect kind and length registers of the target unit,
and the two ready ports, together with 7 new and 2 removed registers. Their
cones hold 242 cells (235 gates and 7 flops), which set the ECO's goals.

``flow/eco_function.tcl`` then works on 1.0's final database: it copies those
cones in under the prefix ``eco1_``, sweeps the gates left without loads,
places the new cells with every standing cell locked, stitches each new flop
into the chain beside it, repairs the new paths, routes the touched nets
again, fills and checks. The layout tool's own timing of the stage, at SS for
setup and FF for hold in the functional mode (``8_eco1_summary.rpt``):

=================== ============ ============ ===============
Step                Setup (ps)   Hold (ps)    Setup, new paths
=================== ============ ============ ===============
1.0's database      +13.0        +10.4        n/a
Placed              -610.0       +1.0         -610.0
Repaired            +1.5         +9.9         +9.6
First route         -42.9        +10.4        -42.9
Repaired, routed    -0.7         +10.4        +48.3
=================== ============ ============ ===============

The placed cones first sat far from the redirect copies on the south edge, and
repair before and after the first route closed them. The one path left at
-0.7 ps in the layout tool's extraction does not pass through the new cells,
and sign-off reads the whole design at +19.3 ps (below). The stage took 138 s,
83 s of it detailed routing, with 0 router violations and 0 wiring faults.

Results
-------

``make signoff-eco1`` on a clean checkout of commit 1b63cbe rebuilt 1.0's
layout (its ``7_eco.def`` equal byte for byte to run 5's), the ECO stage and
the views, and ran sign-off with ``--record`` and the own checks, in 40
minutes::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS hallway_ftb-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    signoff-eco1: own checks and sign-off ended with status 0

The lock check had nothing to compare in that checkout. It passes in the
release run below.

=============================== ===================== =====================
Figure                          Run 5 (release 1.0)   Run 6 (release 1.1)
=============================== ===================== =====================
Verdict                         SIGNOFF PASS          SIGNOFF PASS, frozen
Setup WNS at SS, func           +23.8 ps, TNS 0       +19.3 ps, TNS 0
Setup WNS at SS, shift          +5.23 ns              +5.23 ns
Hold at FF, func and shift      +9.7 ps               +9.7 ps
Static drop, VDD / VSS          1.25% / 1.33%         1.25% / 1.33%
Workload power                  139.5 mW              139.6 mW
DRC / LVS                       0 / pass              0 / pass (0 of 64,710 nets open)
Coverage, lines / branches      100% / 99.4%          100% / 99.7%
Mutants, all / control          27 of 30 / 17 of 20   27 of 30 / 17 of 20
Synthesized cells               48,003                48,123
Placed cells, utilization       62,548, 66.8%         62,878, 66.9%
Scan chains (clk_core)          1,111 to 1,112        1,110 to 1,114
=============================== ===================== =====================

Frozen figures against 1.0's final database, with their goals: 347 cells
added (at most 484), 17 removed (at most 242), 0 resized (at most 242), 0
moved, 1,728 nets rerouted (at most 1,936). Of the added cells, 194 are the
copied gates, 7 the new flops and 146 the repair. The removed cells are the 2
dropped flops and 15 gates and buffers of the old cones. Ports, pins, pin
order, outline, placement and clock tree are unchanged apart from the listed
flops.

Slack of the changed endpoints, worst over each group, from sign-off's timing
of run 5 and run 6 (functional mode, setup at SS, hold at FF, in ps):

=========================================== ========= ========= ======== ========
Endpoints                                   Setup 1.0 Setup 1.1 Hold 1.0 Hold 1.1
=========================================== ========= ========= ======== ========
Redirect copy read address (both halves)    +227.9    +127.2    +43.5    +42.5
``be_redirect_ready`` (from ``rst_core_n``) +81.2     +147.0    n/a      n/a
``dp_rsp_ready`` (from ``rst_core_n``)      +87.1     +300.6    n/a      n/a
``redirect_valid_q``                        +140.3    +59.0     +31.5    +75.1
``u_ftq.checkpoint_reset_q``                +162.6    +78.6     +50.3    +60.7
``u_target.redirect_kind_q``                +704.3    +120.2    +30.1    +106.8
``u_target.redirect_length_q``              +607.2    +168.6    +35.9    +72.0
New FTQ flops (7)                           n/a       +164.0    n/a      +43.4
=========================================== ========= ========= ======== ========

The whole design lost 4.5 ps of setup. The worst path, from ``u_main.ftb_hit``
to ``u_check.micro_write_data[90]``, does not pass through the new cells but
starts on a net that the copied cones now also load (fanout 1 to 3, 3.5 to
5.1 fF), and one new flop hangs on the clock leaf that launches it. It went
from +32.2 ps in run 5 to +19.3 ps.

The own checks in the same run passed on the ECO's database and the patched
sources: the APB unit bench with the E4 cases, scan shift through all 16
chains (15 of 1,110 to 1,114 flops and one of 90), the four-state reset check
on the patched RTL and the final netlist (8,092 samples each), the cell list
(0 outside, SLVT 7.07%), the floorplan and scan check (120,353 checks), the
abstract check, and equivalence of the ECO's final netlist with the patched
RTL (EQUIVALENT in both steps).

Mutants 20, 25, 28, 91, 100 and 105 survive, the same six as in run 5, for the
reasons given there. None lies in the changed logic.

Release run
-----------

``signoff run signoff/hallway_ftb_eco1.toml --release`` then ran on the same
layout (rebuilt byte for byte in the working checkout) at commit f6db65b,
which adds only run 6's rows of ``runs/signoff.csv`` to 1b63cbe. It ran every
check again in 34 minutes, with the lock compared and the record checked::

    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS hallway_ftb-eco1: 31 passed; not applicable: antenna, levels, faults

Continuous integration (``.ci/run`` on a clean clone of f6db65b with an empty
home folder) passed in 22 minutes, the ECO's lock, design and bench checks,
its stage through detailed routing with its gate, and its equivalence with the
patched RTL among them.

Hand-off
--------

``make handoff`` on run 6's build, in a checkout of the release commit
552fa87, wrote the 17 files of the hand-off from ``8_eco1`` with a manifest
that names that commit. Its LEF and Liberty views equal the committed ones in
``views/eco1/``.

The stand-alone constraints, whose writer this ECO corrects, were compared
with the project's on the ECO's layout (``make compare-sdc``; worst slack in
ps and endpoints, the kit's Liberty, at SS)::

    group          check      project    ends  stand-alone    ends difference
    clk_core       setup         0.09   36178         0.09   36178       0.00
    input          setup        22.98     578        23.63     578       0.65
    output         setup        76.64     276        76.64     276       0.00
    clk_core       hold         37.36   36178        37.36   36178       0.00
    output         hold        121.92     276       121.23     276      -0.69
    unconstrained endpoints: project 2 (0 with no bound), stand-alone 0 (0 with no bound)
    compare_sdc: PASS, every group within 2.0 ps and no unconstrained endpoint

FF and the shift mode (with sign-off's copies of the Liberty) passed as well,
every group within 0.7 ps. The same comparison fails on release 1.0's
stand-alone constraints. A plain timer with the kit's Liberty reads the worst
``clk_core`` setup at +0.09 ps where sign-off reads +19.3 ps, a gap that was
not analysed.

Release 1.0 after the ECO (run 5a)
----------------------------------

``make signoff`` on a clean checkout of commit 7e94f27, which holds the ECO,
rebuilt release 1.0 from its unchanged sources and signed it off again in 32
minutes::

    SIGNOFF PASS hallway_ftb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff: own checks and sign-off ended with status 0

The record rewrote ``runs/signoff.csv`` with 1.0's figures unchanged.

What was not checked
--------------------

* The bench drives one redirect at a time, so a redirect naming the last
  committed slot one cycle after another redirect is covered by a directed
  RTL check of the change (10 cases, run outside the bench) and not by the
  bench.
* A predictor response in the first cycle out of reset is taken by the RTL,
  but nothing at the ports shows whether it was.
* The patched bench was run in Verilator (sign-off's bench, gatesim, coverage
  and mutants) and not in the four-state simulator.
* A block whose micro-buffer and FTB exits differ only in their stack action,
  with the same next address and length, is not overridden, so the loop's
  stack misses that push or pop until the next redirect. This was seen by
  reading the RTL, is unchanged from 1.0, and has no test.
* The deck ran on 82 of the die's 410 windows, and 114,189 markers in the
  18 rules that stock blocks break were not judged. Timing through the macros
  and the drop at them are estimates (typical-only views).
