=============================
HALLWAY-FTB integration notes
=============================

HALLWAY-FTB (``hallway_ftb``) predicts the fetch blocks of a server core's
decoupled front end and queues them for fetch, the L2 prefetcher and the
backend. It is one flat hard block on ASAP7 at 1.2 GHz with 23 memory macros,
and you place one per core in a near-square slot between the direction
predictor to the north and the instruction cache to the south, with the
backend to the east and L2, configuration, clocks, resets and test to the
west.

The ports, handshakes and registers are specified in the HALLWAY-FTB interface
specification, and the function, floorplan and clocking in the HALLWAY-FTB
block specification. These notes describe the main line. It is release 3.0
with one change of function in the update unit's allocation rule (see Changes
from release 3.0), laid out again in the same outline and floorplan. Release
3.0 is release 2.1's block, with its ports, port budgets and 1.2 GHz clock,
laid out anew in the square slot, with one change of function in the override
(see Changes from release 2.1).

The top module keeps the name ``hallway_ftb`` in every release. So a chip
holds either the strip part of releases 1.0 to 2.1 or the square part of
release 3.0 or of the main line, never two of them, and you load the views of
one of them only.

The strip part's notes stay valid for releases 1.0 to 2.1 as they stand at
release 2.1's commit e8796fb. ``make release-2.1`` rebuilds and signs off
release 2.1 from that commit in a work tree under ``build/releases/``, with
its hand-off views, and ``make release-2.0``, ``make release-1.1`` and ``make
release-1.0`` do the same for the older releases. Release 3.0's notes stand
at its commit 041d51d, and ``make release-3.0`` rebuilds and signs off
release 3.0 from that commit. Release 3.0 was signed off in runs 16s and 16r.

``make signoff`` on a clean checkout of commit dfb5a90 built the main line
from synthesis to GDS at 8 threads and gave SIGNOFF PASS on
``hallway_ftb_sq``, and every own check passed in the same run (run 17s). Its
final DEF is byte for byte that of run 17, from which the committed timing
views were built. Each figure in these notes names the run that made it.
Sign-off and own-check figures are from run 17s, and ``make
interface-slack``, ``make timing-classes`` and ``make compare-sdc`` were run
on run 17s's sign-off folder and final layout. A figure without a run is the
specification's, a setting of the flow or derived from one. Timing through
the memory macros, the power and the drop rest on typical-only macro views
and the specification's macro power, so they are estimates.


Changes from release 2.1
========================

Function
--------

The override's stack-action term now compares the confirmed exit with the
action that the chain took in L0 (a push on a call hit, a pop on a return
hit, none otherwise), carried with the block to L4, instead of the exit that
L1 read. The two differ only for a micro-buffer entry rewritten between a
block's L0 and its L1, for example in a two-block loop whose first block was
just overridden from a jump to a call. Release 2.1 did not override such a
block and could miss one push or pop. Release 3.0 overrides it. You see one
more ``dp_flush`` pulse and one more ``CNT_OVERRIDE`` count for such a block,
its corrected successor five cycles after it, as after any override, and one
backend redirect fewer for the return that follows. The HALLWAY-FTB interface
specification, section Release 3.0, states the change, and its rows on
overrides in Requests that meet give every case.

The directed cases q1_jump_to_call, q1_call_to_jump and
q1_rewrite_meets_redirect fail on release 2.1's RTL and pass on release 3.0's,
and sign-off's design, bench, coverage and mutant checks passed on release
3.0's RTL at commit e2bd7ab (run record Release 3.0 function). The parameter
``STACK_ACTION_AT_L0`` of ``ftb_check`` at 0 gives release 2.1's term. For
release 3.0, ``make scope`` proved its RTL with that setting equal to release
2.1's RTL, which shows that nothing else changed. It passed at commit e2bd7ab
(Tool bindings at that commit, section Scope against release 2.1) and again in
run 16s, four proofs with exit 0 in 131 s. Nothing else changes at the ports.

Layout
------

Everything from the floorplan on is new. The outline, every pin's place, the
macros' places, the clock tree, the bump lattice and the spare cells change,
so load the new abstract, timing views, netlist, parasitics and GDS, and
place the block afresh.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 2.1
     - Release 3.0
   * - Outline (die)
     - 407.106 x 93.960 um, 38,252 um2, 4.5:1
     - 194.292 x 194.400 um, 37,770.4 um2, ratio 0.9994
   * - Pins
     - 481, on M5 on the north and south edges and M4 on the east and west
     - the same 481 ports on the same edges and layers, in new places (see
       Pins)
   * - ``clk_core`` tree
     - trunk along the strip from the west edge
     - rooted at the core's centre, one buffer from the pin
   * - Bump model
     - one lattice at one offset, 15 bumps of each net
     - the same lattice judged at 32 offsets, the worst committed, 8 bumps
       of each net there
   * - Spare cells
     - 20 groups of 20 cells
     - 18 groups of 20 cells, two beside the override check and the
       return stacks' restore, and free sites beside the check
   * - Sign-off level
     - ``hallway_ftb_1200-eco2``
     - ``hallway_ftb_sq``

``clk_core`` stays at 0.833 ns, locked 1:1 to a DDR5-4800 controller clock,
with 30 ps setup and 10 ps hold uncertainty, and the port budgets stay in ps
as they were (see Port timing budgets). ``pclk``, the scan shift mode, the
resets and their timing, the cell list and the files of the hand-off do not
change.


Changes from release 3.0
========================

