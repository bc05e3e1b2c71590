=============================
HALLWAY-FTB integration notes
=============================

HALLWAY-FTB (``hallway_ftb``) predicts the fetch blocks of a server core's
decoupled front end and queues them for fetch, the L2 prefetcher and the
backend. It is one flat hard block on ASAP7 at 1.1 GHz with 23 memory macros,
and you place one per core between the direction predictor to the north and the
instruction cache to the south.

The ports, handshakes and registers are specified in the HALLWAY-FTB interface
specification, and the function, floorplan and clocking in the HALLWAY-FTB
block specification. Run numbers below refer to the Runs table. Run 1 is the
first placement, run 2 the first route, and run 2s the sign-off of run 2. Any
other figure is the specification's unless the text names its source.

The views described here are those of run 2. That database has not passed
sign-off, and the RTL has changed since it was built (see Known limits), so you
rebuild the views at the commit you integrate.


Hand-off views
==============

Every view is built from the checkout by make into ``build/layout/``.
``make handoff`` runs whatever stages are out of date, from synthesis through
placement, clock tree, routing and fill to the GDS, and then writes the views.
``make layout-views`` writes only the abstract and the two Liberty views from
the finished layout (``build/layout/6_final.odb``). The repository holds the
constraints and the scripts that build the rest, but no GDS, netlist,
parasitics or generated view.

.. list-table::
   :header-rows: 1
   :widths: 18 40 24 18

   * - View
     - File
     - Made by
     - Committed
   * - GDS
     - ``build/layout/6_final.gds``
     - ``make handoff`` (``make layout-gds``)
     - no
   * - Netlist
     - ``build/layout/6_final.v``, without fill and tap cells
     - finish stage, ``make layout-final``
     - no
   * - Abstract LEF
     - ``build/layout/views/hallway_ftb.lef``
     - ``make layout-views``
     - no
   * - Liberty, SS
     - ``build/layout/views/hallway_ftb_SS.lib`` (0.63 V, 100 C)
     - ``make layout-views``
     - no
   * - Liberty, FF
     - ``build/layout/views/hallway_ftb_FF.lib`` (0.77 V, 0 C in the kit)
     - ``make layout-views``
     - no
   * - SPEF
     - ``build/layout/6_final_slow.spef`` and ``6_final_fast.spef``
     - finish stage, ``make layout-final``
     - no
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - written by hand
     - yes
   * - SDC as timed after routing
     - ``build/layout/6_final.sdc`` (functional mode)
     - finish stage, ``make layout-final``
     - no
   * - Scan chain order
     - ``build/layout/scan_chains.json``
     - scan stitch stage, ``make layout-place``
     - no
   * - Cell list
     - ``scripts/cell_list.py``, which writes ``build/synth/cells/``
     - ``make cells``
     - script only

Each Liberty view is written in a session that loads only its own corner,
because with both corners loaded the fast view would take the slow
clock-to-output. The constraints behind the views are ``constraints/func.sdc``
without its ``set_driving_cell`` line, so the arcs count no driver at the pins
and your timer adds your own. ``constraints/func.sdc`` sources the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``) to place the port budgets
at the mean clock arrival, so it reads only where that command is installed.
``build/layout/6_final.sdc`` holds the same constraints expanded to plain SDC
commands, with the reference pins written out.

The kit has no layout for ``fakeram_256x64`` and ``fakeregfile_64x64``, so the
GDS holds them as empty cells of those names.


Outline
=======

The block is a strip with its long axis east to west, at an aspect ratio of
4.5:1. Its outline is fixed at RTL freeze. The floorplan stage then sizes the
core so that the scan netlist's cell area plus the macro area fills 62% of it.
Until RTL freeze the stage derives the outline again from every synthesis, so
the figures below are trial figures from run 1, which run 2 kept. The block
specification's estimate, made before the first synthesis, was a core of about
417 x 93 um. Keep some room around the trial outline until RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Figure
     - Value
     - Run
   * - Die
     - 403.974 x 93.150 um (37,630 um2)
     - 1
   * - Core
     - 399.654 x 88.830 um, 2.16 um inside the die on every side
     - 1
   * - Scan netlist cell area
     - 9,130.2 um2
     - 1
   * - Macro area
     - 12,874.4 um2
     - 1
   * - Utilization at the floorplan
     - 61.98%
     - 1
   * - Utilization after routing (cells and buffers, no fill)
     - 66.26%
     - 2

