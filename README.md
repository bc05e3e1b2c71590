# HALLWAY-FTB

HALLWAY-FTB is the fetch target buffer and fetch target queue of a server core's
decoupled front end. Every cycle it predicts the next fetch block from a
96-entry fully associative micro-buffer, checks that prediction against a
4,096-entry FTB in sixteen SRAMs and against the direction predictor, and
writes the confirmed block into a 64-entry fetch target queue. Fetch, the L2
prefetch walker, the update unit and the redirect logic each read the queue
through their own register-file copy. The block is `hallway_ftb`, built flat
on ASAP7 with 23 memory macros.

The main line is release 3.0 with one change of function: an FTB write of the
update unit's last 8 counts for the allocation rule only while it is the
latest to its set and way, so a block whose way a later write took or
invalidated is allocated again. Release 3.0 is release 2.1's block at 1.2 GHz
(0.833 ns), laid out anew for a near-square slot (sign-off level
`hallway_ftb_sq`), with the override's return-stack action term taken from the
action that the chain took in L0. The main line keeps its outline, pins and
floorplan, and was laid out again. Releases 1.0 to 2.1 are the strip part,
4.5:1, and stay signed off at their own commits. The top keeps the name
`hallway_ftb`, so a chip holds the strip or the square part, not both.

![Placed layout](doc/images/hallway_ftb_sq_layout.png)

The placed layout of the main line (stage 3_repair of run 17, which run 17s
rebuilt byte for byte from a clean checkout), north up, with the power grid
hidden. The 16 FTB SRAMs fill the north part of the core in two rows of
eight, labelled by bank and way (B0 W0 to B3 W3), with one pin channel in
each bank. The seven FTQ regfiles stand in a row 28 um above the south edge,
labelled by the copy that reads them (P prefetch, R redirect, U update, F
fetch), with l and h for the low and high halves. The cells of each unit have
their own colour: green for the micro-buffer, yellow for the main FTB logic,
cyan for target generation, magenta for the FTQ, red for the prefetch walker,
dark green for the update unit, purple for the override check and blue for
the APB registers and counters. Synthesis leaves most cells without their
unit's name, so the picture gives each of those the unit of most of its
neighbours. `make layout-image` draws it into `build/`, and `make
layout-image-routed` draws the final layout (committed as
`doc/images/hallway_ftb_sq_routed.png`, stage 7_eco of the same run) with its
signal wires on M2 to M7. The strip's pictures of
release 2.0 stay beside them (`doc/images/hallway_ftb_layout.png` and
`doc/images/hallway_ftb_routed.png`).

**Status.** The main line is signed off. `make signoff` on a clean checkout of
commit ca6bfd1 built it from synthesis to GDS and gave SIGNOFF PASS on
`hallway_ftb_sq`, with every own check passed in the same run (run 17t, 24
minutes), and run 17s did the same on commit dfb5a90 with the same layout and
figures. The release run, `signoff run signoff/hallway_ftb_sq.toml --release`,
on that layout at commit 686a9fb gave SIGNOFF PASS with the lock and the
record (run 17r). Release 3.0 stays signed off at its commit, and `make
release-3.0` rebuilds it (runs 16s, 16r and 16b; see Releases). Release 2.1
stays signed off at its commit, and `make release-2.1` on the new main line
gave run 13s's figures again (run 13c). The open items are listed below the
Releases table, and what sign-off and the own checks leave unchecked is listed
in the integration notes, under What was not checked. The `signoff` command is
a tool that the project needs. The other tools are named in
`tools/README.rst`.

## Targets and results

Every figure is from run 17s (the main line, `make signoff` on a clean
checkout of commit dfb5a90) unless the row names another run, and run 17t
rebuilt the same layout. The record of the allocation fix
(`runs/14_allocation_fix.rst`) gives the reports behind them and compares them
with release 3.0's. The records of the floorplan choice
(`runs/11_square_floorplan.rst`), of closure (`runs/12_square_closure.rst`)
and of the release (`runs/13_release_3_0.rst`) give the reports behind them.
Release 2.1's figures (run 13s) stay in `runs/09_eco2_release_2_1.rst`.

