=============================
HALLWAY-FTB integration notes
=============================

HALLWAY-FTB (``hallway_ftb``) predicts the fetch blocks of a server core's
decoupled front end and queues them for fetch, the L2 prefetcher and the
backend. It is one flat hard block on ASAP7 at 1.2 GHz with 23 memory macros,
and you place one per core between the direction predictor to the north and the
instruction cache to the south.

The ports, handshakes and registers are specified in the HALLWAY-FTB interface
specification, and the function, floorplan and clocking in the HALLWAY-FTB
block specification. These notes describe release 2.1, which is release 2.0
with one change of function made on its layout (ECO 2, see Changes from release
2.0). The sections after that one describe release 2.0, and hold for release
2.1 except where that section says otherwise, because ECO 2 keeps every
standing cell, pin and view format of release 2.0 and adds nine cells inside.
Release 2.0 is the 1.2 GHz speed grade of release 1.1. Its RTL is release 1.1's, synthesized and laid out afresh for a
``clk_core`` period of 0.833 ns in release 1.1's outline, with every pin where
it was and with spare cells for metal-only changes. Figures are from run 10,
which ran ``make signoff`` on a clean checkout of commit 1ebb21b, or from the
layout that it built. A figure marked as release 1.1's comes from run 6, from
run 6b, which rebuilt release 1.1 from its release commit 552fa87 and gave run
6's figures, or from run 5 where release 1.1 kept release 1.0's layout. Such a
figure was not measured again on release 2.0. It is given where release 2.0
keeps what it describes, or as the reference for a change. Any figure without
a run is the specification's or a setting of the flow.

Release 2.1 is signed off at 1.2 GHz: run 13s, ``make signoff`` on a clean
checkout of commit cfe83c9, gave SIGNOFF PASS at the ECO's sign-off level
``hallway_ftb_1200-eco2``, frozen included, and its own checks passed. Release
2.0 is signed off as well. Run 10 gave SIGNOFF PASS at the sign-off
level ``hallway_ftb_1200`` in every check that applies to it, and the project's
own checks that ``make signoff`` runs after sign-off passed as well: the APB
unit bench, the scan shift simulation, the four-state reset check on the RTL
and the final netlist, the cell-list, floorplan and abstract checks, the pin
and cycle comparisons with release 1.1, and the equivalence of the final
netlist with the RTL. What sign-off does not cover is listed under What was not
checked.


Changes from release 2.0
========================

Release 2.1 is release 2.0 with ECO 2. A block whose micro-buffer exit and
confirmed exit differ only in their return-stack action now overrides, as the
HALLWAY-FTB interface specification, section Release 2.1, states. You see one
more ``dp_flush`` pulse and one more ``CNT_OVERRIDE`` count for each such
block, and its corrected successor follows five cycles after it, as after any
override. The returns that follow such a block no longer cost a backend
redirect. Nothing changes at the pins: the abstract is release 2.0's (and so
release 1.1's) byte for byte, the clock stays at 0.833 ns, and no port's
timing moved by more than 0.1 ps (see Slack by interface in release 2.1).