Every coordinate in this document is in um from the lower-left corner of the
die, with the block unrotated (R0) and its north edge at y = 93.150.


Pins
====

Each interface has its own stretch of the edge that faces its neighbour. The
pins are 0.024 x 0.084 um rectangles on the die boundary, on M5 along the north
and south edges and on M4 along the east and west edges. Within a stretch they
are spread evenly in alphabetical order of the port name, each bus from bit 0
upward. They run west to east on the north and south edges and south to north
on the east and west edges, and on the east edge every ``be_redirect_`` port
comes before the ``be_commit_`` ports. The table gives the span of pin centres
(run 1, unchanged in the abstract of run 2). The abstract LEF gives the exact
position of every pin.

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 7 23 12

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
     - x 154.716 to 249.276
     - 1.37
   * - Fetch
     - ``fetch_*`` (120)
     - south
     - M5
     - x 110.460 to 201.612
     - 0.77
   * - Backend redirect
     - ``be_redirect_*`` (62)
     - east
     - M4
     - y 4.284 to 45.228
     - 0.67
   * - Backend commit
     - ``be_commit_*`` (65)
     - east
     - M4
     - y 45.900 to 88.860
     - 0.67
   * - L2 prefetch
     - ``l2_*`` (44)
     - west
     - M4
     - y 4.188 to 27.132
     - 0.53
   * - Scan, ``clk_core`` chains
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]`` (31)
     - west
     - M4
     - y 27.660 to 43.644
     - 0.53
   * - Clocks and resets
     - ``clk_core``, ``rst_core_n``, ``pclk``, ``presetn``
     - west
     - M4
     - y 45.900, 46.332, 46.812, 47.244
     - 0.44
   * - Scan, ``pclk`` chain
     - ``scan_in[15]``, ``scan_out[15]``
     - west
     - M4
     - y 49.692, 50.556
     - 0.86
   * - Configuration (APB)
     - ``apb_*`` (81)
     - west
     - M4
     - y 52.140 to 89.004
     - 0.46

The supply pins are described under Power.


Clocks
======

``clk_core`` (0.909 ns) and ``pclk`` (10 ns, asynchronous to ``clk_core``)
enter at the middle of the west edge, at y = 45.900 and y = 46.812 on M4
(run 1). ``clk_core`` must be locked 1:1 to the DDR5-4400 controller clock,
so that the crossings to the uncore stay synchronous. The block is timed with
an uncertainty of 30 ps for setup and 10 ps for hold on ``clk_core``, and
300 ps for setup and 10 ps for hold on ``pclk``. The jitter of your clocks
must fit inside these figures.

Inside the block, a trunk runs east along the strip on M6 just below the SRAM
row, with double spacing, and branches drop to the registers and to the clock
pins of the 23 macros, which hang on the same tree. ``pclk`` has a small tree
of its own at the west end. Run 2 has 88 trunk nets on double spacing, with
2,485 um of wire on M6, 970 um on M7 and 714 um on M5.

.. list-table:: Clock arrival behind the ``clk_core`` and ``pclk`` pins
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - FF
     - Run
   * - Mean arrival at 16,365 ``clk_core`` registers, layout tool
     - 323.8
     - 195.8
     - 2
   * - Earliest to latest ``clk_core`` register
     - 316.8 to 331.5
     - 189.3 to 208.4
     - 2
   * - ``clk_core`` skew at the registers, layout tool
     - 14.6
     - 19.1
     - 2
   * - Earliest to latest macro clock pin
     - 322.1 to 333.5
     - 194.8 to 202.5
     - 2
   * - Mean arrival at the ``clk_core`` registers, sign-off
     - 321.6
     - 197.0
     - 2s
   * - Mean arrival at the ``pclk`` registers, sign-off
     - 80.7
     - 45.2
     - 2s

Sign-off of run 2 measured a skew of 31.0 ps over all registers, port registers
within 17.6 ps of the mean at SS (against its limit of 45.5 ps), and a worst
clock-pin slew of 39.7 ps at the typical corner (against 60 ps). The sign-off
figures are on extracted parasitics, and those of the layout tool on its own
estimate. Both include the ``BUFx2_ASAP7_75t_R`` that the constraints of the
block place at each input.