| Target | Specification | Result | Source |
|---|---|---|---|
| clk_core | 1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C; 30 ps setup and 10 ps hold uncertainty; 5% OCV | setup +11.5 ps at SS (TNS 0), hold +8.9 ps at FF, in both modes; the next-block loop +49.4 ps | sign-off `slack`; `make timing-classes` |
| pclk | 100 MHz, asynchronous, 300 ps setup uncertainty | met; 82 crossings bounded and listed | sign-off `slack`, `crossings` |
| Modes | `func` and scan `shift` at 100 MHz, at SS and FF | both timed at SS, TT and FF; shift setup +5.24 ns | sign-off `corners` |
| Port budgets | dp 400, fetch 360, be 500, l2 450 ps, APB 4 ns, in both directions | all met; worst setup `be_redirect_valid` +11.5 ps, `l2_ready` +27.7 ps and `fetch_ready` +31.9 ps; worst hold `l2_ready` +8.9 ps; port-register skew 9.8 ps at SS (limit 41.7) | sign-off `slack`, `clocks`; `make interface-slack`; integration notes, Slack by interface at 0.833 ns |
| Function | the override's stack-action term from the action taken in L0 (review row Q1); a block allocated again once a later write took or invalidated its way | the three Q1 cases fail on 2.1's RTL and pass on 3.0's; eight faults of the term caught; the two allocation cases fail on 3.0's rule and pass on the main line's | run record 10, `make check-term-mutants`; run record 14 (`alloc_way_reused`, `alloc_way_invalidated`, `alloc_way_rewritten`) |
| Scope | the main line's RTL with 3.0's allocation rule equal to 3.0's RTL | proved (four proofs, exit 0, 56 s, the two netlists byte for byte equal); with the main line's rule it differs at exactly 209 points of the update unit | `make scope` in run 17s, `make scope-cases` |
| Size | `cells = 100000`, twice release 2.1's measured size | 48,691 synthesized (16,774 registers), 70,578 placed without fill | sign-off `size`, `placement` |
| Memories | 23 SRAMs | 16 `fakeram_256x64` and 7 `fakeregfile_64x64` | sign-off `macros` |
| Outline | die at most 38,252 um2, width over height 0.8 to 1.25; core at 62% of the scan netlist and macros | die 194.292 x 194.400 um, 37,770.4 um2, ratio 0.9994; core 189.972 x 190.080 um at 61.92%; 68.2% placed | sign-off `goals`, `placement`; `make check-floorplan` |
| Floorplan | F1 or F2, chosen from placed and global-routed figures (Q2) | F1: SRAM banks on the north, regfile row 28 um above the south edge; on sign-off's extraction both meet timing within the 20 to 50 ps that decides nothing, and F2 has 13% more wire and a worst drop of 1.95% against 1.73% | runs 14a to 14d |
| Pins | by interface on the plan's edges | 479 signal pins, each on its edge, stretch and layer; `dp_` north, `fetch_` south, `be_` east, clocks, resets, `l2_`, APB and scan west | `make check-pins`, `make check-abstract` |
| Clock | entry at the middle of the west edge, tree from the core's centre | mean clock arrival at the registers 315 ps at SS (release 3.0: 237), skew 31.3 ps, clock slew 41.7 ps at TT (limit 60) | sign-off `clocks` |
| Cell list | no instance outside the list | 0 outside, in the final netlist | `make check-cells` |
| SLVT share | at most 35% of cells, reported against release 2.1 | 6.53% (2.1: 15.90%, 3.0: 8.86%) | `make check-cells` |
| Layers | signals M1 to M7, power on M8 and M9 | 0 nets above M7 | sign-off `routing` |
| Electrical | Liberty and SDC slew and capacitance, a buffer on every port | no pin over a limit, every port buffered | sign-off `electrical` |
| Static IR drop | at most 2% on VDD and VSS, at the worst of the bump lattice's offsets (Q3) | 1.57% on VSS and 1.42% on VDD at the committed offset (40, 0) um; 1.31 to 1.72% over the 32 offsets, worst at (40, 0), none over 2% (estimate, typical-only macro views) | sign-off `ir`; `make ir-lattice` |
| Power | reported against release 2.1 (Q4) | 149.3 mW on the workload (2.1: 152.5, 3.0: 151.8), leakage 3.05 mW at TT | sign-off `power` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations; LVS clean | sign-off `drc`, `lvs` |
| Throughput | 1,000 per 1,000 cycles on enqueue, fetch and prefetch | 1,000, 1,000 and 1,000 | sign-off `bench`, `goals` |
| Verification | bench, coverage 90%, mutants 85% and 70% | lines 100%, branches 99.7%; mutants 28 of 30 and 17 of 20 (run 17t), and 27 of 30 in the release run, which sets none aside (run 17r); every survivor proved unable to change a port | sign-off `coverage`, `mutants`; `make prove-mutants` |
| Scan | 15 clk_core chains within 5%, one pclk chain | 15 chains of 1,112 or 1,113 flops, one of 90; all shift | `make check-scan` |
| Spare cells | the 2.x scheme, two groups within about 10 um of the override check and the return stack's restore, free sites near the check (Q7) | 18 groups of 20 cells, none used; groups 0.0 and 0.1 um from the check's and the restore's register medians; 1,960 sites (5.0%) kept free within 24 um of the check; worst distance to a group 34.0 um | floorplan and scan check, the spare list |
| Reset | no control output unknown after reset | 8,092 samples on the RTL and on the final netlist, none unknown | `make check-reset` |
| Equivalence | final netlist equal to the RTL | proved, with the synthesized netlist as reference | sign-off `equiv`, `rtl`; `make equiv` |
| Abstract | the LEF matches the final layout | pass, 481 ports | `make check-abstract` |

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence) together with OpenROAD, Verilator, Yosys,
SymbiYosys and KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing with its gate, the early constraint check on the placed design, equivalence of the routed netlist with the RTL, the APB unit bench, the floorplan and scan check and the cell-list check |
| `make synth` | Synthesis at the slow corner into `build/synth/hallway_ftb.v` |
| `make layout-place` | Floorplan, power grid, scan and placement, with the layout picture |
| `make layout-gds layout-views` | Clock tree, routing, the closing repair stage `7_eco`, fill, GDS and the hand-off views |
| `make layout-feeds` | The bump feed points at the committed lattice offset on the final layout's grid, which sign-off's rebuilt check holds to `signoff/hallway_ftb_sq.power_sources.toml` |
| `make signoff` | The main line from a clean checkout to GDS, then sign-off's whole run on `hallway_ftb_sq` with `--record` and the own checks: the APB unit bench, scan shift and the reset check on the final netlist, the cell list, the floorplan and scan check, the abstract check, the pin check, the drop at every lattice offset, the scope proof against release 3.0 and equivalence of the final netlist with the RTL |
| `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-2.1`, `make release-3.0` | A release rebuilt and signed off from its own commit, in a work tree under `build/releases/` |
| `make scope`, `make scope-cases` | The main line's RTL with the allocation rule set to release 3.0's (`LATEST_WRITE_ONLY` off) proved equal to release 3.0's RTL, and with the main line's rule shown differing at exactly the update unit's registers that its write decision reaches |
| `make ir-lattice`, `make ir-lattice-cases` | The static drop at each of the 32 offsets of the bump lattice on the final layout and sign-off's power table, which fails unless the committed offset is the worst and every offset is within the level's drop limit; and the lattice shown failing on a limit below the drop and on limits without one |
| `make check-term-mutants`, `make prove-mutants` | The bench on eight faults of the new term and its flags, each of which must fail; and the proofs that surviving mutants change no port |
| `make handoff` | The hand-off views from the final layout into `build/handoff`, with a manifest that names the commit |
| `make compare-sdc`, `make interface-slack` | The stand-alone constraints against the project's, group by group, and the worst slack of each interface from a sign-off run |
| `make timing-classes` | The failing or near-critical setup endpoints of a sign-off run by class, with the next-block loop's slack |
| `make sim`, `make sim-verilator` | The testbench runs in four states, or in Verilator |
| `make check-scan`, `make check-reset` | Scan shift through every chain, and the four-state reset check |
| `make sim-apb`, `make check-abstract` | The APB slave's unit bench, and the abstract against the final layout |
| `make check-pins` | Every pin of the abstract and of the final layout on its interface's edge, stretch and layer, none missing or extra |
| `make check-floorplan-cases`, `make check-pins-cases`, `make check-abstract-cases`, `make check-cells-cases`, `make check-spares-cases` | Each own check shown failing on bad inputs |
| `make eco-tree`, `make eco-synth`, `make eco-metal`, `make signoff-eco`, `make check-eco-cases` | The ECO machinery of release 2.1, kept for an ECO on release 3.0: patches in `eco/` applied to a copy of the tree, the ECO stage on the final database and its sign-off; the main line holds no patches now |
| `make model` | Regenerates the directed cases from the reference model |

