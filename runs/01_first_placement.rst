Run 1: first placement at full size
===================================

The first synthesized netlist (45,717 cells, 16,439 flops, MICRO_ENTRIES = 96)
went through floorplan, grid, scan swap, global placement, scan stitching,
detailed placement and setup repair at SS with 5% OCV. The core came out at
399.654 x 88.830 um from 62% of the scan netlist's cell area (9,130 um2) plus
the macro area (12,874 um2).

=============== ========= =========
Stage           WNS (ps)  TNS (ps)
=============== ========= =========
1_synth         -81       -236
3_scan_swap     -107      -419
3_global_place  -54       -960
3_place         -65       -1,453
3_repair        +33.1     0
=============== ========= =========

Placement density was the main setting. At 0.62 the same netlist ended at
-45 ps and -2,555 ps TNS, because the micro-buffer spread over most of the
strip. At 0.75 it ended at +33 ps, and 0.85 gave +42 ps with more congestion,
so the flow keeps 0.75.

The worst path of each group at 3_repair, from ``flow/report_paths.tcl``:

================ ========== ===============================================
Group            Slack (ps) Note
================ ========== ===============================================
l0_loop          +62.2      partial-tag register to itself, 780 ps arrival
start_to_sram    +128.1     L1 start address to the SRAM address pins
sram_to_bank     +61.1      SRAM read to the bank registers
bank_mux         +278.2     bank registers to the center
check            +40.8      FTB result to the FTQ and override registers
be_inputs        +80.4      backend ports to their registers
fetch_outputs    +199.7     fetch registers to their ports
================ ========== ===============================================

Global routing of this placement reached zero overflow. The hottest spot was
120% of capacity between the fetch and redirect register files. Fifteen
clk_core chains of 1,089 to 1,090 flops and one pclk chain of 90 flops were
stitched, and the floorplan check passed.

Not checked in this run: hold, the clock tree and shift-mode timing. The first
backend-redirect registers landed about 200 um from the east pins, against the
plan's 40 um. Timing met, so no region pins them.