The update unit's allocation rule is the one change of function. Of the last
8 FTB writes that the unit remembers, a write now counts only while it is the
latest of the 8 to its set and way, and a write that invalidates a way for a
far target ends the older writes to that way without counting itself. In
release 3.0 every one of the 8 counted, so a block whose way a later write had
taken or invalidated was not allocated again while its own write was among
them, and in a loop that made no other FTB write it missed the FTB on every
pass. Such a block is now allocated again at its next commit, so you see its
FTB write in ``CNT_FTB_WRITE`` and FTB hits instead of backend redirects on
its later passes. The HALLWAY-FTB block specification, section Update unit
and write buffer, states the rule, and the HALLWAY-FTB interface
specification, section Requests that meet, gives its cases. The parameter
``LATEST_WRITE_ONLY`` of ``ftb_update`` at 0 gives release 3.0's rule, and
``make scope`` proves the main line's RTL with that setting equal to release
3.0's RTL, which it did in run 17s (four proofs with exit 0 in 56 s, the two
netlists byte for byte equal). The ports, budgets, outline, pins, macro
places and abstract stay as in release 3.0. The layout was built again, so
load the new timing views, netlist, parasitics and GDS, and note that the
clock tree's insertion delay has grown (see Insertion delay).


Hand-off views
==============

``make handoff`` builds every view from the final database of the layout,
stage ``7_eco``, and gathers them in ``build/handoff/``. It runs whatever
stages are out of date first, from synthesis to the GDS. Every view that
carries timing is written in a session of the layout tool that loads one
corner alone, because with both corners loaded the fast view would take the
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
     - Stand-alone constraints of the functional mode (see Stand-alone
       constraints)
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
committed ones. The committed files begin with the project's own title line
and name no tool, date or path, so a rebuild from the same database gives the
same bytes. The abstract committed with commit dfa6e19 and the Liberty views
committed with commit e954f93 are the main line's. Run 17s built them again
from its final layout, and sign-off's ``rebuilt`` check found them equal to
the committed ones.

Each Liberty view is timed from ``constraints/func.sdc`` without its
``set_driving_cell`` line, so its arcs count no driver at the pins and your
timer adds your own. The views carry the 5% derates of the block constraints.
The memory macros have a typical-corner view only, derated by 10%, so every arc
whose path passes through one is an estimate. The ``comment`` attribute in the
header of each view says so. The views hold the functional mode only, with
``scan_en`` held at 0, and no path inside the block.

ASAP7 has one set of extraction rules, so the SS and FF parasitics hold the
same wires and the corners differ in the cells only. They come from the
extraction that sign-off uses.


Abstract
========

The abstract is a ``CLASS BLOCK`` macro of 194.292 x 194.400 um, the die of the
outline frozen for release 3.0. The HALLWAY-FTB block specification, section
Outline of the square, derives it. Signal pins lie on the die boundary on M4
(east and west edges) and M5 (north and south edges). ``VDD`` and ``VSS`` are
pins on M9, 189 straps of each net, each running y 2.151 to 192.249, in the
abstract committed with commit dfa6e19 (see Power). Obstructions cover the
whole outline on M1 to M8 and on the threshold-voltage implant layers. M9
holds only the supply pins and is left open, so that your grid can land on
them through V9.

``make check-abstract`` compares the built abstract with the DEF of the final
database. It checks the size against the die, every port's name, direction,
use, layers and shapes, that the supply pins lie on M9 alone, that M1 to M7 are
obstructed over the whole outline, and that no obstruction covers a supply
pin. ``make check-abstract-cases`` shows it failing on eight edited copies of
the abstract, among them a moved pin and a missing port. In run 17s it passed.
All 481 ports matched in direction, use, layer and location, each supply net
had its 189 straps on M9, and M1 to M7 were obstructed over the whole outline.

``make check-pins`` holds the built abstract and the final layout to the pin
groups of the floorplan. It fails on a port off its interface's edge, outside
its stretch or on another layer, and on a missing or added port. ``make
check-pins-cases`` shows it failing on edited copies of the abstract and the
layout. In run 17s it passed 5,765 checks, with all 479 signal ports in their
8 groups in both the abstract and the final layout.


Pins
====

Each interface has its own stretch of the edge that faces its registers. The
pins are 0.024 x 0.084 um rectangles. Within a stretch they are spread evenly
in alphabetical order of the port name, with buses in bit order. They run west
to east on the north and south edges and south to north on the east and west
edges, and on the east edge every ``be_redirect_`` port comes before the
``be_commit_`` ports. The table gives the span of pin centres in um from the
lower-left corner of the die, with the block unrotated, from the abstract
committed with commit dfa6e19. The floorplan places the pins from the stretches
in ``flow/config.tcl``, and the abstract gives the exact position of every pin.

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
     - x 74.652 to 119.628
     - 0.65
   * - Fetch
     - ``fetch_*`` (120)
     - south
     - M5
     - x 53.820 to 140.460
     - 0.73
   * - Backend redirect
     - ``be_redirect_*`` (62)
     - east
     - M4
     - y 8.220 to 52.956
     - 0.73
   * - Backend commit
     - ``be_commit_*`` (65)
     - east
     - M4
     - y 53.676 to 100.620
     - 0.73
   * - L2 prefetch
     - ``l2_*`` (44)
     - west
     - M4
     - y 8.316 to 49.212
     - 0.95
   * - Scan, ``clk_core`` chains
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]`` (31)
     - west
     - M4
     - y 53.916 to 79.644
     - 0.86
   * - Scan, ``pclk`` chain
     - ``scan_in[15]``, ``scan_out[15]``
     - west
     - M4
     - y 82.956, 84.828
     - 1.87
   * - Clocks and resets
     - ``clk_core``, ``rst_core_n``, ``pclk``, ``presetn``
     - west
     - M4
     - y 95.772, 96.732, 97.692, 98.604
     - 0.95
   * - Configuration (APB)
     - ``apb_*`` (81)
     - west
     - M4
     - y 103.164 to 144.444
     - 0.52

The ``dp_`` pins stand over the middle of the SRAM block, which fills the
north 86 um of the core, so their wires cross the macros on M5 to M7. The
``fetch_`` pins stand under the FTQ regfile row. The ``be_``, ``l2_`` and
``scan_`` pins stand below the SRAM block. The upper part of the ``apb_``
stretch stands beside bank 0's SRAMs. Plan your own pins and channels to
meet these stretches, since none of them is where it was in the strip.


Clocks
======