`build/` holds every result. It can be a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench and macro simulation models; open items of sign-off's function checks stand in `tb/pending` |
| `model/` | Python reference model and the generator of the directed cases |
| `tests/` | Directed cases and fault patches (`tests/cases/`), the mutant proofs (`tests/proofs/`), the unit bench of the APB slave and the check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts by stage, with their settings in `flow/config.tcl` and the bump lattice in `flow/bump_settings.tcl` |
| `scripts/` | Cell list, checks, GDS merge and the spare-cell list |
| `signoff/` | Sign-off configuration of release 3.0 (`hallway_ftb_sq`), its feed points, and the locked limits of the three grades |
| `views/` | The committed abstract and timing views of the final layout |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Bindings of the synthesis, layout, simulation and equivalence tools |

## Releases

| Release | Commit | What it is | Rebuild and verdict |
|---|---|---|---|
| v1.0 | efa503e, the design of 96e0406 with its sign-off record | The block at 1.1 GHz | `make release-1.0` runs `make signoff` in a work tree of efa503e. `make signoff` on a clean checkout of 96e0406: SIGNOFF PASS, own checks passed (run 5); `signoff run --release` on that layout at efa503e: SIGNOFF PASS (run 5r); `make release-1.0` on a clean checkout of 28f4800: SIGNOFF PASS with run 5's figures (run 5b) |
| v1.1 | 552fa87 | ECO 1 on v1.0: the return stack after a redirect naming the last committed slot (E1), the always-ready ports after reset (E2), corrected cycles for `be_commit_ready` and the counters (E3, E4) | `make release-1.1` runs `make signoff-eco1` in a work tree of 552fa87. `make signoff-eco1` on a clean checkout of 1b63cbe: SIGNOFF PASS with frozen passed, own checks passed (run 6); `signoff run signoff/hallway_ftb_eco1.toml --release` on that layout at f6db65b: SIGNOFF PASS (run 6r); `make release-1.1` on a clean checkout of 4fb7659: SIGNOFF PASS with run 6's figures (run 6b) |
| v2.0 | 90adf6d, the design of 1ebb21b with its sign-off records | The 1.2 GHz speed grade of v1.1 in its slot: the same RTL, pins and cycle behaviour, the clock at 0.833 ns, 20 spare cell groups | `make release-2.0` runs `make signoff` in a work tree of 90adf6d. `make signoff` on a clean checkout of 1ebb21b: SIGNOFF PASS on `hallway_ftb_1200`, own checks passed (run 10); `signoff run signoff/hallway_ftb_1200.toml --release` on that layout at 1d04244: SIGNOFF PASS with the lock and the record (run 10r); `make release-2.0` on a clean checkout of db0e7bc: SIGNOFF PASS with run 10's figures (run 11) |
| v2.1 | e8796fb, the design of cfe83c9 with its sign-off records | ECO 2 on v2.0: the check also overrides a block whose two exits differ only in their return-stack action; made with 9 new cells, since no metal-only edit met the clock | `make release-2.1` runs `make signoff` in a work tree of e8796fb. `make signoff` on a clean checkout of cfe83c9: SIGNOFF PASS on `hallway_ftb_1200-eco2` with frozen passed, own checks passed (run 13s); `signoff run signoff/hallway_ftb_1200_eco2.toml --release` on that layout at 557b543: SIGNOFF PASS with the lock, the record and frozen (run 13r); `make release-2.1` on a clean checkout of 8500490: SIGNOFF PASS with run 13s's figures (run 13b) |
| v3.0 | 041d51d, the design of bef75c5 with its sign-off records | Release 2.1's block at 1.2 GHz laid out anew in a near-square slot (die 194.292 x 194.400 um, level `hallway_ftb_sq`), with the override's stack-action term taken from the action that the chain took in L0 | `make release-3.0` runs `make signoff` in a work tree of 041d51d. `make signoff` on a clean checkout of bef75c5: SIGNOFF PASS on `hallway_ftb_sq`, own checks passed (run 16s); `signoff run signoff/hallway_ftb_sq.toml --release` on that layout at 1cc77c4: SIGNOFF PASS with the lock and the record (run 16r); hand-off from 1cc77c4; `make release-3.0` on a clean checkout of 0de5ba5: SIGNOFF PASS with run 16s's figures (run 16b) |

