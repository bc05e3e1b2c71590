# HALLWAY-FTB

HALLWAY-FTB is the fetch target buffer and fetch target queue of a server core's
decoupled front end. Every cycle it predicts the next fetch block from a
96-entry fully associative micro-buffer, checks that prediction against a
4,096-entry FTB in sixteen SRAMs and against the direction predictor, and
writes the confirmed block into a 64-entry fetch target queue. Fetch, the L2
prefetch walker, the update unit and the redirect logic each read the queue
through their own register-file copy. The block is `hallway_ftb`, built flat
on ASAP7 with 23 memory macros. The main line is release 2.0, which runs at
1.2 GHz in the slot of releases 1.0 and 1.1 (1.1 GHz).

![Placed layout](doc/images/hallway_ftb_layout.png)

The placed layout of release 2.0 (stage 3_repair of run 9, which run 10
rebuilt byte for byte from commit 1ebb21b),
north up, with the power grid hidden. The 16 FTB SRAMs stand along the north
edge, labelled by bank and way (B0 W0 to B3 W3). The seven FTQ regfiles stand
on the south edge, labelled by the copy that reads them (P prefetch, R
redirect, U update, F fetch), with l and h for the low and high halves. The
cells of each unit have their own colour: green for the micro-buffer, yellow
for the main FTB logic, cyan for target generation, magenta for the FTQ, red
for the prefetch walker, dark green for the update unit, purple for the
override check and blue for the APB registers and counters. Synthesis leaves
about two thirds of the cells without their unit's name, so the picture gives
each of those the unit of most of its neighbours, and the 1 to 2% that have no
named neighbour stay grey. `make layout-image` draws it, and `make
layout-image-routed` draws the final layout (`doc/images/hallway_ftb_routed.png`,
stage 7_eco of the same run) with its signal wires on M2 to M7.

**Status.** Release 2.0, the 1.2 GHz speed grade, is signed off. `make
signoff` on a clean checkout of commit 1ebb21b rebuilt it from synthesis to GDS
and gave SIGNOFF PASS on its sign-off level `hallway_ftb_1200`, with every own
check passed in the same run (run 10). The release run on that layout,
`signoff run signoff/hallway_ftb_1200.toml --release`, is run 10r (see
Releases). Releases 1.0 and 1.1 stay signed off at 1.1 GHz and are rebuilt
from their own commits; `make release-1.1` and `make release-1.0` gave runs
6 and 5's figures again (runs 6b and 5b). The open items are listed below the Releases table, and what sign-off and
the own checks leave unchecked is listed in the integration notes, under What
was not checked. The `signoff` command is a tool that the project needs. The
other tools are named in `tools/README.rst`.

Release 2.0 is release 1.1's RTL, unchanged, synthesized and laid out for
0.833 ns in release 1.1's outline, with every pin where it was and 20 groups
of spare cells for metal-only changes. ECO 1's patches are folded into the
RTL, the model and the testbench. Its patches and sign-off configuration stay
at release 1.1's commit, and the ECO stage and its cone comparison stay in the
flow for the next functional ECO, which will again be a set of patches in
`eco/`.

## Targets and results

Every figure is from run 10 (release 2.0, `make signoff` on a clean checkout
of commit 1ebb21b), whose record (`runs/08_speed_grade_1200.rst`) gives the
reports behind them with release 1.1's figures (run 6) beside them. Release
1.1's own table is in its commit's README.

