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

The placed layout of run 5 (stage 3_repair, commit 96e0406), north up, with
the power grid hidden. The 16 FTB SRAMs stand along the north edge, labelled by
bank and way (B0 W0 to B3 W3). The seven FTQ regfiles stand on the south edge,
labelled by the copy that reads them (P prefetch, R redirect, U update, F
fetch), with l and h for the low and high halves. The cells of each unit have
their own colour: green for the micro-buffer, yellow for the main FTB logic,
cyan for target generation, magenta for the FTQ, red for the prefetch walker,
dark green for the update unit, purple for the override check and blue for the
APB registers and counters. Synthesis leaves about two thirds of the cells
without their unit's name, so the picture gives each of those the unit of most
of its neighbours, and the 1 to 2% that have no named neighbour stay grey.
`make layout-image` draws it, and `make layout-image-routed` draws a final
layout (`doc/images/hallway_ftb_routed.png`, release 1.1's stage 8_eco1 of run
6, drawn with `LAYOUT_DIR=build/eco1/layout FINAL_STAGE=8_eco1`) with its
signal wires on M2 to M7.

**Status.** The main line is release 2.0, the 1.2 GHz speed grade of release
1.1, in progress: its sign-off level is `hallway_ftb_1200`, which `make
signoff` rebuilds and runs. It is not signed off yet. Releases 1.0 and 1.1 are
signed off at 1.1 GHz and are rebuilt from their own commits (see Releases).
The table below gives release 1.1's figures until 2.0 has its own. Open items
stand in `tb/pending`. What sign-off and the own checks leave unchecked is
listed in the integration notes, under What was not checked. The `signoff`
command is a tool that the project needs. The other tools are named in
`tools/README.rst`.

The main line holds release 1.1's function. ECO 1's patches (the return stack
after a backend redirect that names the last committed FTQ slot, and the
always-ready ports after reset) are folded into the RTL, the model and the
testbench, and its patches and sign-off configuration stay at release 1.1's
commit. The ECO stage and its cone comparison stay in the flow for the next
functional ECO, which will again be a set of patches in `eco/`.

## Targets and results

Every figure is from run 6 (release 1.1, `make signoff-eco1` on commit
1b63cbe), whose record in `runs/` gives the reports behind them and release
1.0's figures (run 5) beside them.