``clk_core`` (0.833 ns) and ``pclk`` (10 ns, asynchronous to ``clk_core``)
enter at the middle of the west edge. ``clk_core`` must be locked 1:1 to the
DDR5-4800 controller clock, so that the crossings to the uncore stay
synchronous. The block is timed with an uncertainty of 30 ps for setup and
10 ps for hold on ``clk_core``, and 300 ps for setup and 10 ps for hold on
``pclk``. The jitter of your clocks must fit inside these figures.

Inside the block, the ``clk_core`` pin drives one buffer 14.5 um in from the
west edge, at (14.5, 104.8) um, and that buffer drives the fixed root buffer at
the centre of the core, (97.1, 97.2) um (final layout of run 17s). The tree
spreads from the root to the registers and to the clock pins of the 23
macros, which hang on the same tree. ``pclk`` has a small tree of its own from
its pin.

Insertion delay
---------------

The Liberty views carry the insertion delay of the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core`` and
``pclk``, tabled over the input slew. The clock-to-output, setup and hold arcs
of the data pins count from the clock pin with the tree included. A timer that
reads these views therefore places the registers inside at their real arrival,
and you add no latency of your own for the block. Give your clock tree builder
the insertion delay from the views, so that it starts the branch to the block
that much earlier than the branches to its neighbours. Take the figures from
the views of the layout that you load, since the tree of the square differs
from the strip's.

The rising-edge values below are those of the views committed with commit
e954f93, which run 17s built again and found equal. The early value is the
earliest register with the early derate, and the late value the latest with
the late derate. At SS and 0 ps slew the ``clk_core`` tree is 55 to 66 ps
slower than release 3.0's, whose views gave 206.8 and 244.9 ps, and close to
the strip's, whose release 2.0 views gave 277.8 and 313.2 ps. Give your tree
builder the new figures.

.. list-table:: Insertion delay in the Liberty views, rising edge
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
     - 261.9
     - 311.1
     - 267.8
     - 316.8
   * - ``clk_core``
     - FF
     - 160.5
     - 199.9
     - 164.6
     - 203.9
   * - ``pclk``
     - SS
     - 47.7
     - 51.2
     - 53.5
     - 57.0
   * - ``pclk``
     - FF
     - 30.2
     - 32.5
     - 34.3
     - 36.6

The pin capacitance of ``clk_core`` is 5.21 fF at SS and 5.66 fF at FF, and
that of ``pclk`` 4.62 fF and 5.08 fF, from the same views.

Skew at the port registers
--------------------------

The port budgets count from the mean clock arrival at the registers inside the
block, so a port register that sees its clock early or late against that mean
takes the difference from your side of the budget. Sign-off requires every
register on a port path to see its clock within 5% of the period of the mean
at every corner, which is 41.65 ps for ``clk_core`` and 500 ps for ``pclk`` in
the functional mode.

.. list-table:: Clock arrival in the functional mode, sign-off, run 17s
   :header-rows: 1
   :widths: 16 10 22 16 36

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Port registers
     - Furthest port register from the mean (ps)
   * - ``clk_core``
     - SS
     - 314.6
     - 560
     - 9.8
   * - ``clk_core``
     - TT
     - 237.6
     - 560
     - 8.2
   * - ``clk_core``
     - FF
     - 195.4
     - 560
     - 9.1
   * - ``pclk``
     - SS
     - 74.6
     - 83
     - 0.5
   * - ``pclk``
     - TT
     - 53.4
     - 83
     - 0.3
   * - ``pclk``
     - FF
     - 41.9
     - 83
     - 0.4

Sign-off reports 31.3 ps of clock skew at the registers. The slowest clock
slew at a register is 41.7 ps at TT
(``u_micro.g_entry[89].u_entry.contents[59]``), within sign-off's 60 ps (run
17s). The mean arrival at SS is 77 ps later than release 3.0's 237.4 ps (run
16s). The first layouts of F1 and F2 (runs 14a and 14b) gave 255.7 and
247.0 ps of insertion at SS, but those figures were timed on the placement's
estimate (run record Runs 14a to 14d, section What was not checked), so
sign-off's figures replace them. Built again with the final flow and judged
by sign-off on their detailed routes (runs 14c and 14d), F1 and F2 gave mean
arrivals at the port registers of 237.4 and 242.7 ps at SS.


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
the setup uncertainty. The budgets are those of releases 1.0 to 2.1, in ps,
because the neighbours and the wires to them are the same in kind. The square
shortens the east to west routes and lengthens the north to south ones, so
your wires to the block change with your floorplan, not the budgets.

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

The ``clk_core`` pin meets the first buffer of its tree near the west edge and
the ``pclk`` pin the root of its own tree, and the two address bits
``apb_paddr[1:0]``, which the block does not read, meet nothing. Every other
port meets exactly one buffer inside the block, which timing repair keeps
through to the routed database, so the pin capacitance and the drive of a port
do not depend on the logic behind it.

In run 17s every port path met its budget in both modes at SS, TT and FF.
Sign-off's electrical check found no port that meets logic without a buffer,
and no pin over its slew or capacitance limit at any corner. The worst slew
was 212.5 ps against 320 ps, and the worst load 15.4 fF against 23.0 fF.

Slack by interface at 0.833 ns
------------------------------

The table gives the worst slack at the ports of each interface, setup at SS
and hold at FF, in ps. It comes from ``make interface-slack`` on run 17s's
sign-off folder. The ``be_`` inputs set the block's worst setup path,
+11.5 ps from ``be_redirect_valid``, the load enable of the 60-bit redirect
register, to ``redirect_addr_q[45]``, as sign-off also reported it in run
17s. The ``l2_ready`` input, which set the strip's worst path at +8.2 ps in
release 2.1 (run 13s), has +27.7 ps for setup, but it sets the block's worst
hold path, +8.9 ps at FF to the read enable of the prefetch copy's register
file (``u_ftq.u_prefetch_copy.u_ram``). In the shift mode every port has
4,000 ps of the 10 ns cycle, so its setup slack is large, and its hold slack
equals the functional mode's.

