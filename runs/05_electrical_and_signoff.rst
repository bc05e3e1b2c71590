Run 5: electrical repair at its cause, the D1 netlist, and the whole sign-off
=============================================================================

Run 4's sign-off failed the electrical check on the scan-enable tree and on
the core reset port. This run repairs both in the flow, adds the ECO stage as
the last stage, takes the netlist with review finding D1 fixed, and runs
``make signoff`` from a clean checkout of commit 96e0406.

Cause and fix
-------------

Both modes hold ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``),
and the layout stages read the functional constraints. The timer then treats
the scan-enable net as a constant and computes no slew on it, so repair built
the tree once and later stages downsized a buffer of it (``rebuffer807``, an
INVx4 at placement, an INVx1 after routing) with 13 loads at 0.435 ns. The
layout stages now lift the case analysis after reading the constraints. The
port has no input delay, so its paths stay untimed, but repair sees the slew
of every net of the tree at every stage, and hold repair sees the scan paths.
The continuous-integration gate still reads the constraints as written.

``rst_core_n`` had a buffer after placement, which timing repair in the clock
tree stage removed to shorten the reset-gating path of the valid and ready
outputs. The placement stage now puts a buffer on every digital port that
``buffer_ports`` leaves without one, and marks every port net so that repair
keeps its buffer to the routed database.

The ECO stage (``7_eco``) is now the last stage that make runs. It repairs
slew, load and fanout, puts back any missing port buffer and pads only the
ends that miss setup or hold, then routes the changed nets. On this run it
found nothing to change. Sign-off, the own checks and the views read its
database.

Placement regions (review finding D3)
-------------------------------------

Four placements of the same netlist (the synthesized netlist of commit
7134f01, before the D1 change) were compared at ``3_repair``, at 4 threads,
with the layout tool's estimate at SS:

=============================================== ======== ============ ============== ===========
Region                                          L0 loop  ``be_`` in   ``fetch_`` out ``dp_`` in
=============================================== ======== ============ ============== ===========
None                                            +66.9    +75.6        +149.0         +169.9
Backend input registers within 40 um of east    +69.2    +71.1        +184.9         +179.1
Micro-buffer within x 107 to 299 um             -277.3   -59.5        +178.1         -422.3
Both                                            -319.7   -68.0        +125.9         +116.5
=============================================== ======== ============ ============== ===========

Without a region the 61 backend input registers sat a median of 22 um from the
east edge (90% within 131 um, the farthest 244 um), and the micro-buffer's
named cells spread from x 48 to 359 um. The backend region held every register
within 40 um and cost their own paths 4.5 ps, and the micro-buffer region
packed 11,069 named cells into 192 um, which failed the next-block loop and
the paths into the SRAM row. Neither is kept, and the plan's floorplan section
describes the placement as built.

Review finding D1
-----------------

The APB response word and its error bit no longer reset (commit 627525a), so a
core reset can no longer change them while the pclk side captures them. The
netlist changed with it (48,003 cells against 49,527, most of the difference
from synthesis laying out the micro-buffer anew), and equivalence, the whole
flow and sign-off were run again on it. The interface row for a reset during
an access now states the window that the synchronizers give (see the interface
specification, Accesses near a reset).

Results
-------

``make signoff`` on a clean checkout of commit 96e0406 rebuilt synthesis,
layout, the ECO stage, GDS and views in about 6 minutes and then ran the whole
sign-off command with ``--record`` and the own checks, 35 minutes in all::

    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS hallway_ftb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: own checks and sign-off ended with status 0