Open on the main line: the drop, the power and the timing through the macros
are estimates, since the SRAM and regfile views are typical only and their
power is the specification's; F2 was judged by sign-off's timing, clock, power
and drop checks on its detailed routes only (runs 14c and 14d), each floorplan
built once at 4 threads; the proofs of mutants 20 and 105 are split into parts
whose assumptions are other parts' assertions, and that link is argued in run
record 10, not checked by a tool, while sign-off's mutant check still counts
the survivors; the case that catches mutant 5 of the allocation rule
rests on the bench's commit timing; the clock tree's insertion delay grew by
77 ps at SS against release 3.0's layout, with the ports unaffected, and its
cause was not traced; a redirect naming the last committed slot one cycle
after another redirect is covered by a directed simulation and not by the
testbench; the stand-alone constraints of the shift mode agree with the
project's only with sign-off's copy of the clock-gate Liberty; the CI gate's
rule for an input that drives logic and has no constraint has not been seen
failing on a real case; sign-off's DRC deck ran on 80 of the die's 400
windows; and the views have not been compared with flat timing of a chip that
holds the block. The integration notes list the rest under What was not
checked.

The hand-off (`make handoff`) holds the merged GDS, the final netlist with its
scan ports, the abstract LEF, Liberty and SPEF at SS and FF, stand-alone SDC
for each mode at each corner, the scan chains, the spare cells with their
places and use, and the cell-list script with the list that it made. While
`eco/` holds patches it hands off the ECO's layout. `doc/integration.rst` describes each view.