| Target | Specification | Result | Source |
|---|---|---|---|
| clk_core | 1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C; 30 ps setup and 10 ps hold uncertainty; 5% OCV | setup +8.2 ps at SS (TNS 0), hold +11.4 ps at FF, in both modes; next-block loop +38.8 ps | sign-off `slack`, `make timing-classes` |
| pclk | 100 MHz, asynchronous, 300 ps setup uncertainty | met; 82 crossings bounded and listed | sign-off `slack`, `crossings` |
| Modes | `func` and scan `shift` at 100 MHz, at SS and FF | both timed at SS, TT and FF; shift setup +5.15 ns | sign-off `corners` |
| Port budgets | dp 400, fetch 360, be 500, l2 450 ps, APB 4 ns, in both directions | all met (worst: `l2_ready` input +8.2 ps) | sign-off `slack`; integration notes, Slack by interface |
| Size | about 80,000 cells, corrected to the measured size (the micro-buffer at its planned 96 entries) | 49,837 synthesized, 64,996 placed without fill | sign-off `size`, `placement` |
| Memories | 23 SRAMs | 16 `fakeram_256x64` and 7 `fakeregfile_64x64` | sign-off `macros` |
| Cell list | no instance outside the list | 0 outside, in the final netlist | `make check-cells` |
| SLVT share | at most 35% of cells | 15.89% (1.1: 7.07%) | `make check-cells` |
| Utilization | reported; the outline is release 1.1's | scan netlist and macros 62.04% of the core; 67.2% placed (1.1: 66.9%); no overflow at global routing | floorplan check, sign-off `placement` |
| Outline and pins | release 1.1's slot: die 407.106 x 93.960 um, every pin on its edge, layer and position | same die (38,252 um2); abstract byte for byte release 1.1's, 481 pins compared | sign-off `goals`, `make check-pins` |
| Layers | signals M1 to M7, power on M8 and M9 | routed on M2 to M7, grid on M1, M2 and M5 to M9 | sign-off `routing` |
| Electrical | Liberty and SDC slew and capacitance, a buffer on every port | no pin over a limit, every port buffered | sign-off `electrical` |
| Static IR drop | at most 2% on VDD and VSS, macros at 1.64 and 0.88 mW | 1.36% on VDD, 1.38% on VSS at 152.5 mW (estimate, typical-only macro views) | sign-off `ir` |
| Power | reported against release 1.1 | 152.5 mW on the workload (1.1: 139.6), leakage 3.14 mW at TT (1.1: 3.05) | sign-off `power` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations; LVS clean | sign-off `drc`, `lvs` |
| Throughput | 1,000 per 1,000 cycles on enqueue, fetch and prefetch | 1,000, 1,000 and 1,000 | sign-off `bench`, `goals` |
| Verification | bench, coverage 90%, mutants 85% and 70% | lines 100%, branches 99.7%; mutants 28 of 30 and 17 of 20 | sign-off `coverage`, `mutants` |
| Same cycle behaviour | every output equal to release 1.1's in every cycle | netlist proved equal to 1.1's RTL; lockstep with 1.1 under the locked bench and 1.2 million random cycles, 0 mismatches | `make check-cycles` |
| Scan | 15 clk_core chains within 5%, one pclk chain | 15 chains of 1,111 or 1,112 flops (0.09%), one of 90; all shift | `make check-scan` |
| Spare cells | at least 12 groups, no core point over about 40 um from one | 20 groups of 20 cells, worst distance 32.7 um, outside chains and tree | floorplan and scan check, `flow/spares.tcl` |
| Reset | no control output unknown after reset | 8,092 samples on the RTL and on the final netlist, none unknown | `make check-reset` |
| Equivalence | final netlist equal to the RTL | proved | sign-off `equiv`, `rtl`; `make equiv` |
| Abstract | the LEF matches the final layout | pass | `make check-abstract` |

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence) together with OpenROAD, Verilator, Yosys and
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing with its gate, the early constraint check on the placed design, equivalence of the routed netlist with the RTL, the APB unit bench, the floorplan and scan check and the cell-list check, and for an ECO in `eco/` its own checks and stage |
| `make synth` | Synthesis at the slow corner into `build/synth/hallway_ftb.v` |
| `make layout-place` | Floorplan, power grid, scan and placement, with the layout picture |
| `make layout-gds layout-views` | Clock tree, routing, fill, GDS and the hand-off views |
| `make signoff` | The main line from a clean checkout to GDS, with its ECOs when `eco/` holds patches, then the whole sign-off run with `--record` and the own checks, the pin and cycle comparisons with release 1.1 among them |
| `make release-1.0`, `make release-1.1` | A release rebuilt and signed off from its own commit, in a work tree under `build/releases/` |
| `make eco-tree`, `make eco-synth`, `make eco-layout`, `make signoff-eco` | For a functional ECO in `eco/`: the patched copy of the tree, its synthesis, the ECO stage on the final database and its sign-off |
| `make handoff` | The hand-off views from the final layout into `build/handoff`, with a manifest |
| `make compare-sdc`, `make interface-slack` | The stand-alone constraints against the project's, group by group, and the worst slack of each interface from a sign-off run |
| `make sim`, `make sim-verilator` | The testbench runs in four states, or in Verilator |
| `make check-scan`, `make check-reset` | Scan shift through every chain, and the four-state reset check |
| `make sim-apb`, `make check-abstract` | The APB slave's unit bench, and the abstract against the final layout |
| `make check-pins`, `make check-cycles` | The abstract's pins against release 1.1's, and the cycle comparison with release 1.1 (proof and lockstep); `check-pins-cases` and `check-cycles-cases` show each failing on bad inputs |
| `make timing-classes` | The failing or near-critical setup endpoints of a sign-off run by class, with the next-block loop's slack |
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
| `scripts/` | Cell list, checks, GDS merge, the lockstep and spare-cell lists |
| `signoff/` | Sign-off configuration of the main line and the locked limits of both speed grades; open items stand in `tb/pending` |
| `views/` | The committed abstract and timing views, and release 1.1's abstract that the pins are held to |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Bindings of the synthesis, layout, simulation and equivalence tools |

