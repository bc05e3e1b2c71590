# HALLWAY-FTB limits of the low-power respin of the square part at the 1200 MHz speed grade, from the specification
kind = "block"
kit = "asap7"

# planned size: release 2.1 synthesizes to about 50,000 cells; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR assumption for each macro instance, scaled from 1.1 GHz to 1.2 GHz
[power.macro_mw]
fakeram_256x64 = 1.64
fakeregfile_64x64 = 0.88

# clocks in the functional mode; clk_core is locked 1:1 to the DDR5-4800 controller clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# clocks in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets, each for both directions of its interface, in ps as at 1.1 GHz
[[timing.port]]
name = "dp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "be_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput of the workload run, per 1,000 cycles
[[goal]]
figure = "bench_enqueue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_fetch_per_kcycle"
min = 1000

[[goal]]
figure = "bench_prefetch_per_kcycle"
min = 1000

# outline of the square slot, unchanged from the square part's signed-off die (194.292 x 194.400 um), so that the
# part drops into the same slot; the project's floorplan check measures the 62% and its pin check compares the pins
[[goal]]
figure = "die_area_um2"
max = 38252

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.8
max = 1.25

[[goal]]
figure = "die_width_um"
min = 194.29
max = 194.30

[[goal]]
figure = "die_height_um"
min = 194.39
max = 194.41

# workload power at the typical corner, with the memories' clocks gated: at most 110 mW against the square part's 151.8
[[goal]]
figure = "power_mw"
max = 110