The port budgets count from the mean arrival at the registers inside,
about 320 ps after the edge reaches ``clk_core`` at SS (run 2s). Your tree
should therefore bring the edge to the neighbouring port registers at about
the time the registers inside see it. Give your clock tree builder the
insertion delay from the Liberty views, so that it starts the branch to the
block that much earlier than the branches to its neighbours.

Clock latency in the Liberty views
----------------------------------

Each Liberty view carries the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk_core`` and ``pclk``, tabled over the
input slew. The clock-to-output, setup and hold arcs of the data pins count
from the clock pin with the tree included. A timer that reads these views
therefore places the registers inside at their real arrival, and you add no
latency of your own for the block. The views were timed with the 5% derates of
the block constraints in place and with no driver at the clock pins. The
rising-edge values at zero input slew are these (run 2).

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
   * - ``clk_core``
     - SS
     - 282.6
     - 331.6
   * - ``clk_core``
     - FF
     - 172.2
     - 202.0
   * - ``pclk``
     - SS
     - 47.2
     - 51.9
   * - ``pclk``
     - FF
     - 30.4
     - 33.9

At 20 ps of input slew the ``clk_core`` values at SS are 288.5 and 337.5 ps.
The pin capacitance of ``clk_core`` is 2.42 fF at SS and 2.88 fF at FF, and
that of ``pclk`` 5.57 fF and 6.03 fF (run 2).


Resets
======

The block has two resets, both active low. ``rst_core_n`` resets the
``clk_core`` domain and ``presetn`` the ``pclk`` domain. Both are asynchronous
at the pins, and you can assert and release each at any time, alone or with the
other. Inside, each is synchronized by two flops in its own domain
(``u_core_reset_sync`` and ``u_apb_reset_sync``). Every flop that resets does
so synchronously, because no ASAP7 scan flop has an asynchronous reset. The
outcome of each reset alone is given in the HALLWAY-FTB block specification,
section Resets.

The raw pin also gates the valid and ready outputs of its domain low at once,
and keeps them low until 2 cycles of its clock after the pin rises. For
``rst_core_n`` these are ``dp_req_valid``, ``dp_flush``, ``dp_rsp_ready``,
``fetch_valid``, ``fetch_flush``, ``be_redirect_ready``, ``be_commit_ready``
and ``l2_valid``. For ``presetn`` it is ``apb_pready``.

Your level must guarantee the following.

* Each reset stays low for at least 2 cycles of its own clock (1.818 ns for
  ``rst_core_n`` and 20 ns for ``presetn``) while that clock runs. A shorter
  pulse or a glitch can fall between two clock edges and be missed by the
  synchronizer, while the gated outputs still drop for its length.
* After a core reset, the first backend redirect names FTQ slot 63.
  ``be_commit_ready`` rises 263 ``clk_core`` cycles after ``rst_core_n`` rises,
  once the initialization sweep is done, or 264 when the rise falls within a
  setup time of a clock edge.
* The APB master waits for ``apb_pready`` in every access. The slave takes no
  access before the 5th ``pclk`` edge after ``presetn`` rises.

Time the reset nets as the block does. Its constraints bound each reset pin by
one cycle of its own clock without clock latency, counted together with the
output budget on the gated outputs, and check no hold on it. The Liberty views
show this as a setup arc from each reset pin to its clock and as combinational
arcs from the pin to its gated outputs. At your level, use a one-cycle
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from your
reset source rather than a clocked check.

A gated output follows the reset pin without a clock, so a neighbour that
samples it can see it fall at any point in its cycle. Reset that neighbour from
the same reset, or synchronize the signal there.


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
the setup uncertainty. The reference edge lies 321.6 ps behind the edge at the
``clk_core`` pin at SS and 197.0 ps at FF (run 2s). With the Liberty views you
need not add this yourself, because their arcs include the tree.