## Releases

| Release | Commit | What it is | Rebuild and verdict |
|---|---|---|---|
| v1.0 | efa503e, the design of 96e0406 with its sign-off record | The block at 1.1 GHz | `make release-1.0` runs `make signoff` in a work tree of efa503e. `make signoff` on a clean checkout of 96e0406: SIGNOFF PASS, own checks passed (run 5); `signoff run --release` on that layout at efa503e: SIGNOFF PASS (run 5r); `make release-1.0` on a clean checkout of 28f4800: SIGNOFF PASS with run 5's figures (run 5b) |
| v1.1 | 552fa87 | ECO 1 on v1.0: the return stack after a redirect naming the last committed slot (E1), the always-ready ports after reset (E2), corrected cycles for `be_commit_ready` and the counters (E3, E4) | `make release-1.1` runs `make signoff-eco1` in a work tree of 552fa87. `make signoff-eco1` on a clean checkout of 1b63cbe: SIGNOFF PASS with frozen passed, own checks passed (run 6); `signoff run signoff/hallway_ftb_eco1.toml --release` on that layout at f6db65b: SIGNOFF PASS (run 6r); `make release-1.1` on a clean checkout of 4fb7659: SIGNOFF PASS with run 6's figures (run 6b) |
| v2.0 | 90adf6d, the design of 1ebb21b with its sign-off records | The 1.2 GHz speed grade of v1.1 in its slot: the same RTL, pins and cycle behaviour, the clock at 0.833 ns, 20 spare cell groups | `make signoff` at 90adf6d. `make signoff` on a clean checkout of 1ebb21b: SIGNOFF PASS on `hallway_ftb_1200`, own checks passed (run 10); `signoff run signoff/hallway_ftb_1200.toml --release` on that layout at 1d04244: SIGNOFF PASS with the lock and the record (run 10r) |

Open in release 2.0: five mutants survive (20, 25, 91, 100 and 105, the
release 1.1 survivors but one), each judged out of reach by reasoning on the
RTL in run 5's record, and the locked bench gets no new test for them; a
redirect naming the last committed slot one cycle after another redirect is
covered by a directed simulation and not by the testbench; a block whose two
exits differ only in their return stack action is not overridden (the same in
every release, no test); the drop and the timing through the macros are
estimates; the stand-alone constraints of the shift mode agree with the
project's only with sign-off's copy of the clock-gate Liberty (with the kit's
own, a plain timer leaves 13,156 endpoints unconstrained under either set);
and the views have not been compared with flat timing of a chip that holds
the block. The
integration notes list the rest under What was not checked.

The hand-off (`make handoff`) holds the merged GDS, the final netlist with its
scan ports, the abstract LEF, Liberty and SPEF at SS and FF, stand-alone SDC
for each mode at each corner, the scan chains, the spare cells with their
places and the cell-list script with the list that it made. `doc/integration.rst` describes each view.