The change was planned for the spare cells and made with nine new cells
instead, because no join through a spare gate met the clock (runs 12a to
12c). Every standing cell of release 2.0 keeps its master, place and
orientation. The new cells stand on sites that fill cells held, within
1.2 um of the cells they read, near (188, 37) um: two AND3 (SLVT), three AND2,
two NOR2 and one AO222. No spare cell is used, so all 20 groups stay free and
no core point lies more than 32.7 um from one. The layout of release 2.1
differs from release 2.0's on 24 of 42 GDS layers, from a geometric XOR of the
two streams layer by layer (``make eco-metal-masks``, run 13s): the base
layers of the new cells (GCut, Active, LIG, LISD, V0, SDT, SLVT and LVT, and
the cells' pin text on the well and P_SUB pin layers), M1 to M7 and V1 to V6.
M4 to M7 change because the stage routes each changed net afresh on M2 and M3,
so the upper wires that some of them had are gone. The
base layers change only under the new cells and the fill around them, and
M8, M9 and the vias V7 to V9 do not change. Load the new netlist, timing
views, parasitics and GDS.

Slack by interface in release 2.1
---------------------------------

The worst port slack of each interface at 0.833 ns, timed by ``make
interface-slack`` on run 13s's sign-off database, parasitics and libraries
with the project's constraints, each mode and corner in a session of its own.
It equals release 2.0's (run 10) in every entry but the hold of the ``dp_``
inputs, which lost 0.1 ps. The new cells change internal paths only: the
override's worst endpoint (``restart_ptag[5]``) went from +32.1 to +11.9 ps
and the micro-buffer write data lost up to 23.7 ps, and the block's worst
setup slack stays +8.2 ps at ``l2_ready``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Setup at SS, input to register (ps)
     - Setup at SS, register to output (ps)
     - Hold at FF, input to register (ps)
     - Hold at FF, register to output (ps)
   * - ``dp_``
     - func
     - +69.7 (``dp_rsp_tag[4]``)
     - +92.9 (``dp_req_addr[37]``)
     - +25.9 (``dp_rsp_tag[5]``)
     - +72.0 (``dp_req_tag[4]``)
   * - ``dp_``
     - shift
     - +5636.6 (``dp_rsp_tag[4]``)
     - +5659.9 (``dp_req_addr[37]``)
     - +25.9 (``dp_rsp_tag[5]``)
     - +72.0 (``dp_req_tag[4]``)
   * - ``fetch_``
     - func
     - +31.7 (``fetch_ready``)
     - +86.9 (``fetch_valid``)
     - +31.4 (``fetch_ready``)
     - +57.5 (``fetch_next_addr[42]``)
   * - ``fetch_``
     - shift
     - +5558.7 (``fetch_ready``)
     - +5613.9 (``fetch_valid``)
     - +31.4 (``fetch_ready``)
     - +57.5 (``fetch_next_addr[42]``)
   * - ``be_``
     - func
     - +28.5 (``be_redirect_ftq_index[1]``)
     - +56.5 (``be_commit_ready``)
     - +18.3 (``be_commit_taken``)
     - +108.1 (``be_commit_ready``)
   * - ``be_``
     - shift
     - +5695.5 (``be_redirect_ftq_index[1]``)
     - +5723.5 (``be_commit_ready``)
     - +18.3 (``be_commit_taken``)
     - +108.1 (``be_commit_ready``)
   * - ``l2_``
     - func
     - +8.2 (``l2_ready``)
     - +65.0 (``l2_valid``)
     - +20.5 (``l2_ready``)
     - +62.1 (``l2_line_addr[37]``)
   * - ``l2_``
     - shift
     - +5625.1 (``l2_ready``)
     - +5682.0 (``l2_valid``)
     - +20.5 (``l2_ready``)
     - +62.1 (``l2_line_addr[37]``)
   * - ``apb_``
     - func
     - +5145.8 (``apb_penable``)
     - +5407.1 (``apb_pready``)
     - +12.0 (``apb_pwdata[24]``)
     - +52.6 (``apb_prdata[23]``)
   * - ``apb_``
     - shift
     - +5145.8 (``apb_penable``)
     - +5407.1 (``apb_pready``)
     - +12.0 (``apb_pwdata[24]``)
     - +52.6 (``apb_prdata[23]``)
   * - ``scan_``
     - func
     - +43.2 (``scan_in[12]``)
     - +155.8 (``scan_out[7]``)
     - +16.2 (``scan_in[15]``)
     - +59.6 (``scan_out[15]``)
   * - ``scan_``
     - shift
     - +5569.1 (``scan_in[15]``)
     - +5528.2 (``scan_out[15]``)
     - +16.2 (``scan_in[15]``)
     - +59.6 (``scan_out[15]``)

Changes from release 1.1
========================

Only the clock changes for you. ``clk_core`` runs at 0.833 ns (1.2 GHz), locked
1:1 to a DDR5-4800 controller clock, with the same 30 ps setup and 10 ps hold
uncertainty as before. The port budgets stay in ps as they were, so the block
keeps 76 ps less of each cycle and your side keeps its budgets. Every output
equals release 1.1's in every cycle for every input sequence, as the
HALLWAY-FTB interface specification, section Release 2.0, states. Run 10's
cycle comparison (``make check-cycles``) proved the synthesized netlist equal
to release 1.1's RTL and ran both RTLs side by side under the testbench and 12
random runs of 100,000 cycles with 0 mismatches.

The abstract is release 1.1's, byte for byte. It has the same outline, the same
481 pins on the same edges, layers and places in the same order, and the same
supply straps. ``make check-pins`` compares every pin of the built abstract
with release 1.1's (``views/release_1.1/hallway_ftb.lef``) and passed in run 10
with all 481 pins. You can drop release 2.0 into release 1.1's place without
changing your floorplan, routing or power grid.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``clk_core``
     - 0.909 ns (1.1 GHz), locked 1:1 to DDR5-4400
     - 0.833 ns (1.2 GHz), locked 1:1 to DDR5-4800
   * - Abstract and pins
     - 481 pins
     - the same file (run 10)
   * - Timing views, netlist, parasitics, GDS
     - from release 1.1's layout
     - new, from run 10's layout
   * - Spare cells
     - none
     - 20 groups of 20 cells (see Spare cells)
   * - Workload power at TT
     - 139.6 mW (run 6)
     - 152.5 mW (run 10, see Power)

Everything else stays as in release 1.1: ``pclk``, the scan shift mode, the
resets and their timing, the bump model and its feed points, the macros and
their places, the cell list and the files of the hand-off, to which the spare
cell list is added. Load the new timing views, netlist, parasitics and GDS,
because the logic inside was synthesized and laid out again.

If you come from release 1.0, note that release 1.1 changed two behaviours at
the ports. A backend redirect that names the last committed FTQ slot leaves
the return stack that the committed blocks imply, and ``be_redirect_ready``
and ``dp_rsp_ready`` rise with the other ready outputs, 2 cycles after
``rst_core_n`` rises. The HALLWAY-FTB interface specification, section Changes
from release 1.0, lists these with two corrected figures.


Hand-off views
==============

``make handoff`` builds every view from the final database of release 2.1,
stage ``8_eco2`` (ECO 2 on release 2.0's stage ``7_eco``), and gathers them in
``build/handoff/``. It runs whatever stages are out of date first, from
synthesis to the GDS. Run 13s's hand-off, at commit 557b543, holds 18 files.
``make release-2.0`` and ``make release-1.1`` rebuild those releases from their
own commits, if you need their views again. Every
view that carries timing is written in a session of the layout tool that loads
one corner alone, because with both corners loaded the fast view would take the
slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - File in ``build/handoff/``
     - View
     - Corner
   * - ``hallway_ftb.gds``
     - Layout with the standard cells merged in. ``fakeram_256x64`` and
       ``fakeregfile_64x64`` are empty cells of those names, because the kit
       has no layout for them.
     - none
   * - ``hallway_ftb.v``
     - Flat netlist of the final layout with the scan ports and chains,
       without fill and tap cells
     - none
   * - ``hallway_ftb.lef``
     - Abstract (see Abstract)
     - none
   * - ``hallway_ftb_SS.lib``
     - Timing view, functional mode
     - SS, 0.63 V, 100 C
   * - ``hallway_ftb_FF.lib``
     - Timing view, functional mode
     - FF, 0.77 V, 0 C
   * - ``hallway_ftb_SS.spef``, ``hallway_ftb_FF.spef``
     - Parasitics of the final layout, extracted with the kit's rules as
       sign-off extracts them (``flow/extract.tcl``)
     - SS, FF
   * - ``hallway_ftb_func_SS.sdc``, ``hallway_ftb_func_FF.sdc``
     - Stand-alone constraints of the functional mode (see Port timing budgets)
     - SS, FF
   * - ``hallway_ftb_shift_SS.sdc``, ``hallway_ftb_shift_FF.sdc``
     - Stand-alone constraints of the scan shift mode
     - SS, FF
   * - ``scan_chains.json``
     - Order of every scan chain (see Scan)
     - none
   * - ``spare_cells.tsv``
     - Every spare cell with its group, master, place and orientation (see
       Spare cells)
     - none
   * - ``cell_list.py``, ``cells/``
     - The script that derives the yield-approved cell list from the installed
       libraries, and the lists that it wrote for this build
     - none
   * - ``manifest.tsv``
     - Every file above with its size, its SHA-256 and the commit it was
       built from
     - none

The repository holds the scripts and constraints that build these files, but
no GDS, netlist or parasitics. The abstract and the two Liberty views are also
committed in ``views/``, and sign-off rebuilds them and compares them with the
committed ones. Release 2.0's were committed with commit 1ebb21b, and run 10
found its own rebuilt views equal to them. The committed files begin with the
project's own title line and name no tool, date or path, so a rebuild from the
same database gives the same bytes.

Each Liberty view is timed from ``constraints/func.sdc`` without its
``set_driving_cell`` line, so its arcs count no driver at the pins and your
timer adds your own. The views carry the 5% derates of the block constraints.
The memory macros have a typical-corner view only, derated by 10%, so every arc
whose path passes through one is an estimate. The ``comment`` attribute in the
header of each view says so. The views hold the functional mode only, with
``scan_en`` held at 0, and no path inside the block.

ASAP7 has one set of extraction rules, so the SS and FF parasitics hold the
same wires and the corners differ in the cells only. Release 1.1's parasitics
came from the layout tool's own extraction, which gives about 11% more
capacitance from the same rules (run 7). Release 2.0's come from the
extraction that sign-off uses, so they are lighter than release 1.1's for the
same wire.


Abstract
========

The abstract is a ``CLASS BLOCK`` macro of 407.106 x 93.960 um, the die of the
outline frozen for release 1.0 (run 5) and kept since. Signal pins lie on the
die boundary on M4 (east and west edges) and M5 (north and south edges).
``VDD`` and ``VSS`` are pins on M9 (see Power). Obstructions cover the whole
outline on M1 to M8 and on the threshold-voltage implant layers. M9 holds only
the supply pins and is left open, so that your grid can land on them through
V9.

``make check-abstract`` compares the built abstract with the DEF of the final
database. It checks the size against the die, every port's name, direction,
use, layers and shapes, that the supply pins lie on M9 alone, that M1 to M7 are
obstructed over the whole outline, and that no obstruction covers a supply
pin. ``make check-abstract-cases`` shows it failing on eight edited copies of
the abstract, among them a moved pin and a missing port. In run 10 it passed on
the final database, with all 481 ports and 402 supply shapes on M9 for each
net.

``make check-pins`` holds the built abstract to release 1.1's. It fails on a
pin that has moved, changed its edge, layer or size, or is missing or added,
on a changed pin order or outline, and on changed supply shapes. ``make
check-pins-cases`` shows it failing on eight edited copies of the abstract.


Pins
====

Each interface has its own stretch of the edge that faces its neighbour. The
pins are 0.024 x 0.084 um rectangles. Within a stretch they are spread evenly
in alphabetical order of the port name. They run west to east on the north and
south edges and south to north on the east and west edges, and on the east
edge every ``be_redirect_`` port comes before the ``be_commit_`` ports. The
table gives the span of pin centres in um from the lower-left corner of the
die, with the block unrotated. These are release 1.0's pins (run 5), which
releases 1.1 and 2.0 keep, as run 10's pin comparison shows. The abstract
gives the exact position of every pin.

.. list-table::
   :header-rows: 1
   :widths: 20 32 8 7 21 12

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - Direction predictor
     - ``dp_*`` (70)
     - north
     - M5
     - x 155.916 to 251.196
     - 1.38
   * - Fetch
     - ``fetch_*`` (120)
     - south
     - M5
     - x 111.276 to 203.148
     - 0.77
   * - Backend redirect
     - ``be_redirect_*`` (62)
     - east
     - M4
     - y 4.284 to 45.612
     - 0.68
   * - Backend commit
     - ``be_commit_*`` (65)
     - east
     - M4
     - y 46.284 to 89.676
     - 0.68
   * - L2 prefetch
     - ``l2_*`` (44)
     - west
     - M4
     - y 4.236 to 27.372
     - 0.54
   * - Scan, ``clk_core`` chains
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]`` (31)
     - west
     - M4
     - y 27.900 to 44.028
     - 0.54
   * - Clocks and resets
     - ``clk_core``, ``rst_core_n``, ``pclk``, ``presetn``
     - west
     - M4
     - y 46.332, 46.764, 47.196, 47.676
     - 0.45
   * - Scan, ``pclk`` chain
     - ``scan_in[15]``, ``scan_out[15]``
     - west
     - M4
     - y 50.124, 51.036
     - 0.91
   * - Configuration (APB)
     - ``apb_*`` (81)
     - west
     - M4
     - y 52.572 to 89.772
     - 0.47


Clocks
======

``clk_core`` (0.833 ns) and ``pclk`` (10 ns, asynchronous to ``clk_core``)
enter at the middle of the west edge. ``clk_core`` must be locked 1:1 to the
DDR5-4800 controller clock, so that the crossings to the uncore stay
synchronous. The block is timed with an uncertainty of 30 ps for setup and
10 ps for hold on ``clk_core``, and 300 ps for setup and 10 ps for hold on
``pclk``. The jitter of your clocks must fit inside these figures.

Inside the block, a trunk runs east along the strip on M6 just below the SRAM
row, and branches drop to the registers and to the clock pins of the 23
macros, which hang on the same tree. ``pclk`` has a small tree of its own at
the west end.

Clock latency in the Liberty views
----------------------------------

Each Liberty view carries the insertion delay of the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core`` and
``pclk``, tabled over the input slew. The clock-to-output, setup and hold arcs
of the data pins count from the clock pin with the tree included. A timer that
reads these views therefore places the registers inside at their real arrival,
and you add no latency of your own for the block. Give your clock tree builder
the insertion delay from the views, so that it starts the branch to the block
that much earlier than the branches to its neighbours.

The rising-edge values below are those of the views committed with commit
1ebb21b, which run 10 built again from its layout and found equal to the
committed ones. The early value is the earliest register with the early
derate, and the late value the latest with the late derate. Release 2.0's
tree is 9 to 16 ps slower at SS than release 1.1's, whose views (run 6) give
261.6 and 304.4 ps for ``clk_core`` at 0 ps slew, so give your tree builder the
new figures.

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Clock
     - Corner
     - Early at 0 ps slew (ps)
     - Late at 0 ps slew (ps)
     - Early at 20 ps slew (ps)
     - Late at 20 ps slew (ps)
   * - ``clk_core``
     - SS
     - 277.8
     - 313.2
     - 283.6
     - 319.1
   * - ``clk_core``
     - FF
     - 173.3
     - 202.0
     - 177.7
     - 206.4
   * - ``pclk``
     - SS
     - 47.9
     - 51.5
     - 53.7
     - 57.3
   * - ``pclk``
     - FF
     - 30.2
     - 32.7
     - 34.3
     - 36.8

The pin capacitance of ``clk_core`` is 2.45 fF at SS and 2.91 fF at FF, and
that of ``pclk`` 5.63 fF and 6.08 fF, from the same views.

Skew at the port registers
--------------------------

The port budgets count from the mean clock arrival at the registers inside the
block, so a port register that sees its clock early or late against that mean
takes the difference from your side of the budget. Sign-off requires every
register on a port path to see its clock within 5% of the period of the mean
at every corner, which is 41.65 ps for ``clk_core`` and 500 ps for ``pclk`` in
the functional mode. The table gives run 10's figures in the functional mode,
as sign-off measured them with the block constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 16 36

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Port registers
     - Furthest port register from the mean (ps)
   * - ``clk_core``
     - SS
     - 307.7
     - 555
     - 7.8
   * - ``clk_core``
     - TT
     - 233.5
     - 555
     - 8.7
   * - ``clk_core``
     - FF
     - 191.9
     - 555
     - 9.3
   * - ``pclk``
     - SS
     - 79.5
     - 83
     - 0.5
   * - ``pclk``
     - TT
     - 56.4
     - 83
     - 0.5
   * - ``pclk``
     - FF
     - 43.9
     - 83
     - 0.5

The slowest clock slew at a register is 40.9 ps at TT, within sign-off's
60 ps (run 10, release 1.1: 39.1 ps in run 6b).

Each stand-alone SDC states, in the comment above its port delays, the mean
early and late arrival over all registers and the range of the registers on
port paths, measured on the database that it was built from. It counts the
midway point between the early and late arrival, so its means differ from the
table by a few ps (296.6 ps against 301.7 ps for ``clk_core`` at SS on release
1.0's layout, run 5). The stand-alone constraints of release 2.0 were not
built in run 10, so their means were not compared with these.


Port timing budgets
===================

Each interface has one budget from the specification, which applies to its
inputs and outputs alike. The budget counts from the mean clock arrival at the
registers inside the block (the reference edge), with a minimum external delay
of 0.

* For an input, your path from the launching clock to the pin may take at most
  the budget after the reference edge, and the input must not change before the
  reference edge.
* For an output, your path from the pin to the capturing register, with its
  setup time, may take at most the budget before the next reference edge. Its
  shortest delay must cover the capturing register's hold time and any lateness
  of its clock against the reference edge.

The block meets the rest of the cycle, which is the period less the budget and
the setup uncertainty. The budgets are those of release 1.1, so the block's
share of each ``clk_core`` cycle is 76 ps shorter than it was.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Budget (ps)
     - Inside (ps)
     - Clock
   * - ``dp_``
     - 400
     - 403
     - ``clk_core``
   * - ``fetch_``
     - 360
     - 443
     - ``clk_core``
   * - ``be_``
     - 500
     - 303
     - ``clk_core``
   * - ``l2_``
     - 450
     - 353
     - ``clk_core``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 450
     - 353
     - ``clk_core``
   * - ``apb_``
     - 4,000
     - 5,700
     - ``pclk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4,000
     - 5,700
     - ``pclk``

The scan budgets in the functional mode are set by the block constraints and
not by the specification. The ``clk_core`` chains take the L2 budget of the
west edge, and the ``pclk`` chain the APB budget. In the shift mode every port
has 4,000 ps, 40% of the 10 ns shift cycle.

The block is timed in both modes with a ``BUFx2_ASAP7_75t_R`` driving every
input and 5 fF on every output, in its constraints and in its sign-off
configuration alike. The Liberty views give the real pin capacitance and the
output delay as a function of load, so your timer uses your own drivers and
loads.

The clock pins meet the root buffer of their trees, and the two address bits
``apb_paddr[1:0]``, which the block does not read, meet nothing. Every other
port meets exactly one buffer inside the block, which timing repair keeps
through to the routed database, so the pin capacitance and the drive of a port
do not depend on the logic behind it. Sign-off's electrical check found no
port that meets logic without a buffer between (run 10).

Run 10 passed sign-off's slack check on every path in both modes at SS, TT
and FF. Its worst setup slack is +8.2 ps at SS, on the input path from
``l2_ready`` to the prefetch walker's output register, and its worst hold
slack +11.4 ps at FF, on a scan path inside the block. Release 1.1 had +19.3 ps
and +9.7 ps (run 6). The worst path starts at ``l2_ready``, so the block has
only 8.2 ps in hand behind the L2 budget, and an ``l2_ready`` later than
450 ps after the reference edge is the first path to fail.

Slack by interface
------------------

The table gives the worst slack at the ports of each interface in both modes,
setup at SS and hold at FF, with the port where it occurs, timed on run 10's
database at 0.833 ns. ``make interface-slack`` builds the table in
``build/interface_slack/table.rst`` from the folder of a sign-off run, which is
``build/signoff/hallway_ftb/`` unless you name another with ``INTERFACE_RUN``.
Release 2.0's sign-off level writes ``build/signoff/hallway_ftb_1200/``, so
run 10's table was made with
``make interface-slack INTERFACE_RUN=build/signoff/hallway_ftb_1200``. It
times the database, the SS and FF parasitics and the libraries of that run
with ``constraints/func.sdc`` and ``constraints/shift.sdc``, one mode and
corner in each session, so the figures are sign-off's timing and not that of
the stand-alone constraints. In run 10 the worst input and output setup figures
(+8.15 ps at ``l2_ready`` and +56.53 ps at ``be_commit_ready``) equal, within
0.01 ps, the slack that sign-off's own timing report gives for the same paths.

An input column covers every path from an input of the interface to a register
or macro, and an output column every path from a register or macro to an
output. The bounded paths from ``rst_core_n`` and ``presetn`` to the outputs
that they gate are not in the table. The worst of them ends at
``be_commit_ready`` with +64.6 ps at SS in the functional mode (run 10,
+74.7 ps in release 1.1, run 6). In the shift mode every port has 4,000 ps of
the 10 ns cycle, so the setup slack is large.

.. list-table:: Worst port slack by interface, timed on the sign-off run's database, parasitics and libraries with the project's constraints
   :header-rows: 1

   * - Interface
     - Mode
     - Setup at SS, input to register (ps)
     - Setup at SS, register to output (ps)
     - Hold at FF, input to register (ps)
     - Hold at FF, register to output (ps)
   * - ``dp_``
     - func
     - +69.7 (``dp_rsp_tag[4]``)
     - +92.9 (``dp_req_addr[37]``)
     - +26.0 (``dp_rsp_tag[5]``)
     - +72.0 (``dp_req_tag[4]``)
   * - ``dp_``
     - shift
     - +5636.6 (``dp_rsp_tag[4]``)
     - +5659.9 (``dp_req_addr[37]``)
     - +26.0 (``dp_rsp_tag[5]``)
     - +72.0 (``dp_req_tag[4]``)
   * - ``fetch_``
     - func
     - +31.7 (``fetch_ready``)
     - +86.9 (``fetch_valid``)
     - +31.4 (``fetch_ready``)
     - +57.5 (``fetch_next_addr[42]``)
   * - ``fetch_``
     - shift
     - +5558.7 (``fetch_ready``)
     - +5613.9 (``fetch_valid``)
     - +31.4 (``fetch_ready``)
     - +57.5 (``fetch_next_addr[42]``)
   * - ``be_``
     - func
     - +28.5 (``be_redirect_ftq_index[1]``)
     - +56.5 (``be_commit_ready``)
     - +18.3 (``be_commit_taken``)
     - +108.1 (``be_commit_ready``)
   * - ``be_``
     - shift
     - +5695.5 (``be_redirect_ftq_index[1]``)
     - +5723.5 (``be_commit_ready``)
     - +18.3 (``be_commit_taken``)
     - +108.1 (``be_commit_ready``)
   * - ``l2_``
     - func
     - +8.2 (``l2_ready``)
     - +65.0 (``l2_valid``)
     - +20.5 (``l2_ready``)
     - +62.1 (``l2_line_addr[37]``)
   * - ``l2_``
     - shift
     - +5625.1 (``l2_ready``)
     - +5682.0 (``l2_valid``)
     - +20.5 (``l2_ready``)
     - +62.1 (``l2_line_addr[37]``)
   * - ``apb_``
     - func
     - +5145.8 (``apb_penable``)
     - +5407.1 (``apb_pready``)
     - +12.0 (``apb_pwdata[24]``)
     - +52.6 (``apb_prdata[23]``)
   * - ``apb_``
     - shift
     - +5145.8 (``apb_penable``)
     - +5407.1 (``apb_pready``)
     - +12.0 (``apb_pwdata[24]``)
     - +52.6 (``apb_prdata[23]``)
   * - ``scan_``
     - func
     - +43.2 (``scan_in[12]``)
     - +155.8 (``scan_out[7]``)
     - +16.2 (``scan_in[15]``)
     - +59.6 (``scan_out[15]``)
   * - ``scan_``
     - shift
     - +5569.1 (``scan_in[15]``)
     - +5528.2 (``scan_out[15]``)
     - +16.2 (``scan_in[15]``)
     - +59.6 (``scan_out[15]``)

Stand-alone constraints
-----------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` place the port delays
at the mean clock arrival through procedures of the sign-off install, which you
do not have. The hand-off therefore carries stand-alone constraints for each
mode and corner, which source nothing and name no path. They are written by
``flow/standalone_sdc.tcl`` from the final database with its SS or FF
parasitics. It measures the early and late clock arrival at every register of
the tree (macros and clock gates left out), and writes each port delay as a
number that holds the mean arrival, as the timer reads a delay against a
reference register. The timer reads a ``-max`` delay from the late arrival of
its reference and a ``-min`` delay from the early one, inputs and outputs
alike. So a ``-max`` input delay adds the mean late arrival to the budget and a
``-min`` input delay adds the mean early one. A ``-max`` output delay takes the
mean late arrival off the budget, and a ``-min`` output delay takes the mean
early one off 0, so it is negative. The bounds from ``rst_core_n`` and
``presetn`` to the outputs that they gate are shortened by the arrival that
the output delay already takes off. Each reset pin also gets an input delay of
0 from its synchronizer's clock, beside its bound and its hold cut, so that a
plain timer counts the synchronizer's first stage as constrained. The slack of
that stage does not change. The clocks are propagated without a condition. No
credit is given for the clock path that the reference shares with the register
at the other end, so the output checks against these files are pessimistic by
that credit.

``make compare-sdc`` times the final layout with the parasitics of the views,
once with ``constraints/func.sdc`` and once with the stand-alone constraints,
each corner in a session of its own. It compares the two path group by path
group, setup and hold, and fails on an unconstrained endpoint or on a group
whose worst slack differs by more than 2 ps. The two constraint sets place
their reference points up to 1.4 ps apart, while an arrival counted from the
wrong side moves a group by 7 ps or more. ``make compare-sdc-cases`` shows
that it fails on two broken copies of the constraints. On release 1.1's
layout every group agreed within 0.7 ps in both modes at SS and FF, and the
stand-alone constraints left no endpoint unconstrained, where the project's
leave the two synchronizer inputs to their bounds alone (run 6). Release 1.0's
stand-alone constraints fail it: their output delays were about 50 ps (SS)
and 30 ps (FF) too tight, the reset bounds to the gated outputs 271 ps (SS)
and 169 ps (FF) too loose, and two endpoints were unconstrained.

Release 2.0's stand-alone constraints are written by the same script. ``make
handoff`` built them from run 10's layout, and ``make compare-sdc`` passed on
it in both modes at SS and FF. In the functional mode every group agreed
within 0.5 ps, and the plain timer read ``clk_core`` setup at +8.20 ps at SS,
as sign-off does. In the shift mode every group agreed within 0.3 ps with
sign-off's copy of the clock-gate Liberty (``COMPARE_LIBERTY_RUN``). Neither
set leaves an endpoint unconstrained (runs 10 and 10r in
``runs/08_speed_grade_1200.rst``).

The numbers hold for the database that they were measured on. Rebuild them
with ``make handoff`` whenever the layout changes.


Resets
======

The block has two resets, both active low. ``rst_core_n`` resets the
``clk_core`` domain and ``presetn`` the ``pclk`` domain. Both are asynchronous
at the pins, and you can assert and release each at any time, alone or with the
other. Inside, each is synchronized by two flops in its own domain
(``u_core_reset_sync`` and ``u_apb_reset_sync``). Every flop that resets does
so synchronously, because no ASAP7 scan flop has an asynchronous reset. The
HALLWAY-FTB block specification, section Resets, gives the full outcome of each
reset alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it resets
     - What it leaves alone
   * - ``rst_core_n`` alone
     - All core state: the FTQ is empty, the micro-buffer invalid, the return
       stack and counters at 0, the configuration registers at their reset
       values, and the initialization sweep restarts. The loop starts no block
       until the first backend redirect, which names FTQ slot 63.
     - The ``pclk`` half, which answers the APB port by itself while the core
       is in reset. An access in progress when the pin falls ends with
       ``apb_pslverr`` and ``apb_prdata`` 0, unless its ``apb_pready`` would
       rise at the first or second ``pclk`` edge after the fall. It then ends
       normally, with the value from before the reset. At the third edge
       either can happen, and a write can take effect although it ends with
       ``apb_pslverr``. The reset then returns the register to its reset
       value. New accesses are refused after one wait state until the later
       of the 6th ``pclk`` edge after the fall and the 2nd after the rise, and
       complete normally from the later of the 8th and the 3rd. Between the
       two, either can happen.
   * - ``presetn`` alone
     - The ``pclk`` half returns to idle. ``apb_pready`` is low from the fall,
       and an access in progress is abandoned. Its write takes effect when
       the fall comes after its access phase began. The slave takes no access
       before the 5th ``pclk`` edge after ``presetn`` rises, and an access
       begun earlier completes at the 10th (each one edge later when the rise
       falls within a setup time of an edge).
     - The core registers and counters keep their values. A core access in
       flight is completed by the core half, which then waits for the request
       to go low.

Each raw reset pin also gates the valid and ready outputs of its domain low at
once, and keeps them low until 2 cycles of its clock after the pin rises. For
``rst_core_n`` these are ``dp_req_valid``, ``dp_flush``, ``dp_rsp_ready``,
``fetch_valid``, ``fetch_flush``, ``be_redirect_ready``, ``be_commit_ready``
and ``l2_valid``. For ``presetn`` it is ``apb_pready``. So no port accepts or
offers a transfer while the logic behind it is in reset.

The response word that the core half returns has no reset, and changes only as
the core acknowledges an access. So a core reset never changes a response
while the ``pclk`` half takes it. The HALLWAY-FTB interface specification,
section Accesses near a reset, gives every case with its exact edges.

Your level must guarantee the following.

* Each reset stays low for at least 2 cycles of its own clock (1.666 ns for
  ``rst_core_n`` and 20 ns for ``presetn``) while that clock runs. A shorter
  pulse or a glitch can fall between two clock edges and be missed by the
  synchronizer, while the gated outputs still drop for its length.
* After a core reset, the first backend redirect names FTQ slot 63.
  ``be_commit_ready`` rises 259 ``clk_core`` cycles after ``rst_core_n`` rises,
  once the initialization sweep is done, or 260 when the rise falls within a
  setup time of a clock edge.
* The APB master waits for ``apb_pready`` in every access.

Time the reset nets as the block does. Its constraints bound each reset pin by
one cycle of its own clock without clock latency, counted together with the
output budget on the gated outputs, and check no hold on it. The Liberty views
show this as a setup arc from each reset pin to its clock and as combinational
arcs from the pin to its gated outputs. At your level, use a one-cycle
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from your
reset source rather than a clocked check. A gated output follows the reset pin
without a clock, so a neighbour that samples it can see it fall at any point in
its cycle. Reset that neighbour from the same reset, or synchronize the signal
there.


Scan
====

Every flop of the logic is a scan flop in a chain, and the chains are stitched
in layout by location, so ``scan_out`` is tied 0 in the RTL and an RTL
simulation at your level shows 0 there. The ``shift`` mode holds ``scan_en`` at
1 and runs both clocks at 100 MHz. In the functional mode you hold ``scan_en``
at 0. It is also the test enable of every clock gate, so a 1 opens every gate.

.. list-table:: Scan chains (run 10)
   :header-rows: 1
   :widths: 18 15 42 25

   * - Chains
     - Clock
     - Ports
     - Length (flops)
   * - 0 to 8
     - ``clk_core``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,112 each
   * - 9 to 14
     - ``clk_core``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,111 each
   * - 15
     - ``pclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 90

The ``clk_core`` chains differ in length by 0.09% (run 10, 0.36% in release
1.1). A full load of the longest chain takes 1,112 shift cycles, 11.12 us at
100 MHz. The stitch ends every chain away from the first stage of a
synchronizer. The 20 spare flops (see Spare cells) are in no chain. The scan
shift simulation of run 10 passed through every chain of the final netlist.

Every scan cell passes its inverted output to the next cell, so each cell
inverts the shifted data. A chain of even length returns the bits as shifted
in, and a chain of odd length returns their complement. In run 10, chains 0 to
8 and 15 return the bits and chains 9 to 14 their complement.

``scan_en`` meets one buffer and then a tree that the layout repairs for slew
and load at every stage. Run 10's electrical check found no pin of the
block over the slew or capacitance limit in either mode.

``scan_chains.json`` lists each chain's clock, ports, length and cells from
``scan_in`` to ``scan_out``. The scan stitch stage writes it again on every
run, so take it from the same build as the netlist.

The Liberty views do not model the shift mode. To time it at your level, time
the block flat from its netlist and SPEF with ``hallway_ftb_shift_SS.sdc`` and
``hallway_ftb_shift_FF.sdc``.


Power
=====

The block has one supply net pair, ``VDD`` and ``VSS``, always on. Inside, the
grid uses M1 and M2 rails, M5, M6 and M7 straps, with denser M5 to M7 straps
over the register files and M5 straps over the SRAMs, and M8 and M9 filled with
straps 0.46 um wide, one net after the other at a pitch of 0.5 um. The M9
straps of each net are its pins, 402 of them per net, each running y 2.151 to
91.809 (run 5, and the same in run 10's abstract). The M8 straps stay inside,
under the obstruction.

Bump model
----------

The chip's bumps and thick upper metals are not in the kit. The block therefore
assumes that your level delivers ``VDD`` and ``VSS`` at fixed feed points on
its M9 straps, through V9 from above. The model has 30 bumps with 16 um pads on
a 40 um pitch, in three rows at y = 6.6, 46.6 and 86.6 and ten columns at
x = 20.91 + 40k for k = 0 to 9. ``VDD`` and ``VSS`` alternate in a
checkerboard, with ``VDD`` at (140.91, 6.6), so that the first row lies over the
register files. Each bump feeds every strap of its net under its pad, at
crossings 2 um apart, which gives 1,680 feed points per net (run 10, as in
release 1.0 and 1.1). The
sign-off configuration feeds the grid at these points only, and the power-grid
stage lists them in ``build/layout/bumps.txt``. If your bumps or your grid
reach the block elsewhere, the drop figures below no longer hold and must be
computed again with your points.

IR drop and power
-----------------

The specification limits the static drop to 2% on ``VDD`` and on ``VSS``,
14 mV at the typical 0.70 V. The drop is measured from ideal supplies at the
feed points, so the 2% is this block's share only. The drop in your grid and
package up to the feed points adds to it, and the chip's budget must cover
both.

Run 10 puts the block at 152.5 mW at the typical corner on the testbench's
sustained workload at 0.833 ns, about 218 mA on each net at 0.70 V. Release 1.1
drew 139.6 mW on the same workload at 0.909 ns (run 6). The rise of 9.2% is
nearly the ratio of the clock frequencies (9.1%), so the faster clock costs
almost all of it, and the larger netlist with its SLVT cells the rest. Of the
total, 132.4 mW is the 23 macros, at their Liberty power plus the
specification's 1.64 mW for each SRAM and 0.88 mW for each register file, which
are release 1.1's 1.5 mW and 0.8 mW scaled with the frequency. The table splits
the power as sign-off reports it.

.. list-table:: Workload power at TT (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.1 (run 6b)
     - Release 2.0 (run 10)
     - Change
   * - Total
     - 139.6
     - 152.5
     - +12.9
   * - Macros, Liberty power and the specification's figure
     - 121.5
     - 132.4
     - +10.9
   * - Clock network
     - 8.16
     - 9.16
     - +1.00
   * - Registers
     - 6.27
     - 6.80
     - +0.53
   * - Other logic
     - 3.69
     - 4.17
     - +0.48
   * - Leakage, cells and macros, included above
     - 3.05
     - 3.14
     - +0.08

The standard cells draw 20.1 mW against 18.1 mW, 11% more, which is the
faster clock and a larger netlist (49,837 synthesized cells against 48,123)
with more SLVT cells. SLVT cells make up 15.89% of the final netlist's cells in
run 10 (``make check-cells``, within the 35% limit), against 7.07% in release
1.1 (run 6). The leakage rises by 0.08 mW only, 3%, although that share has
more than doubled.

Sign-off's drop check uses the activity of the same workload and the
specification's macro power on top of Liberty's. Both nets stay within the 2%
limit, with a rise that follows the power.

.. list-table:: Static drop from the feed points
   :header-rows: 1
   :widths: 10 22 22 46

   * - Net
     - Release 1.1 (run 6)
     - Release 2.0 (run 10)
     - Worst point in release 2.0
   * - ``VDD``
     - 1.25% (8.72 mV)
     - 1.36% (9.49 mV)
     - At the low half of the update copy's register file
       (``u_ftq.u_update_lo.u_ram``, near x 180.0, y 16.1), as in release 1.1
   * - ``VSS``
     - 1.33% (9.33 mV)
     - 1.38% (9.64 mV)
     - At the high half of the fetch copy's register file
       (``u_ftq.u_fetch_hi.u_ram``, near x 144.9, y 16.1). Release 1.1's was
       in the channel between the two halves of the redirect copy, near
       x 160.8, y 27.5.

The mean drop over each net's nodes is 1.51 mV on ``VDD`` and 1.53 mV on
``VSS`` (run 10, release 1.1: 1.38 mV and 1.39 mV in run 6b). The power and the
drop are estimates, because the macro models are typical only and the activity
comes from a simulation without cell delays.


Routing over the block
======================

Inside the block, signals are routed on M2 to M7 (run 10), and the grid uses M1,
M2 and M5 to M9. The abstract obstructs M1 to M8 over the whole outline, and M9
is filled with the supply pins, so you cannot route signals over the block.


Macros inside
=============

The block holds 16 ``fakeram_256x64`` SRAMs (16.72 x 42.0 um) for the main FTB
and 7 ``fakeregfile_64x64`` register files (8.36 x 28.0 um) for the FTQ copies.
The floorplan stage finds them by instance name and places them as fixed, from
the frozen outline and the settings in ``flow/config.tcl``, which are those of
release 1.0 (run 5). Run 10's final database holds every macro at the place and
orientation that the table gives. The SRAMs form one row along the north edge,
bank 0 to bank 3 from west to east, in back-to-back pairs (MY, then R0) that
share a pin channel. The register files form a row along the south edge under
the fetch pins. The table gives the lower-left corner of each macro.

.. list-table::
   :header-rows: 1
   :widths: 50 22 10 10 8

   * - Instance
     - Master
     - x (um)
     - y (um)
     - Orient
   * - ``u_main.g_bank[0].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 22.800
     - 49.776
     - MY
   * - ``u_main.g_bank[0].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 49.536
     - 49.776
     - R0
   * - ``u_main.g_bank[0].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 68.256
     - 49.776
     - MY
   * - ``u_main.g_bank[0].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 94.944
     - 49.776
     - R0
   * - ``u_main.g_bank[1].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 113.664
     - 49.776
     - MY
   * - ``u_main.g_bank[1].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 140.400
     - 49.776
     - R0
   * - ``u_main.g_bank[1].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 159.120
     - 49.776
     - MY
   * - ``u_main.g_bank[1].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 185.856
     - 49.776
     - R0
   * - ``u_main.g_bank[2].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 204.576
     - 49.776
     - MY
   * - ``u_main.g_bank[2].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 231.264
     - 49.776
     - R0
   * - ``u_main.g_bank[2].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 249.984
     - 49.776
     - MY
   * - ``u_main.g_bank[2].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 276.720
     - 49.776
     - R0
   * - ``u_main.g_bank[3].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 295.440
     - 49.776
     - MY
   * - ``u_main.g_bank[3].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 322.176
     - 49.776
     - R0
   * - ``u_main.g_bank[3].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 340.896
     - 49.776
     - MY
   * - ``u_main.g_bank[3].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 367.584
     - 49.776
     - R0
   * - ``u_ftq.u_prefetch_copy.u_ram``
     - ``fakeregfile_64x64``
     - 116.016
     - 2.160
     - R0
   * - ``u_ftq.u_fetch_lo.u_ram``
     - ``fakeregfile_64x64``
     - 126.384
     - 2.160
     - MY
   * - ``u_ftq.u_fetch_hi.u_ram``
     - ``fakeregfile_64x64``
     - 140.736
     - 2.160
     - R0
   * - ``u_ftq.u_redirect_lo.u_ram``
     - ``fakeregfile_64x64``
     - 151.104
     - 2.160
     - MY
   * - ``u_ftq.u_redirect_hi.u_ram``
     - ``fakeregfile_64x64``
     - 165.456
     - 2.160
     - R0
   * - ``u_ftq.u_update_lo.u_ram``
     - ``fakeregfile_64x64``
     - 175.824
     - 2.160
     - MY
   * - ``u_ftq.u_update_hi.u_ram``
     - ``fakeregfile_64x64``
     - 190.176
     - 2.160
     - R0


Size
====

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (run 6)
     - Release 2.0 (run 10)
   * - Synthesized cells
     - 48,123
     - 49,837
   * - Registers
     - 16,764
     - 16,764
   * - Placed cells without fill and taps, spare cells included
     - 62,878
     - 64,996
   * - Cell area (um2)
     - 11,124
     - 11,229
   * - Cells and macros over the core, placed design
     - 66.9%
     - 67.2%
   * - Scan netlist and macros over the core
     - 61.72%
     - 62.04%
   * - SLVT share of the cells
     - 7.07%
     - 15.89%

The outline is fixed, so release 2.0's utilization is reported and not set.
The scan netlist and the macros fill 62.04% of the core, inside the point
around 62% that the floorplan check allows (run 10). Routing ended with 0
router violations and 0 open nets (run 10).


Spare cells
===========

The layout carries 20 groups of spare cells for metal-only changes, 400 cells
in all. ECO 2 uses none of them, so in release 2.1 all 20 groups are free, and
the hand-off's ``spare_cells.tsv`` marks every cell ``free`` in its use column
(run 13s). The groups stand near the points of a grid of 10 columns by 2 rows
over the core, each at the nearest place that is clear of macros, keep-outs
and taps. No point of the core is more than 32.7 um from a group's centre
(run 10's placement stage), against the 40 um that the flow allows. The table
gives each group's number, which its cells' names carry, and its centre, the
mean of its cells' lower-left corners, in um from the lower-left corner of the
die (run 10).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Group
     - x (um)
     - y (um)
     - Place
   * - 01
     - 22.4
     - 24.3
     - Logic below the SRAM row
   * - 02
     - 62.7
     - 24.3
     - Logic below the SRAM row
   * - 03
     - 103.4
     - 24.3
     - Logic below the SRAM row
   * - 04
     - 138.4
     - 24.3
     - Between the fetch copy's two register files
   * - 05
     - 186.7
     - 24.3
     - Between the update copy's two register files
   * - 06
     - 223.4
     - 24.3
     - Logic below the SRAM row
   * - 07
     - 264.1
     - 24.3
     - Logic below the SRAM row
   * - 08
     - 304.4
     - 24.3
     - Logic below the SRAM row
   * - 09
     - 344.7
     - 24.3
     - Logic below the SRAM row
   * - 10
     - 384.9
     - 24.3
     - Logic below the SRAM row
   * - 11
     - 20.5
     - 69.2
     - West of the SRAM row
   * - 12
     - 47.2
     - 69.2
     - Pin channel of bank 0, ways 0 and 1
   * - 13
     - 92.6
     - 69.2
     - Pin channel of bank 0, ways 2 and 3
   * - 14
     - 138.1
     - 69.2
     - Pin channel of bank 1, ways 0 and 1
   * - 15
     - 183.5
     - 69.2
     - Pin channel of bank 1, ways 2 and 3
   * - 16
     - 223.8
     - 69.2
     - Pin channel of bank 2, ways 0 and 1
   * - 17
     - 269.2
     - 69.2
     - Pin channel of bank 2, ways 2 and 3
   * - 18
     - 314.7
     - 69.2
     - Pin channel of bank 3, ways 0 and 1
   * - 19
     - 360.2
     - 69.2
     - Pin channel of bank 3, ways 2 and 3
   * - 20
     - 386.8
     - 69.2
     - East of the SRAM row

Every group holds the same 20 cells, all from the cell list.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Cell
     - Master
     - Count
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
   * - Strong inverter
     - ``INVx4_ASAP7_75t_R``
     - 1
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
   * - Strong buffer
     - ``BUFx4_ASAP7_75t_R``
     - 1
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - AOI21, AOI22
     - ``AOI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - 1 each
   * - OAI21, OAI22
     - ``OAI21x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
   * - 2-to-1 mux
     - ``AO22x1_ASAP7_75t_R`` with ``INVx1_ASAP7_75t_R`` on its select
     - 1
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - Tie-low cell
     - ``TIELOx1_ASAP7_75t_R``
     - 3

The kit has no 2-to-1 mux cell, so each group's mux is an AO22 whose select
inverter is wired to it as one mux. The three tie cells of a group hold its
36 free inputs low, the flop's clock, data, scan enable and scan input
included, and every output is left open. The cells and their tie nets are
fixed and marked ``dont_touch``, and they are in no scan chain and not on the
clock tree. To use a spare cell, cut its inputs from the tie net and connect
them in metal, as any metal-only change does.

Every spare cell's name begins with ``spare_`` and then the group's number
(``spare_07_nand_1``). The floorplan and scan check leaves a flop with that
prefix out of the chain rule, because a spare flop holds no state that a test
could load or read, and a chain through it would break once a change takes it
into use. It still fails a prefixed flop whose clock pin no tie cell drives.
In run 10 it found the 20 spare flops outside the chains, each clocked from a
tie cell. ``make handoff`` writes ``spare_cells.tsv`` with
``scripts/spare_list.py`` from the final DEF and includes it in the hand-off.
It lists every spare cell with its group, instance, master, lower-left corner
in um and orientation. The table above was made by the same script from run
10's final DEF, because run 10 did not run the hand-off.


What was not checked
====================

* ECO 2 was planned as a metal-only change and is not one. Three edits on the
  spare cells missed setup at SS by 83 to 189 ps (runs 12a to 12c), so release
  2.1's base layers differ from release 2.0's at nine new cells, and a mask set
  that kept 2.0's base layers cannot carry it.
* A micro-buffer entry rewritten between a block's L0 and its L1 can still
  leave one push or pop missed in release 2.1 (the HALLWAY-FTB block
  specification, section Override). No test shows it.
* No test checks whether a dropped override rewrites its block's micro-buffer
  entry. Release 2.1's RTL does not, and the specification leaves it open.
* In release 2.1, sign-off's mutant check caught 27 of 30 mutants and 17 of 20
  control mutants (run 13s). Mutant 28, which sign-off proved equivalent on
  release 2.0, survives there because its bounded proof stopped undecided. It
  is judged out of reach by reasoning, not by a proof (run 13s's record).

* ASAP7 has no antenna rules, so sign-off's antenna check does not apply and
  the layout was not checked for antenna effects.
* The macros have typical-only timing and no layout. Every path through them
  is an estimate, and the GDS holds them as empty cells, so sign-off's DRC and
  LVS took them as their LEF pins.
* ASAP7 has no LVS deck. Sign-off traced the metal and vias of the GDS to the
  pins of the cells and extracted no device, so no transistor-level LVS was run.
* The DRC deck ran on a sample of 82 of the die's 410 windows. In those windows
  113,328 markers lie in 18 rules that stock ASAP7 blocks also break, and
  sign-off does not judge them (run 10, 114,189 in release 1.1, run 6).
* The static drop and the power are estimates. The macros draw their Liberty
  power with the specification's figure for each macro added on top, and the
  activity comes from a simulation without cell delays, which leaves out
  glitch power.
* The SS and FF parasitics come from one set of extraction rules, so they
  differ in nothing but the corner that reads them. Nets with a non-default
  rule, such as the clock trunk, were checked against the spacing of the LEF
  and not of their rule.
* Equivalence was proved with ``scan_en`` at 0, and the ``scan_out`` ports were
  not compared. The scan path is covered by the scan shift simulation alone.
* Sign-off's mutant check passed its bars with 28 of 30 mutants and 17 of 20
  control mutants caught, and five of its mutants were not caught by the
  testbench (run 10: 20, 25, 91, 100 and 105). They are five of the six that
  survived in releases 1.0 and 1.1 (runs 5 and 6). The sixth, 28, was set aside
  by sign-off's rule in run 10, because it changes only a RAM's idle pins,
  unused reads, order of words or the scan mode. By reasoning on the RTL, not
  by a proof, no input sequence that the interface allows reaches any of them.
* The crossing check covers the structure of each crossing. The stability of
  the crossing data and the pulse widths are left to the testbench.
* Neither the Liberty files nor the constraints limit fanout, so fanout was not
  checked.
* The Liberty views model the functional mode only and hold no path inside the
  block. A chip timed with them leaves out the internal paths and the shift
  mode. For a flat check, read ``hallway_ftb.v`` and the SPEF of the block at
  its instance with the stand-alone constraints.
* In the shift mode with the kit's own Liberty, a plain timer reports 13,156
  unconstrained endpoints (the scan inputs and six ``scan_out`` ports) with
  either constraint set, on release 2.0 as on release 1.1, because the kit's
  clock-gate view passes no clock while its test enable is 1. Sign-off times
  them with its own copy of that view, and with that copy the two sets agree.
* The views have not been compared against flat timing of a chip that holds
  the block.
* Release 1.0's hand-off carries stand-alone constraints whose output delays
  are 30 to 50 ps too tight and whose reset bounds to the gated outputs are
  169 to 271 ps too loose, and in which a plain timer finds the two reset
  synchronizers' first stages unconstrained. Release 1.1's are corrected.
* The testbench drives one backend redirect at a time, so a redirect naming
  the last committed slot one cycle after another redirect was checked only
  in a directed simulation of release 1.1's RTL, outside the testbench
  (run 6). Release 2.0's RTL is release 1.1's.
* A block whose micro-buffer and FTB exits differ only in their return stack
  action, with the same next address and length, is not overridden, so the
  loop's stack misses that push or pop until the next redirect. This was
  found by reading the RTL, is the same in every release, and has no test.
* The spare cells are in no scan chain and drive nothing, so a manufacturing
  test reaches neither them nor a spare flop that a metal-only change later
  takes into use.
* Two GDS files streamed from the same layout differ byte for byte, so the
  manifest's checksum of the GDS holds for the build that wrote it.