.. list-table:: Worst port slack by interface and mode in ps, run 17s
   :header-rows: 1
   :widths: 10 8 21 20 21 20

   * - Interface
     - Mode
     - Setup at SS, input
     - Setup at SS, output
     - Hold at FF, input
     - Hold at FF, output
   * - ``dp_``
     - func
     - +50.9 (``dp_rsp_tag[4]``)
     - +66.1 (``dp_req_addr[16]``)
     - +21.9 (``dp_rsp_taken``)
     - +69.5 (``dp_req_tag[2]``)
   * - ``dp_``
     - shift
     - +5,617.9 (``dp_rsp_tag[4]``)
     - +5,633.1 (``dp_req_addr[16]``)
     - +21.9 (``dp_rsp_taken``)
     - +69.5 (``dp_req_tag[2]``)
   * - ``fetch_``
     - func
     - +31.9 (``fetch_ready``)
     - +83.3 (``fetch_flush``)
     - +23.2 (``fetch_ready``)
     - +56.1 (``fetch_next_addr[20]``)
   * - ``fetch_``
     - shift
     - +5,558.9 (``fetch_ready``)
     - +5,610.4 (``fetch_flush``)
     - +23.2 (``fetch_ready``)
     - +56.1 (``fetch_next_addr[20]``)
   * - ``be_``
     - func
     - +11.5 (``be_redirect_valid``)
     - +74.8 (``be_redirect_ready``)
     - +11.8 (``be_redirect_addr[39]``)
     - +80.8 (``be_commit_ready``)
   * - ``be_``
     - shift
     - +5,678.5 (``be_redirect_valid``)
     - +5,741.9 (``be_redirect_ready``)
     - +11.8 (``be_redirect_addr[39]``)
     - +80.8 (``be_commit_ready``)
   * - ``l2_``
     - func
     - +27.7 (``l2_ready``)
     - +72.6 (``l2_valid``)
     - +8.9 (``l2_ready``)
     - +61.2 (``l2_line_addr[15]``)
   * - ``l2_``
     - shift
     - +5,644.7 (``l2_ready``)
     - +5,689.6 (``l2_valid``)
     - +8.9 (``l2_ready``)
     - +61.2 (``l2_line_addr[15]``)
   * - ``apb_``
     - func
     - +5,235.6 (``apb_penable``)
     - +5,389.4 (``apb_pready``)
     - +11.5 (``apb_pwdata[19]``)
     - +52.7 (``apb_prdata[0]``)
   * - ``apb_``
     - shift
     - +5,235.6 (``apb_penable``)
     - +5,389.4 (``apb_pready``)
     - +11.5 (``apb_pwdata[19]``)
     - +52.7 (``apb_prdata[0]``)
   * - ``scan_``
     - func
     - +76.8 (``scan_in[2]``)
     - +154.7 (``scan_out[0]``)
     - +12.3 (``scan_in[8]``)
     - +56.0 (``scan_out[7]``)
   * - ``scan_``
     - shift
     - +5,572.7 (``scan_in[15]``)
     - +5,490.6 (``scan_out[15]``)
     - +12.3 (``scan_in[8]``)
     - +56.0 (``scan_out[7]``)

The bounded paths from the reset pins to the outputs that they gate are not
in the table. In run 17s the worst of them at SS was ``rst_core_n`` to
``be_redirect_ready`` with +80.0 ps, and ``presetn`` to ``apb_pready`` had
+5,862 ps.

``make interface-slack`` builds the full table of the worst slack at the ports
of each interface, in both modes, setup at SS and hold at FF, with the port
where it occurs, in ``build/interface_slack/table.rst``. It reads the folder of
a sign-off run, ``build/signoff/hallway_ftb_sq/`` unless you name another with
``INTERFACE_RUN``, and times its database, SS and FF parasitics and libraries
with ``constraints/func.sdc`` and ``constraints/shift.sdc``, one mode and
corner in each session, so its figures are sign-off's timing and not that of
the stand-alone constraints. An input column covers every path from an input
of the interface to a register or macro, and an output column every path from
a register or macro to an output.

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
whose worst slack differs by more than 2 ps. An arrival counted from the
wrong side moves a group by 7 ps or more, so the check sees it. ``make
compare-sdc-cases`` shows that it fails on two broken copies of the
constraints. The stand-alone constraints are written by the same script for
every release, and they hold for the database that they were measured on.
Rebuild them with ``make handoff`` whenever the layout changes.