| Target | Specification | Result | Source |
|---|---|---|---|
| clk_core | 1.1 GHz at SS, 0.63 V, 100 C; 30 ps setup and 10 ps hold uncertainty; 5% OCV | setup +19.3 ps at SS (TNS 0), hold +9.7 ps at FF, in both modes | sign-off `slack` |
| pclk | 100 MHz, asynchronous, 300 ps setup uncertainty | met; 82 crossings bounded and listed | sign-off `slack`, `crossings` |
| Modes | `func` and scan `shift` at 100 MHz, at SS and FF | both timed at SS, TT and FF; shift setup +5.23 ns | sign-off `corners` |
| Size | about 80,000 cells, corrected to the measured size (the micro-buffer at its planned 96 entries) | 48,123 synthesized, 62,878 placed without fill | sign-off `size`, `placement` |
| Memories | 23 SRAMs | 16 `fakeram_256x64` and 7 `fakeregfile_64x64` | sign-off `macros` |
| Cell list | no instance outside the list | 0 outside, in the final netlist | `make check-cells` |
| SLVT share | at most 35% of cells | 7.07% | `make check-cells` |
| Utilization | 62% at RTL freeze | 62% of the scan netlist plus macros fixes the outline; 66.9% placed | floorplan check, sign-off `placement` |
| Outline | 4.5:1 strip, die at most 38,252 um2 | core 402.786 x 89.640 um, die 407.106 x 93.960 um (38,252 um2) | sign-off `goals` |
| Layers | signals M1 to M7, power on M8 and M9 | routed on M2 to M7, grid on M1, M2 and M5 to M9 | sign-off `routing` |
| Electrical | Liberty and SDC slew and capacitance, a buffer on every port | no pin over a limit, every port buffered | sign-off `electrical` |
| Static IR drop | at most 2% on VDD and VSS | 1.25% on VDD, 1.33% on VSS at 139.6 mW (estimate, typical-only macro views) | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations; LVS clean (no opens or shorts in 64,710 nets) | sign-off `drc`, `lvs` |
| Throughput | 1,000 per 1,000 cycles on enqueue, fetch and prefetch | 1,000, 1,000 and 1,000 | sign-off `bench`, `goals` |
| Verification | bench, coverage 90%, mutants 85% and 70% | lines 100%, branches 99.7%; mutants 27 of 30 and 17 of 20 | sign-off `coverage`, `mutants` |
| Scan | 15 clk_core chains within 5%, one pclk chain | 15 chains of 1,110 to 1,114 flops (0.36%), one of 90; all shift | `make check-scan` |
| Reset | no control output unknown after reset | 8,092 samples on the RTL and on the final netlist, none unknown | `make check-reset` |
| Equivalence | final netlist equal to the RTL | proved against the patched RTL | sign-off `equiv`, `rtl`; `make equiv` |
| Abstract | the LEF matches the final layout | pass | `make check-abstract` |
| ECO size | goals set from the 242 cells of the changed cones | 347 cells added (at most 484), 17 removed (242), 0 resized (242), 1,728 nets rerouted (1,936) | sign-off `frozen`, `goals` |
| ECO frozen | ports, pins, pin order, outline, placement and clock tree of release 1.0 | unchanged apart from the 7 added and 2 removed flops and 15 swept gates | sign-off `frozen` |

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence) together with OpenROAD, Verilator, Yosys and
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design and bench checks, the flow at full size through detailed routing, the early constraint check on the placed design, equivalence of the routed netlist with the RTL, the floorplan and scan check and the cell-list check, and for the ECO the lock, design and bench checks on the patched copy, the ECO stage through detailed routing with its gate and its equivalence with the patched RTL |
| `make synth` | Synthesis at the slow corner into `build/synth/hallway_ftb.v` |
| `make layout-place` | Floorplan, power grid, scan and placement, with the layout picture |
| `make layout-gds layout-views` | Clock tree, routing, fill, GDS and the hand-off views |
| `make signoff` | The main line from a clean checkout to GDS, with its ECOs when `eco/` holds patches, then the whole sign-off run with `--record` and the own checks |
| `make release-1.0`, `make release-1.1` | A release rebuilt and signed off from its own commit, in a work tree under `build/releases/` |
| `make eco-tree`, `make eco-synth`, `make eco-layout`, `make signoff-eco` | For a functional ECO in `eco/`: the patched copy of the tree, its synthesis, the ECO stage on the final database and its sign-off |
| `make handoff` | The hand-off views from the final layout into `build/handoff`, with a manifest |
| `make compare-sdc`, `make interface-slack` | The stand-alone constraints against the project's, group by group, and the worst slack of each interface from a sign-off run |
| `make sim`, `make sim-verilator` | The testbench runs in four states, or in Verilator |
| `make check-scan`, `make check-reset` | Scan shift through every chain, and the four-state reset check |
| `make sim-apb`, `make check-abstract` | The APB slave's unit bench, and the abstract against the final layout |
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
| `signoff/` | Sign-off configuration of the main line and the locked limits of both speed grades |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Bindings of the synthesis, layout, simulation and equivalence tools |

## Releases

| Release | Commit | What it is | Rebuild and verdict |
|---|---|---|---|
| v1.0 | efa503e, the design of 96e0406 with its sign-off record | The block at 1.1 GHz | `make release-1.0` runs `make signoff` in a work tree of efa503e. `make signoff` on a clean checkout of 96e0406: SIGNOFF PASS, own checks passed (run 5); `signoff run --release` on that layout at efa503e: SIGNOFF PASS (run 5r) |
| v1.1 | 552fa87 | ECO 1 on v1.0: the return stack after a redirect naming the last committed slot (E1), the always-ready ports after reset (E2), corrected cycles for `be_commit_ready` and the counters (E3, E4) | `make release-1.1` runs `make signoff-eco1` in a work tree of 552fa87. `make signoff-eco1` on a clean checkout of 1b63cbe: SIGNOFF PASS with frozen passed, own checks passed (run 6); `signoff run signoff/hallway_ftb_eco1.toml --release` on that layout at f6db65b: SIGNOFF PASS (run 6r) |

Open in release 1.1: six mutants survive, each judged out of reach by
reasoning on the RTL (run 5's record); a redirect naming the last committed
slot one cycle after another redirect is covered by a directed simulation and
not by the testbench; a block whose two exits differ only in their return
stack action is not overridden (the same in both releases, no test); the
drop and the timing through the macros are estimates; and the views have not
been compared with flat timing of a chip that holds the block. The
integration notes list the rest under What was not checked.

The hand-off (`make handoff`) holds the merged GDS, the final netlist with its
scan ports, the abstract LEF, Liberty and SPEF at SS and FF, stand-alone SDC
for each mode at each corner, the scan chains and the cell-list script with
the list that it made. `doc/integration.rst` describes each view.

