# HALLWAY-FTB

HALLWAY-FTB is the fetch target buffer and fetch target queue of a server core's
decoupled front end. Every cycle it predicts the next fetch block from a
96-entry fully associative micro-buffer, checks that prediction against a
4,096-entry FTB in sixteen SRAMs and against the direction predictor, and
writes the confirmed block into a 64-entry fetch target queue. Fetch, the L2
prefetch walker, the update unit and the redirect logic each read the queue
through their own register-file copy. The block is `hallway_ftb`, built flat
on ASAP7 at 1.1 GHz with 23 memory macros.

![Placed layout](doc/images/hallway_ftb_layout.png)

The placed layout at RTL freeze (stage 3_repair of commit ad12a22), north up,
with the power grid hidden. The 16 FTB SRAMs stand along the north edge,
labelled by bank and way (B0 W0 to B3 W3). The seven FTQ regfiles stand on the
south edge, labelled by the copy that reads them (P prefetch, R redirect,
U update, F fetch), with l and h for the low and high halves. The cells of each
unit have their own colour: green for the micro-buffer, yellow for the main FTB
logic, cyan for target generation, magenta for the FTQ, red for the prefetch
walker, dark green for the update unit, purple for the override check and blue
for the APB registers and counters. Synthesis leaves about two thirds of the
cells without their unit's name, so the picture gives each of those the unit of
most of its neighbours, and the 1 to 2% that have no named neighbour stay grey.
`make layout-image` draws it, and `make layout-image-routed` draws the final
layout with its signal wires on M2 to M7. `doc/images/hallway_ftb_routed.png`
shows the routed stage of the same commit (5_route), before the fill, which
the picture leaves out.

**Status.** Not signed off. The whole sign-off run of run 4 passed every check that had finished when this commit was made (lock, rebuilt, placement, size, design, structure, grid, bench, macros, crossings, equiv, lvs, parasitics, slack, corners, coverage, routing, power, gatesim, exceptions, clocks, constrained, sdc) except `electrical`, whose three items are listed in `signoff/pending`; mutants, drc, ir, rtl and the record had not finished. The RTL is frozen at commit 0aa7f94 and the outline with
it. Open items stand in `signoff/pending`, each with its figure.
Each figure names its run in `runs/README.rst` where it is not from run 4
(commit 1ab38aa, frozen RTL and outline, new power grid).

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| clk_core | 1.1 GHz at SS, 0.63 V, 100 C; 30 ps setup and 10 ps hold uncertainty; 5% OCV | setup slack +36.9 (run 3s) ps, hold slack +8.8 (run 3s; +9.1 at FF in run 4) ps, worst of SS, TT and FF in both modes | sign-off `slack` |
| pclk | 100 MHz, asynchronous, 300 ps setup uncertainty | met; crossings bounded and listed | sign-off `slack`, `crossings` |
| Modes | `func` and scan `shift` at 100 MHz, at SS and FF | both timed at SS, TT and FF | sign-off `corners` |
| Size | about 80,000 cells, corrected to the measured size (the micro-buffer at its planned 96 entries) | 49,527 synthesized, 63,176 (run 4) placed without fill | sign-off `size`, `placement` |
| Memories | 23 SRAMs | 16 `fakeram_256x64` and 7 `fakeregfile_64x64` | floorplan check |
| Cell list | no instance outside the list | 0 outside, in the routed netlist | `make check-cells` |
| SLVT share | at most 35% of cells | 16.1% | `make check-cells` |
| Utilization | 62% at RTL freeze | 62% of the scan netlist plus macros fixes the outline; 66.3 (run 4)% placed | floorplan check, sign-off `placement` |
| Outline | 4.5:1 strip | core 402.786 x 89.640 um, die 407.106 x 93.960 um | `flow/config.tcl` |
| Layers | signals M1 to M7, power on M8 and M9 | routed on M2 to M7, grid on M1, M2 and M5 to M9 | sign-off `routing` |
| Static IR drop | at most 2% on VDD and VSS | 1.24% on VDD, 1.27% on VSS at 139.5 (the new grid on a trial layout of the frozen netlist; run 3 read 5.33% on the old grid) mW | sign-off `ir` |
| Throughput | 1,000 per 1,000 cycles on enqueue, fetch and prefetch | 1,000, 1,000 and 1,000 | sign-off `bench`, `goals` |
| Verification | bench, coverage 90%, mutants 85% and 70% | lines 99.7%, branches 97.5% (run 3s; 100% and 99.4% with the extended bench); mutants 27 of 30 and 15 of 20 with the extended bench (bars 26 and 14) | sign-off `coverage`, `mutants` |
| Scan | 15 clk_core chains within 5%, one pclk chain | 15 chains of 1,111 to 1,112 flops (0.09%), one of 90; all shift | `make check-scan` |
| Equivalence | routed netlist equal to the RTL | proved | sign-off `equiv`, `rtl`; `make equiv` |

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence) together with OpenROAD, Verilator, Yosys and
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design and bench checks, the flow at full size through detailed routing, the early constraint check on the placed design, equivalence of the routed netlist with the RTL, the floorplan and scan check and the cell-list check |
| `make synth` | Synthesis at the slow corner into `build/synth/hallway_ftb.v` |
| `make layout-place` | Floorplan, power grid, scan and placement, with the layout picture |
| `make layout-gds layout-views` | Clock tree, routing, fill, GDS and the hand-off views |
| `make signoff` | Every level from a clean checkout to GDS, then the whole sign-off run |
| `make sim`, `make sim-verilator` | The testbench runs in four states, or in Verilator |
| `make check-scan`, `make check-reset` | Scan shift through every chain, and the four-state reset check |
| `make model` | Regenerates the directed cases from the reference model |

`build/` holds every result. It can be a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench and macro simulation models |
| `model/` | Python reference model and the generator of the directed cases |
| `tests/` | Directed cases (`tests/cases/`), the unit bench of the APB slave and the check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts by stage, with their settings in `flow/config.tcl` |
| `scripts/` | Cell list, checks, GDS merge |
| `signoff/` | Sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Bindings of the synthesis, layout, simulation and equivalence tools |
