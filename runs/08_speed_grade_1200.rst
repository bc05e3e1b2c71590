Runs 8 to 10: release 2.0 closed at 833 ps
==========================================

Run 7 left 1,134 endpoints of release 1.1's routed database failing at 833 ps,
in 28 classes. These runs build release 2.0 from release 1.1's RTL, unchanged,
with the constraints at 833 ps, and close every class at its cause.

Runs 6b and 5b: releases 1.1 and 1.0 rebuilt from their own commits
--------------------------------------------------------------------

With the ECO folded into the main line, releases 1.0 and 1.1 are rebuilt from
their own commits. ``make release-1.1`` on a clean checkout of commit 4fb7659
checked out release 1.1's commit 552fa87 under ``build/releases/1.1`` and ran
its ``make signoff-eco1`` there, in 39 minutes::

    SIGNOFF PASS hallway_ftb-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    signoff-eco1: own checks and sign-off ended with status 0
    release 1.1: rebuild from 552fa8759c9bdc62642b37aa163e44e84c9b63e7 ended with status 0

Its ``8_eco1.def`` is byte for byte run 6's, and its figures are run 6's:
setup +19.3 ps at SS, hold +9.7 ps at FF, drop 1.33% at 139.6 mW, 48,123
synthesized and 62,878 placed cells, 347 cells added and 1,728 nets rerouted
by the ECO.

``make release-1.0`` on a clean checkout of commit 28f4800 (run 5b, 30
minutes) ran release 1.0's ``make signoff`` in a work tree of efa503e:
SIGNOFF PASS on ``hallway_ftb`` (28 passed), own checks status 0, with run 5's
figures (setup +23.8 ps, hold +9.7 ps, drop 1.33% at 139.5 mW, 48,003
synthesized and 62,548 placed cells). Its ``7_eco.def`` is byte for byte the
database that run 6b started its ECO from.

Run 8: synthesis at the new period
----------------------------------

The cheapest lever comes first. Release 1.1's netlist was mapped for 909 ps,
so every class of run 7 is a path that synthesis had no reason to make
faster. Synthesizing the same RTL for 833 ps gave 49,860 cells (1.1: 48,123)
and an estimate 4 ps inside the clock. The whole flow then ran unchanged at 8
threads. Global routing reached no overflow after the same reserve steps as
release 1.1 (254 tracks at the first step, against 150). Sign-off's timing
group on the routed database passed every slack item, and ``make
timing-classes`` on that run found the worst endpoint at +3.2 ps and only 31
endpoints under 15 ps, in four classes:

========================= ========= ======== ==========================================
Class (start to end)      Endpoints WNS (ps) Worst path
========================= ========= ======== ==========================================
``l2_`` in to u_prefetch  4         +3.2     ``l2_ready`` to ``walk_q[4]``
u_ftq to u_micro          25        +8.2     redirect copy read to ``stack_top_q[8]``
``fetch_`` in to u_ftq    1         +11.8    ``fetch_ready`` to the fetch copy's read enable
``l2_`` in to u_ftq       1         +11.8    ``l2_ready`` to the prefetch copy's read enable
========================= ========= ======== ==========================================

The next-block loop read +32.6 ps, against -23.3 ps in run 7, with no useful
skew. The SLVT share of the routed netlist rose to 16.75% of the cells (1.1:
7.07%). No RTL lever (restructure, a port-side select, a moved register) and
no useful skew or macro move was needed, so release 2.0 keeps every register
of release 1.1.

Run 9: spare cells
------------------

Run 9 added the 20 spare groups (``flow/spares.tcl``, after global placement)
and timed the result in sign-off (slack, clocks, electrical, power, ir,
placement, size, goals). Placement moved, so the figures moved a little:

============================== ============ ============ ============
Figure                         Run 7 (1.1)  Run 8        Run 9
============================== ============ ============ ============
Setup WNS at SS, func (ps)     -56.7        +3.2         +8.2
Setup TNS at SS, func (ps)     -16,300      0            0
Failing setup endpoints        1,134        0            0
Next-block loop (ps)           -23.3        +32.6        +38.8
Hold at FF (ps)                +9.7         not read     +11.4
Shift setup at SS (ns)         +5.23        not read     +5.15
Synthesized cells              48,123       49,860       49,837
SLVT share of cells            7.07%        16.75%       15.89%
Utilization, placed            66.9%        67.0%        67.2%
Workload power (mW)            139.6        not run      152.5
Static drop, VSS               1.33%        not run      1.38%
============================== ============ ============ ============

Run 7 is release 1.1 at 833 ps, so its hold, shift, cell and power figures are
those of release 1.1 at 909 ps. The layout tool read run 9's routed stage at
+9.6 ps setup and +8.7 ps hold on the sign-off-like extraction, so the ECO
stage on the routed database padded the hold ends under its 10 ps margin and
found nothing to repair for setup. The worst endpoints of run 9 are the
``l2_ready`` input into the prefetch walker's skid register and the FTQ
redirect copy into the return stack slots, both at +8.2 ps:

========================= ========= ======== ==========================================
Class (start to end)      Endpoints WNS (ps) Worst path
========================= ========= ======== ==========================================
``l2_`` in to u_prefetch  4         +8.2     ``l2_ready`` to ``u_output.skid_valid_q``
u_ftq to u_micro          34        +8.2     redirect copy read to ``g_stack[11]`` slot
========================= ========= ======== ==========================================

Run 10: make signoff from a clean checkout
------------------------------------------

``make signoff`` on a clean checkout of commit 1ebb21b rebuilt everything from
synthesis to GDS at 8 threads and ran the whole sign-off with ``--record`` and
the own checks, in 34 minutes. Its final DEF is byte for byte run 9's, and its
committed views rebuilt equal, so its timing and power figures are run 9's::

    SIGNOFF PASS hallway_ftb_1200: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff: own checks and sign-off ended with status 0

The lock was not applicable because the clean checkout has no locked files
beside it; the release run (run 10r) compares them. The whole run's figures:

================================ ==================================================
Figure                           Run 10
================================ ==================================================
Setup WNS at SS, func and shift  +8.2 ps (TNS 0); shift +5.15 ns
Hold at FF, func and shift       +11.4 ps (+30.3 ps at SS)
Next-block loop                  +38.8 ps
Port skew, clock skew, latency   9.3 ps, 19.4 ps, 307.7 ps
Synthesized, placed cells        49,837 and 64,996 without fill (1.1: 48,123 and 62,878)
Utilization                      67.2% placed (1.1: 66.9%); scan netlist 62.04%
SLVT share                       15.89% of the cells (1.1: 7.07%)
Workload power                   152.5 mW, of which 132.4 mW in the macros (1.1: 139.6 and 121.5)
Leakage (TT, sign-off's corner)  3.14 mW (1.1: 3.05 mW)
Static drop                      VDD 9.49 mV (1.36%), VSS 9.64 mV (1.38%)
DRC                              0 violations, 113,328 stock-rule markers not judged
LVS                              pass
Coverage                         lines 100%, branches 99.7%
Mutants                          28 of 30 (93.3%), control 17 of 20 (85%)
Throughput                       1,000, 1,000 and 1,000 per 1,000 cycles
================================ ==================================================

The own checks all passed: the APB slave's unit bench at 833 ps, scan shift
through the 16 chains (15 of 1,111 or 1,112 flops and one of 90), the
four-state reset check (8,092 samples on the RTL and on the final netlist,
none unknown), the cell list (0 outside, SLVT 15.89%), the floorplan and scan
check (120,373 checks, 20 spare flops outside the chains), the abstract check,
the pin comparison with release 1.1 (481 pins, the abstract byte for byte
release 1.1's), the cycle comparison with release 1.1 (both proofs
EQUIVALENT, lockstep under the locked bench and the random bench with 0
mismatches, 204 s) and the equivalence of the final netlist with the RTL.

Five mutants survive, the same as in release 1.1 but for one (20, 25, 91, 100
and 105, with the reasons in run 5's record). The bench is locked for this
release, so no test was added for them.

Run 10r: the release run
------------------------

``signoff run signoff/hallway_ftb_1200.toml --release`` ran in the project's
own checkout at commit 1d04244, which holds run 10's rows of
``runs/signoff.csv``, on run 9's database (byte for byte run 10's), in 27
minutes. It compared the locked files and the record too::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hallway_ftb_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Hand-off and stand-alone constraints
------------------------------------

``make handoff`` at commit 23f5f13 wrote 18 files from the final layout, the
spare cell list among them, with that commit in the manifest. ``make
compare-sdc`` then timed the layout with the project's and the stand-alone
constraints, each corner in its own session, on the hand-off parasitics,
which now come from the sign-off-like extraction:

* In the functional mode every group agreed within 0.5 ps at SS and FF, and
  the stand-alone constraints left no endpoint unconstrained. The plain timer
  read ``clk_core`` setup at +8.20 ps at SS, as sign-off does, where it read
  +0.1 ps against sign-off's +19.3 ps on release 1.1.
* In the shift mode with the kit's Liberty, both sets left 13,156 endpoints
  unconstrained, as on release 1.1, because the kit's clock-gate view passes
  no clock while its test enable is 1. With sign-off's copy of that view
  (``COMPARE_LIBERTY_RUN``) every group agreed within 0.3 ps and no endpoint
  was unconstrained.

What was not run
----------------

The ECO stage on the routed database repaired hold ends only, and no useful
skew, RTL change or macro move was tried, because none was needed.
