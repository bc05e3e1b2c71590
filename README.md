# HALLWAY-FTB

HALLWAY-FTB is the fetch target buffer and fetch target queue of a server core's
decoupled front end. Every cycle it predicts the next fetch block from a
96-entry fully associative micro-buffer, checks that prediction against a
4,096-entry FTB in sixteen SRAMs and against the direction predictor, and
writes the confirmed block into a 64-entry fetch target queue. Fetch, the L2
prefetch walker, the update unit and the redirect logic each read the queue
through their own register-file copy. The block is `hallway_ftb`, built flat
on ASAP7 at 1.1 GHz with 23 memory macros.

![Routed layout](doc/images/hallway_ftb_layout.png)

@STATUS@

## Targets and results

@TARGETS@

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
| `make sim-verilator`, `make sim-poppy` | The testbench runs in either simulator |
| `make check-scan`, `make check-reset` | Scan shift through every chain, and the four-state reset check |
| `make model` | Regenerates the directed cases from the reference model |

`build/` holds every result. It can be a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, macro simulation models and open bench items (`tb/pending`) |
| `model/` | Python reference model and the generator of the directed cases |
| `tests/` | Directed cases (`tests/cases/`), the unit bench of the APB slave and the check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts by stage, with their settings in `flow/config.tcl` |
| `scripts/` | Cell list, checks, GDS merge |
| `signoff/` | Sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Bindings of the synthesis, layout, simulation and equivalence tools |