The table gives the budget, the time left inside the block, and the worst slack
that run 2s found on the port paths of each interface in the functional mode,
for setup at SS and hold at FF. At FF the earliest change of an output
reaches its pin later than the reference edge by its hold slack plus the 10 ps
hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 26 26

   * - Interface
     - Budget (ps)
     - Inside (ps)
     - Setup slack at SS, in and out (ps)
     - Hold slack at FF, in and out (ps)
   * - ``dp_``
     - 400
     - 479
     - +109.0, +164.0
     - +20.7, +69.2
   * - ``fetch_``
     - 360
     - 519
     - +48.2, +180.5
     - +20.3, +57.2
   * - ``be_``
     - 500
     - 379
     - +60.1, +94.6
     - +13.3, +98.1
   * - ``l2_``
     - 450
     - 429
     - +33.1, +141.0
     - +20.6, +62.2
   * - ``apb_`` (``pclk``)
     - 4,000
     - 5,700
     - +5,170.2, +5,405.7
     - +10.1, +55.0
   * - Scan chains 0 to 14
     - 450
     - 429
     - +139.4, +225.4
     - +26.3, +58.3
   * - Scan chain 15 (``pclk``)
     - 4,000
     - 5,700
     - +5,568.7, +5,515.7
     - +14.8, +65.0

The smallest margins are on ``l2_ready`` (+33.1 ps), which reaches the prefetch
walker and the read enable of the prefetch regfile copy, and on ``fetch_ready``
(+48.2 ps), which reaches the fetch-side registers of the FTQ. The worst output
paths of ``dp_``, ``be_`` and ``l2_`` run from the core reset synchronizer
through the reset gating.

The scan budgets in the functional mode are set by the block constraints and
not by the specification. The ``clk_core`` chains take the L2 budget of the
west edge, and the ``pclk`` chain the APB budget. In the shift mode every port
has 4 ns (see Scan).

The block constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load
every output with 5 fF. The Liberty views give the real pin capacitance and the
output delay as a function of load, so your timer uses your own drivers and
loads.


Scan
====

Every flop is a scan flop, and the chains are stitched in layout by location,
so ``scan_out`` is tied 0 in the RTL and an RTL simulation at your level shows
0 there. The ``shift`` mode holds ``scan_en`` at 1 and runs both clocks at
100 MHz, and its constraints (``constraints/shift.sdc``) give every port 4 ns,
40% of the 10 ns shift cycle. In the functional mode you hold ``scan_en`` at
0. It is also the test enable of every clock gate, so a 1 opens every gate.

.. list-table:: Scan chains (run 1, kept in run 2)
   :header-rows: 1
   :widths: 18 15 42 25

   * - Chain
     - Clock
     - Ports
     - Length (flops)
   * - 0 to 13
     - ``clk_core``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,090 each
   * - 14
     - ``clk_core``
     - ``scan_in[14]``, ``scan_out[14]``
     - 1,089
   * - 15
     - ``pclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 90

The chains hold 16,439 flops in all (run 1). A full load of the longest chain
takes 1,090 shift cycles, 10.9 us at 100 MHz. No chain ends on the first stage
of a synchronizer.

Every scan cell passes its inverted output to the next cell, so each cell
inverts the shifted data. A chain of even length returns the bits as shifted
in, and chain 14, of odd length, returns their complement.

The chain order is in ``build/layout/scan_chains.json``. It lists each chain's
clock, ports, length and cells from ``scan_in`` to ``scan_out``. The scan
stitch stage writes it again on every run, so take it from the same run as the
netlist.

Sign-off of run 2 passed setup and hold in the shift mode at SS, TT and FF. The
Liberty views model the functional mode only, with ``scan_en`` held at 0 and no
arc on it. To time the shift mode at your level, time the block flat from its
netlist and SPEF.


Power
=====

The block has one supply net pair, ``VDD`` and ``VSS``, always on. Inside, the
grid uses M1 and M2 rails, M5, M6 and M7 straps, and a mesh on M8 and M9 with
straps 1.6 um wide and 2.4 um apart, at a pitch of 8 um for each net (run 2).
The M9 straps are the supply pins, and the M8 straps stay inside.

.. list-table:: Straps on M8 and M9 (run 2)
   :header-rows: 1
   :widths: 10 10 10 45 25

   * - Net
     - Layer
     - Straps
     - Centre lines (um)
     - Extent (um)
   * - ``VDD``
     - M9, pin
     - 50
     - x = 7.16 + 8k, k = 0 to 49
     - y 2.151 to 90.999
   * - ``VSS``
     - M9, pin
     - 50
     - x = 3.16 + 8k, k = 0 to 49
     - y 2.151 to 90.999
   * - ``VDD``
     - M8
     - 11
     - y = 7.16 + 8k, k = 0 to 10
     - x 3.688 to 399.960
   * - ``VSS``
     - M8
     - 11
     - y = 3.16 + 8k, k = 0 to 10
     - x 2.360 to 395.960