=============================== ===================== =====================
Figure                          Run 4 sign-off        Run 5 sign-off
=============================== ===================== =====================
Verdict                         FAIL (electrical)     SIGNOFF PASS
Electrical, slew at SS          13 pins, 0.435 ns     0 pins over 0.32 ns
Port buffers                    rst_core_n missing    every port
Setup WNS at SS, func           +36.9 ps (run 3s)     +23.8 ps, TNS 0
Hold at FF, func and shift      +9.1 ps               +9.7 ps
Static drop, VDD / VSS          1.24% / 1.27% (trial) 1.25% / 1.33%
Workload power                  139.5 mW              139.5 mW
DRC / LVS                       not finished / pass   0 / pass
Coverage, lines / branches      100% / 99.4%          100% / 99.4%
Mutants, all / control          27 of 30 / 15 of 20   27 of 30 / 17 of 20
Synthesized cells               49,527                48,003
Placed cells, utilization       63,176, 66.3%         62,548, 66.8%
=============================== ===================== =====================

Items from ``report.json`` of the release run below, whose figures equal run
5's (run 5's own folder was emptied by that run)::

    slack       setup/func/SS   0.023844 ns (at least 0), u_apb.u_core.u_queue_counters.counts[0] to counts[31]
    slack       hold/func/FF    0.009692 ns (at least 0), u_micro.g_entry[17] contents[76] to g_entry[18]
    slack       setup/shift/SS  5.231 ns (at least 0), apb_penable to u_apb.u_slave.hold_data_q[5]
    electrical  slew/func/SS    0 pins over; worst hold18269/A 0.22 ns (at most 0.32)
    electrical  slew/shift/SS   0 pins over; worst hold18269/A 0.22 ns (at most 0.32)
    ir          drop/VDD        1.2451 % (at most 2), 8.72 mV at u_ftq.u_update_lo.u_ram (180.004, 16.08)
    ir          drop/VSS        1.3304 % (at most 2), 9.31 mV at _064238_ (160.812, 27.54)
    lvs         opens           0 of 64380 nets open

The own checks in the same ``make signoff`` passed: the APB unit bench, scan
shift through all 16 chains (15 of 1,111 to 1,112 flops and one of 90), the
four-state reset check on the RTL and on the final netlist (8,092 samples
each, no unknown output or gate enable), the cell list (0 instances outside,
SLVT 6.8%), the floorplan and scan check (120,333 checks), the abstract check
of the committed views against the final DEF, and equivalence of the final
netlist with the RTL (EQUIVALENT in both steps).

The deck ran on 82 of the die's 410 windows, as sign-off samples them, and the
112,069 markers in the 18 rules that stock blocks also break were not judged.
LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck,
and the 23 macros are black boxes without layout. Timing through the macros
and the drop at the macros are estimates, since their views are typical only.

Six mutants survive, and no input sequence that the specification allows
reaches any of them, by reasoning on the RTL (not proved by a tool):

* 20, a bit of the return stack top's reset value: the first backend redirect
  after a reset restores the stack top before any return can read it.
* 25, ``l3_lookup_q`` stuck at 1: only a core reset of exactly one cycle could
  show it, and a reset pin must stay low for at least 2 cycles.
* 28, ``restart_valid`` stuck at 1 in the hold term: it needs a stall while
  the loop is idle, which cannot happen.
* 91, the round-robin ``|invalid`` stuck at 0: the pointer wraps to the same
  entry after the 96 allocations that fill the buffer, and only a reset
  invalidates entries.
* 100, the exit-type condition of ``taken``: only a commit of an always-taken
  exit with ``be_commit_taken`` at 0 reaches it. The interface now states that
  such a commit is not allowed.
* 105, bank 3's tag capture held on: the extra capture changes the tag only in
  cycles after which bank 3 did no read, so its hit is 0 and the tag unused.

Both bars pass.

Release run
-----------

``signoff run --release`` then ran on the same build, in a checkout of commit
efa503e, which adds only ``runs/signoff.csv`` to 96e0406. It ran every check
again, the record among them, in 26 minutes::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS hallway_ftb: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff`` on that build wrote the 17 files of the hand-off with a
manifest that names commit efa503e. Two builds of the same layout give GDS
files that differ byte for byte, so the manifest's checksum of the GDS holds
for that build only. No other file of the hand-off was seen to differ.