``make compare-sdc`` was run on run 17s's final layout, with stand-alone
constraints that ``flow/views.tcl`` wrote from that layout and its view
parasitics, as ``make handoff`` writes them. It passed in the func mode, every
group at SS and FF within 1.1 ps of the block constraints (the input and
output setup groups at SS, 1.07 ps apart) and no endpoint unconstrained. In
the shift mode a plain timer with the kit's own Liberty leaves 13,156
endpoints unconstrained under either set, because it passes no clock through
a clock gate whose test enable is held at 1, as in releases 2.1 and 3.0. With
the kit's Liberty the input hold group at FF also differed by 2.18 ps. With
sign-off's copy of the clock gates' Liberty (``COMPARE_LIBERTY_RUN`` set to
run 17s's sign-off folder) the shift mode passed, every group within 0.37 ps.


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

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 15 42 25

   * - Chains
     - Clock
     - Ports
     - Length in run 17s
   * - 0 to 3
     - ``clk_core``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,113 flops each
   * - 4 to 14
     - ``clk_core``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,112 flops each, 0.09% apart from chains 0 to 3 (limit 5%)
   * - 15
     - ``pclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 90 flops

The stitch ends every chain away from the first stage of a synchronizer. The
18 spare flops (see Spare cells) are in no chain.

Every scan cell passes its inverted output to the next cell, so each cell
inverts the shifted data. A chain of even length returns the bits as shifted
in, and a chain of odd length returns their complement. ``scan_chains.json``
lists each chain's clock, ports, length and cells from ``scan_in`` to
``scan_out``. The scan stitch stage writes it again on every run, so take the
lengths and the polarity of each chain from the same build as the netlist.
In run 17s chains 0 to 3 have an odd length, so they return the complement of
the bits shifted in, and every other chain returns the bits as shifted in.
Release 3.0's chains all had an even length. The scan shift simulation of run
17s shifted 1,369 cycles through all 16 chains of the final netlist and saw
each pattern arrive after exactly its chain's length, inverted on chains 0 to
3, and the floorplan and scan check found the same lengths in the final
layout.

``scan_en`` meets one buffer and then a tree that the layout repairs for slew
and load at every stage.

The Liberty views do not model the shift mode. To time it at your level, time
the block flat from its netlist and SPEF with ``hallway_ftb_shift_SS.sdc`` and
``hallway_ftb_shift_FF.sdc``.


Power
=====

The block has one supply net pair, ``VDD`` and ``VSS``, always on. Inside, the
grid uses M1 and M2 rails and M5, M6 and M7 straps over the whole core, with
denser M5 to M7 straps over the register files and M5 straps over the SRAMs,
and M8 and M9 filled with straps 0.46 um wide, one net after the other at a
pitch of 0.5 um. The M9 straps of each net are its pins, 189 of them per net in
the abstract committed with commit dfa6e19, each running y 2.151 to 192.249.
The M8 straps stay inside, under the obstruction. The HALLWAY-FTB block
specification, section Power grid of the square, gives every strap.

Bump lattice
------------

The chip's bumps and thick upper metals are not in the kit. The block therefore
assumes that your level delivers ``VDD`` and ``VSS`` at fixed feed points on
its M9 straps, through V9 from above, from a lattice of bumps with 16 um pads
on a square pitch of 40 um, ``VDD`` and ``VSS`` in a checkerboard. Each bump
whose centre lies over the core feeds every M9 strap of its net under its pad,
at crossings with M8 2 um apart, and the grid is fed nowhere else.

Your slot's place on the chip's lattice is not known to the block, so its
drop is judged at 32 offsets of a ``VDD`` bump from the die's lower-left
corner, x from 0 to 70 um and y from 0 to 30 um in 10 um steps, which cover
every place of the lattice. The number of bumps over the core depends on the
offset:

.. list-table:: Bumps over the core by lattice offset
   :header-rows: 1
   :widths: 46 18 18 18

   * - Offset of a ``VDD`` bump (um)
     - Offsets
     - Bumps
     - Bumps of each net
   * - x 0 or 40, y 0
     - 2
     - 16
     - 8
   * - x 0 or 40 with y 10 to 30, or y 0 with x 10 to 30 or 50 to 70
     - 12
     - 20
     - 10
   * - x 10 to 30 or 50 to 70, y 10 to 30
     - 18
     - 25
     - 12 and 13

The committed offset is the worst of the 32, and sign-off judges the drop on
its feed points alone. The committed feed points (commit 8ce955c) are at the
offset (40, 0) um, one of the two with 16 bumps, on a 4 x 4 lattice at x and y
of 40, 80, 120 and 160 um on the die, with ``VDD`` at (80, 40) and ``VSS`` at
(40, 40). They are 1,024 ``VDD`` points (128 under each of 8 pads) and 960
``VSS`` points (120 under each of 8 pads). The feed point step lists them in
``build/layout/bumps.txt`` and in the file that the sign-off configuration
includes. If your bumps or your grid reach the block elsewhere, the drop
figures no longer hold and must be computed again with your points. With
your lattice at any of the 32 offsets the drop is at most that of the
committed one, since ``make ir-lattice`` fails when another offset is worse.

``make ir-lattice`` in run 17s gave the drop below on the final layout, with
sign-off's power table of 149.3 mW. The committed offset (40, 0) um is the
worst, at 1.72% on ``VSS`` (12.03 mV), and no offset exceeds the
specification's 2%. Over the 32 offsets the drop ranges from 1.23 to 1.68% on
``VDD`` and from 1.20 to 1.72% on ``VSS``. The check ranks the offsets by
their worse net, so the ``VDD`` drop at (0, 0) um, 1.68%, lies above the
committed offset's 1.54%.

.. list-table:: Static drop at each lattice offset, share of 0.70 V, run 17s
   :header-rows: 1
   :widths: 12 12 13 13 12 12 13 13

   * - x (um)
     - y (um)
     - ``VDD`` (%)
     - ``VSS`` (%)
     - x (um)
     - y (um)
     - ``VDD`` (%)
     - ``VSS`` (%)
   * - 0
     - 0
     - 1.68
     - 1.57
     - 0
     - 20
     - 1.33
     - 1.48
   * - 10
     - 0
     - 1.42
     - 1.35
     - 10
     - 20
     - 1.36
     - 1.21
   * - 20
     - 0
     - 1.53
     - 1.29
     - 20
     - 20
     - 1.44
     - 1.22
   * - 30
     - 0
     - 1.52
     - 1.49
     - 30
     - 20
     - 1.44
     - 1.22
   * - 40
     - 0
     - 1.54
     - 1.72
     - 40
     - 20
     - 1.36
     - 1.38
   * - 50
     - 0
     - 1.32
     - 1.45
     - 50
     - 20
     - 1.29
     - 1.40
   * - 60
     - 0
     - 1.29
     - 1.52
     - 60
     - 20
     - 1.24
     - 1.48
   * - 70
     - 0
     - 1.45
     - 1.52
     - 70
     - 20
     - 1.27
     - 1.49
   * - 0
     - 10
     - 1.45
     - 1.45
     - 0
     - 30
     - 1.29
     - 1.49
   * - 10
     - 10
     - 1.36
     - 1.22
     - 10
     - 30
     - 1.28
     - 1.32
   * - 20
     - 10
     - 1.47
     - 1.20
     - 20
     - 30
     - 1.26
     - 1.31
   * - 30
     - 10
     - 1.46
     - 1.26
     - 30
     - 30
     - 1.27
     - 1.31
   * - 40
     - 10
     - 1.35
     - 1.50
     - 40
     - 30
     - 1.31
     - 1.38
   * - 50
     - 10
     - 1.31
     - 1.40
     - 50
     - 30
     - 1.28
     - 1.34
   * - 60
     - 10
     - 1.23
     - 1.50
     - 60
     - 30
     - 1.37
     - 1.32
   * - 70
     - 10
     - 1.29
     - 1.51
     - 70
     - 30
     - 1.36
     - 1.33

IR drop and power
-----------------

The specification limits the static drop to 2% on ``VDD`` and on ``VSS``,
14 mV at the typical 0.70 V. The drop is measured from ideal supplies at the
feed points, so the 2% is this block's share only. The drop in your grid and
package up to the feed points adds to it, and the chip's budget must cover
both. Sign-off's drop check uses the workload's activity and the
specification's macro power on top of Liberty's, 1.64 mW for each SRAM and
0.88 mW for each register file. ``make ir-lattice`` computes the drop at every
offset with the same power table.

.. list-table:: Workload power at TT, sign-off
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Power (mW)
     - Current on each net at 0.70 V (mA)
     - Run
   * - Main line, the square, signed off
     - 149.3
     - 213
     - 17s
   * - Release 3.0, the square, signed off
     - 151.8
     - 217
     - 16s
   * - Release 2.1, the strip, signed off
     - 152.5
     - 218
     - 13s

The square draws about what the strip does. At the committed offset each of
the 8 pads of a net carries about 27 mA, against about 14.5 mA for the strip's
15 (estimate from the figures above), so the drop in your package and bumps
rises with it. Sign-off splits run 17s's power as below. The macros' share
holds the specification's power for each macro on top of their Liberty power.

.. list-table:: Workload power by group at TT, sign-off, run 17s
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power (mW)
   * - Memory macros
     - 132.4
   * - Clock network
     - 6.5
   * - Registers
     - 6.8
   * - Combinational logic
     - 3.6
   * - Total
     - 149.3
   * - Leakage, included in the groups above
     - 3.05

Sign-off's drop on the committed feed points is below the limit on both
nets. Both worst points lie in SRAMs of the north row, at the west and east
ends of the SRAM block.

.. list-table:: Static drop at the committed offset, sign-off, run 17s
   :header-rows: 1
   :widths: 14 24 62

   * - Net
     - Drop
     - Worst point
   * - ``VDD``
     - 1.42% (9.94 mV)
     - ``u_main.g_bank[3].g_way[1].u_sram.u_ram`` at (178.664, 171.408) um
   * - ``VSS``
     - 1.57% (10.99 mV)
     - ``u_main.g_bank[0].g_way[0].u_sram.u_ram`` at (15.608, 171.024) um

``make ir-lattice`` reads 1.72% at the same offset, 0.15 points more than
sign-off, since it takes the macros' stated power over their whole outline.

The power and the drop are estimates, because the macro models are typical
only and the activity comes from a simulation without cell delays.


Routing over the block
======================

Inside the block, signals are routed on M2 to M7, as the flow sets them, and
the grid uses M1, M2 and M5 to M9. The abstract obstructs M1 to M8 over the
whole outline, and M9 is filled with the supply pins, so you cannot route
signals over the block.


Macros inside
=============

The block holds 16 ``fakeram_256x64`` SRAMs (16.72 x 42.0 um) for the main FTB
and 7 ``fakeregfile_64x64`` register files (8.36 x 28.0 um) for the FTQ copies.
The floorplan stage finds them by instance name and places them as fixed, from
the frozen outline and the settings in ``flow/config.tcl``. The SRAMs fill the
north of the core in two rows of eight. Each bank is a group of 2 x 2 whose two
columns face one pin channel, banks 0 to 3 from west to east, with ways 0 and
1 in the north row and ways 2 and 3 in the south row. The register files form
a row 28 um above the south edge of the core, under which the fetch pins
stand. The table gives the lower-left corner of each macro on the die, as the
floorplan places it, and the final layout of run 17s holds every macro fixed
at exactly this place and orientation. The south row stands 0.024 um below
the macro grid, so that its flipped pins meet the M4 tracks.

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
     - 7.248
     - 150.240
     - MY
   * - ``u_main.g_bank[0].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 33.984
     - 150.240
     - R0
   * - ``u_main.g_bank[0].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 7.248
     - 106.200
     - R180
   * - ``u_main.g_bank[0].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 33.984
     - 106.200
     - MX
   * - ``u_main.g_bank[1].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 52.704
     - 150.240
     - MY
   * - ``u_main.g_bank[1].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 79.392
     - 150.240
     - R0
   * - ``u_main.g_bank[1].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 52.704
     - 106.200
     - R180
   * - ``u_main.g_bank[1].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 79.392
     - 106.200
     - MX
   * - ``u_main.g_bank[2].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 98.112
     - 150.240
     - MY
   * - ``u_main.g_bank[2].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 124.848
     - 150.240
     - R0
   * - ``u_main.g_bank[2].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 98.112
     - 106.200
     - R180
   * - ``u_main.g_bank[2].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 124.848
     - 106.200
     - MX
   * - ``u_main.g_bank[3].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 143.568
     - 150.240
     - MY
   * - ``u_main.g_bank[3].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 170.304
     - 150.240
     - R0
   * - ``u_main.g_bank[3].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 143.568
     - 106.200
     - R180
   * - ``u_main.g_bank[3].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 170.304
     - 106.200
     - MX
   * - ``u_ftq.u_prefetch_copy.u_ram``
     - ``fakeregfile_64x64``
     - 58.848
     - 30.192
     - R0
   * - ``u_ftq.u_fetch_lo.u_ram``
     - ``fakeregfile_64x64``
     - 69.216
     - 30.192
     - MY
   * - ``u_ftq.u_fetch_hi.u_ram``
     - ``fakeregfile_64x64``
     - 83.568
     - 30.192
     - R0
   * - ``u_ftq.u_redirect_lo.u_ram``
     - ``fakeregfile_64x64``
     - 93.936
     - 30.192
     - MY
   * - ``u_ftq.u_redirect_hi.u_ram``
     - ``fakeregfile_64x64``
     - 108.288
     - 30.192
     - R0
   * - ``u_ftq.u_update_lo.u_ram``
     - ``fakeregfile_64x64``
     - 118.656
     - 30.192
     - MY
   * - ``u_ftq.u_update_hi.u_ram``
     - ``fakeregfile_64x64``
     - 133.008
     - 30.192
     - R0


Size
====

.. list-table:: Size of the final layout, run 17s
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Synthesized cells
     - 48,691, of which 16,774 are registers
   * - Synthesized cells without buffers and ties, against the 100,000 planned
     - 48,557
   * - Standard cells of the scan netlist
     - 9,485.8 um2
   * - Scan netlist and macros over the core
     - 61.92%
   * - Placed cells without fill
     - 70,578
   * - Cell area without fill
     - 11,555.8 um2
   * - Placed utilization, with macros and taps
     - 68.2%
   * - SLVT share of the cells
     - 6.53% (4,607 cells)
   * - Router violations
     - 0
   * - Open signal nets
     - 0 of 72,129

The outline was frozen so that the scan netlist and the macros fill 62% of the
core, and the floorplan check fails outside 61.5 to 62.5%. The placed design
fills more, with timing repair, clock buffers and the spare cells. The main
line's final layout has 10% more placed cells than release 3.0's (64,076 in
11,176.2 um2, run 16s), and the repair at the global and detailed routing
stages added 6,394 of its cells (stage reports of run 17s). Release 2.1 had
15.90% SLVT cells on the strip (run 13s).


Spare cells
===========

The layout carries 18 groups of spare cells for later changes, 360 cells in
all. Sixteen groups stand near the points of a grid of 4 columns by 4 rows over
the core, each at the nearest place that is clear of macros, keep-outs and
taps, and no point of the core may lie more than 40 um from a group's centre.
Two more stand beside the logic that ECOs 1 and 2 changed, each within 10 um of
the median place of its registers: group 17 beside the override check's L3 and
L4 registers, and group 18 beside the return stacks' restore registers. The
hand-off's ``spare_cells.tsv`` gives every group's cells and places.

.. list-table:: Spare cell placement, run 17s
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - Worst distance from a point of the core to a group's centre
     - 34.0 um, at (2.2, 192.2) um
   * - Distance of groups 17 and 18 from their registers' median place
     - 0.0 um, 0.1 um
   * - Sites kept free in the 24 x 24 um square around the override check
     - 1,960 of 39,506 (5.0%)
   * - Spare cells in use
     - 0 of 360

The placement stage measures the distance over points 0.5 um apart. The list
in the hand-off, which measures it from the cells of the final layout, gives
34.2 um. The check's anchor is the median place of its 214 registers and the
restore's anchor that of its 101 registers. The table gives each group's
centre on the die, from the placement stage of run 17s.

.. list-table:: Spare group centres, run 17s
   :header-rows: 1
   :widths: 20 20 20 40

   * - Group
     - x (um)
     - y (um)
     - Placed beside
   * - 01
     - 25.8
     - 25.8
     - its grid point
   * - 02
     - 73.4
     - 25.8
     - its grid point
   * - 03
     - 120.9
     - 25.8
     - its grid point
   * - 04
     - 168.4
     - 25.8
     - its grid point
   * - 05
     - 25.8
     - 73.3
     - its grid point
   * - 06
     - 73.4
     - 73.3
     - its grid point
   * - 07
     - 120.9
     - 73.3
     - its grid point
   * - 08
     - 168.4
     - 73.3
     - its grid point
   * - 09
     - 26.4
     - 120.8
     - its grid point
   * - 10
     - 73.4
     - 120.8
     - its grid point
   * - 11
     - 120.9
     - 120.8
     - its grid point
   * - 12
     - 167.9
     - 120.8
     - its grid point
   * - 13
     - 26.4
     - 168.3
     - its grid point
   * - 14
     - 73.4
     - 168.3
     - its grid point
   * - 15
     - 120.9
     - 168.3
     - its grid point
   * - 16
     - 167.9
     - 168.3
     - its grid point
   * - 17
     - 115.5
     - 70.6
     - the override check
   * - 18
     - 108.1
     - 59.8
     - the return stacks' restore

A change at the L4 override is planned as an all-layer change with new cells,
because ECO 2 showed that spare gates cannot build a term a few gates deep in
time. The placement therefore keeps holes of placement blockage in a square
of 24 x 24 um around the check. In run 17s, 49 of the pattern's 54 holes
were placed, and the other 5 fell on sites that were not free. The final
stage removes the holes before the fill, so the fill cells hold those sites in
the hand-off, and such a change takes its cells' places back from the fill.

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

Every spare cell's name begins with ``spare_`` and then the group's label,
its number on the grid (``spare_07_nand_1``) or its number and anchor
(``spare_17_check_nand_1``, ``spare_18_restore_nand_1``). The floorplan and
scan check leaves a flop with that prefix out of the chain rule, because a
spare flop holds no state that a test could load or read, and a chain through
it would break once a change takes it into use. It still fails a prefixed flop
whose clock pin no tie cell drives. ``make handoff`` writes ``spare_cells.tsv``
with ``scripts/spare_list.py`` from the final DEF and includes it in the
hand-off. It lists every spare cell with its group, instance, master,
lower-left corner in um and orientation.


Releases 1.0 to 2.1
===================

The strip part, releases 1.0 to 2.1, is described by these notes as they stand
at release 2.1's commit e8796fb, which hold for it unchanged: its outline of
407.106 x 93.960 um, its pins, macros, clock tree, bump model, spare cells,
slack by interface, power and drop, and its own list of what was not checked.
``make release-2.1`` rebuilds release 2.1 from that commit and signs it off,
and ``make release-2.0``, ``make release-1.1`` and ``make release-1.0`` do the
same for the older releases. Note from those notes that release 1.0's hand-off
carries stand-alone constraints whose output delays are 30 to 50 ps too tight
and whose reset bounds to the gated outputs are 169 to 271 ps too loose, which
release 1.1 corrects.


What was not checked
====================

* Runs 17s and 17t compared neither the lock nor the recorded figures, which
  were not applicable there, since the clones had no locked files beside
  them. The release run 17r in the main work tree checked both.
* The first comparison of F1 and F2 (runs 14a and 14b) used the layout
  tool's timing and read its path groups on the placement's estimate (run
  record Runs 14a to 14d, section What was not checked). The second (runs
  14c and 14d) judged both on their detailed routes with sign-off's timing,
  clock, power and drop checks, but not with its electrical, DRC or LVS
  checks, and each variant was built once in each pair, at 4 threads. Only
  F1 was closed.
* The main line's layout was built at 8 threads only (runs 17 and 17s), as
  release 3.0's was (runs 15 and 16s), and no other seed or thread count was
  tried.
* ``make compare-sdc`` agrees in the shift mode only with sign-off's copy
  of the clock gates' Liberty. With the kit's own, a plain timer leaves
  13,156 endpoints unconstrained under either constraint set (run 17s).
* The drop is computed at 32 offsets of the bump lattice, 10 um apart. A slot
  whose lattice falls between those steps was not computed.
* A backend redirect that meets an override at the L0 redirect mux drops the
  override, but not its micro-buffer write. The check chooses the write from
  the block in L4 in the cycle in which it decides the override, whatever the
  redirect does, so the block's entry is rewritten with its confirmed exit,
  length, target and counter, and ``CNT_MICRO_ALLOC`` counts the write. Only
  the restart, the restore of the return stacks, ``dp_flush_tag`` and
  ``CNT_OVERRIDE`` follow the redirect. The same holds for an override of a
  block that the redirect discards, and in every release. The HALLWAY-FTB
  interface specification states the write (Requests that meet), and no test
  of the bench checks it.
* In the main line's RTL, sign-off's mutant check caught 28 of 30 mutants and
  17 of 20 control mutants (run 17t). Five mutants survive, 20, 25, 91, 100
  and 105, as in release 3.0. The release run (run 17r), which sets no mutant
  aside, caught 27 of 30 and 17 of 20, with mutant 28 of release 3.0 surviving
  as well. ``make prove-mutants`` proved all six unable to change a port on
  the main line's RTL at commit 9d3ed8e, with the interface's rules that each
  proof names (run record Allocation fix on the square part). Sign-off's check
  cannot read these proofs, so it still counts them as survivors. The proofs
  of mutants 20 and 105 are split into parts, each of which assumes what
  another part asserts. That the parts hold together is argued in the run
  record Release 3.0 function, and no tool checks that link.
* The case that catches mutant 5 of the allocation rule
  (``alloc_way_rewritten``) rests on the bench's commit timing, which no
  check of its own holds. A change of the bench's commit batching or of the
  commit pipeline could leave it passing without reaching the cancel that
  it tests.
* The stack-action term's cases and faults were run in simulation of the RTL,
  not at gate level.
* ASAP7 has no antenna rules, so sign-off's antenna check does not apply and
  the layout was not checked for antenna effects.
* The macros have typical-only timing and no layout. Every path through them
  is an estimate, and the GDS holds them as empty cells, so sign-off's DRC and
  LVS take them as their LEF pins.
* ASAP7 has no LVS deck. Sign-off traces the metal and vias of the GDS to the
  pins of the cells and extracts no device, so no transistor-level LVS is run.
* The DRC deck ran 258 rules on 80 of the die's 400 windows and found 0
  violations there. It left 117,884 markers in 18 rules that stock ASAP7
  blocks also break, which sign-off does not judge (run 17s). The other 320
  windows were not checked.
* The static drop and the power are estimates. The macros draw their Liberty
  power with the specification's figure for each macro added on top, and the
  activity comes from a simulation without cell delays, which leaves out
  glitch power.
* The SS and FF parasitics come from one set of extraction rules, so they
  differ in nothing but the corner that reads them. Nets with a non-default
  rule, such as the clock trunk, are checked against the spacing of the LEF
  and not of their rule.
* Equivalence is proved with ``scan_en`` at 0, and the ``scan_out`` ports are
  not compared. The scan path is covered by the scan shift simulation alone.
* The crossing check covers the structure of each crossing. The stability of
  the crossing data and the pulse widths are left to the testbench.
* Neither the Liberty files nor the constraints limit fanout, so fanout is not
  checked.
* The Liberty views model the functional mode only and hold no path inside the
  block. A chip timed with them leaves out the internal paths and the shift
  mode. For a flat check, read ``hallway_ftb.v`` and the SPEF of the block at
  its instance with the stand-alone constraints.
* In the shift mode with the kit's own Liberty, a plain timer left 13,156
  endpoints unconstrained (the scan inputs and six ``scan_out`` ports) with
  either constraint set on releases 1.1 and 2.0, because the kit's clock-gate
  view passes no clock while its test enable is 1. Sign-off times them with
  its own copy of that view. The cause is the kit's view, not the layout. On
  the main line's layout (run 17s) the count was the same, and the input hold
  group at FF also differed by 2.18 ps between the two sets with the kit's
  view.
* The views have not been compared against flat timing of a chip that holds
  the block.
* The testbench drives one backend redirect at a time, so a redirect naming
  the last committed slot one cycle after another redirect was checked only
  in a directed simulation of release 1.1's RTL, outside the testbench
  (run 6), and not again on release 3.0's RTL.
* The spare cells are in no scan chain and drive nothing, so a manufacturing
  test reaches neither them nor a spare flop that a later change takes into
  use.
* Two GDS files streamed from the same layout differ byte for byte, so the
  manifest's checksum of the GDS holds for the build that wrote it.