Bump model
----------

The chip's bumps and thick upper metals are not in the kit. The block therefore
assumes that your level delivers ``VDD`` and ``VSS`` at fixed feed points on
its M9 straps, through V9 from above. The model has 18 bumps in two rows of
nine at a 40 um pitch, with 16 um pads, centred on the core. The rows lie at
y = 26.575 and y = 66.575, and the columns at x = 41.987 + 40k for k = 0 to 8.
``VDD`` and ``VSS`` alternate in a checkerboard, with ``VDD`` at the west end
of the lower row. Each bump feeds the straps of its net that lie under its pad,
at three points on each strap, which gives 54 feed points per net (run 1, kept
in run 2). The sign-off configuration feeds the grid at these points only, and
``build/layout/bumps.txt`` lists them. If your bumps or your grid reach the
block elsewhere, the drop figures below no longer hold and must be computed
again with your points.

IR drop budget
--------------

The specification limits the static drop to 2% on ``VDD`` and on ``VSS``, 14 mV
at the typical 0.70 V. The drop is measured from ideal supplies at the feed
points, so the 2% is this block's share only. The drop in your grid and package
up to the feed points adds to it, and the chip's budget must cover both.

Run 2s measured 4.80% (33.6 mV) on ``VDD`` at ``u_ftq.u_redirect_lo.u_ram`` and
4.72% (33.0 mV) on ``VSS`` at ``u_ftq.u_update_hi.u_ram``, both in the regfile
row. The block thus uses more than twice its share. The grid is being
redesigned for it (run 2), and the M8 and M9 straps above can change with it.
Until the drop passes, allow for 4.8% in the block.

Run 2s puts the block at 138.8 mW at the typical corner on the testbench's
sustained workload, of which 121.5 mW is in the 23 macros (their Liberty power
plus the specification's 1.5 mW per SRAM and 0.8 mW per regfile). That is about
200 mA on each net at 0.70 V. Both figures are estimates, because the macro
models are typical only and the activity comes from a simulation without cell
delays.


Routing over the block
======================

Inside the block, signals are routed on M2 to M7 and the upper clock tree on M5
to M7. Run 2s found no signal wire on M1, M8 or M9. Power uses M1 and M2, M5 to
M7 and the M8 and M9 mesh.

The abstract LEF of run 2 obstructs the whole outline (x 0 to 403.974, y 0 to
93.150) on every metal from M1 to M9, and on the threshold-voltage implant
layers. You therefore cannot route over the block at all, not even on M8 or M9
in the 2.4 um gaps between the straps. Only V9 and the Pad layer above M9 are
left open, for your supply connection to the M9 pins. The obstruction comes
from the flow writing the abstract with every occupied layer bloated to the
outline (``write_abstract_lef -bloat_occupied_layers``). A channel over the
block on M8 or M9 would need an abstract that obstructs only the straps on
those layers, and the flow does not write one.


Macros inside
=============

The block holds 16 ``fakeram_256x64`` SRAMs (16.72 x 42.0 um in the kit) for
the main FTB and 7 ``fakeregfile_64x64`` regfiles (8.36 x 28.0 um) for the FTQ
copies. The floorplan stage finds them by instance name and places them as
fixed. The SRAMs form one row along the north edge, bank 0 to bank 3 from west
to east, in back-to-back pairs (MY, then R0) that share a pin channel. The
regfiles form a row along the south edge under the fetch pins. The table gives
the lower-left corner of each macro as placed (run 1, unchanged in run 2).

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
     - 21.216
     - 48.960
     - MY
   * - ``u_main.g_bank[0].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 47.952
     - 48.960
     - R0
   * - ``u_main.g_bank[0].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 66.672
     - 48.960
     - MY
   * - ``u_main.g_bank[0].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 93.408
     - 48.960
     - R0
   * - ``u_main.g_bank[1].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 112.128
     - 48.960
     - MY
   * - ``u_main.g_bank[1].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 138.816
     - 48.960
     - R0
   * - ``u_main.g_bank[1].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 157.536
     - 48.960
     - MY
   * - ``u_main.g_bank[1].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 184.272
     - 48.960
     - R0
   * - ``u_main.g_bank[2].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 202.992
     - 48.960
     - MY
   * - ``u_main.g_bank[2].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 229.728
     - 48.960
     - R0
   * - ``u_main.g_bank[2].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 248.448
     - 48.960
     - MY
   * - ``u_main.g_bank[2].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 275.136
     - 48.960
     - R0
   * - ``u_main.g_bank[3].g_way[0].u_sram.u_ram``
     - ``fakeram_256x64``
     - 293.856
     - 48.960
     - MY
   * - ``u_main.g_bank[3].g_way[1].u_sram.u_ram``
     - ``fakeram_256x64``
     - 320.592
     - 48.960
     - R0
   * - ``u_main.g_bank[3].g_way[2].u_sram.u_ram``
     - ``fakeram_256x64``
     - 339.312
     - 48.960
     - MY
   * - ``u_main.g_bank[3].g_way[3].u_sram.u_ram``
     - ``fakeram_256x64``
     - 366.048
     - 48.960
     - R0
   * - ``u_ftq.u_prefetch_copy.u_ram``
     - ``fakeregfile_64x64``
     - 114.480
     - 2.160
     - R0
   * - ``u_ftq.u_fetch_lo.u_ram``
     - ``fakeregfile_64x64``
     - 124.848
     - 2.160
     - MY
   * - ``u_ftq.u_fetch_hi.u_ram``
     - ``fakeregfile_64x64``
     - 139.200
     - 2.160
     - R0
   * - ``u_ftq.u_redirect_lo.u_ram``
     - ``fakeregfile_64x64``
     - 149.568
     - 2.160
     - MY
   * - ``u_ftq.u_redirect_hi.u_ram``
     - ``fakeregfile_64x64``
     - 163.920
     - 2.160
     - R0
   * - ``u_ftq.u_update_lo.u_ram``
     - ``fakeregfile_64x64``
     - 174.288
     - 2.160
     - MY
   * - ``u_ftq.u_update_hi.u_ram``
     - ``fakeregfile_64x64``
     - 188.640
     - 2.160
     - R0

The SRAM row spans x 21.216 to 382.768 and y 48.960 to 90.960, and the regfile
row x 114.480 to 197.000 and y 2.160 to 30.160 (run 1).


Known limits
============

* The block is not signed off. Run 2s ended in SIGNOFF FAIL, with failures in
  the checks bench, coverage, mutants, gatesim, equiv, rtl, structure,
  crossings, ir, sdc and record. The record of run 2 gives the cause and fix of
  each of these except equiv, rtl and record, which it does not discuss.
* Run 2 was built from the RTL of commit e8f796b. Later commits changed the
  RTL, so the views of run 2 do not match the current source. Rebuild them with
  ``make handoff`` at the commit you integrate.
* The static IR drop of run 2s is 4.80% against a share of 2% (see Power).
* The SRAM and regfile Liberty models have a typical corner only. The block
  constraints derate their cell delays by 10%, early and late, where every
  other cell and net gets 5%. Every path through them is an estimate. That
  includes the worst setup path of run 2s (+23.3 ps at SS, from
  ``u_ftq.u_redirect_lo.u_ram`` into the micro-buffer). Their power is only
  what their Liberty and the specification state, so power and IR drop are
  estimates too.
* The kit has no layout for the macros. The GDS holds empty cells for them, and
  the DRC and LVS of sign-off took them as their LEF pins.
* ASAP7 has one set of extraction rules, so the SS and FF parasitics come from
  one extraction and are the same. The corners differ in the cells only.
* The Liberty views model the functional mode only, and they hold no path
  inside the block. A chip timed with them leaves out the internal paths and
  the shift mode. For a flat check, read ``6_final.v`` and the SPEF of the
  block at its instance.
* The outline is not frozen, and every coordinate in this document can move
  with the next synthesis.
* Run 1 placed the first backend-redirect registers about 200 um from the east
  pins, where the block specification asks for 40 um. The ``be_`` inputs still
  meet their budget with +60.1 ps at SS (run 2s).
