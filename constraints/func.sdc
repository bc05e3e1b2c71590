# Functional mode constraints

# Times in ps, capacitance in fF
set core_period 833
set apb_period 10000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off, since this mode captures functional data only
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories twice as far, since their Liberty has a typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Measure port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# clk_core: direction predictor
set dp_inputs [get_ports -filter "direction == input" dp_*]
set dp_outputs [get_ports -filter "direction == output" dp_*]
set_input_delay {*}$core_outside -min 0 $dp_inputs
set_input_delay {*}$core_outside -max 400 $dp_inputs
set_output_delay {*}$core_outside -min 0 $dp_outputs
set_output_delay {*}$core_outside -max 400 $dp_outputs

# clk_core: fetch
set fetch_inputs [get_ports -filter "direction == input" fetch_*]
set fetch_outputs [get_ports -filter "direction == output" fetch_*]
set_input_delay {*}$core_outside -min 0 $fetch_inputs
set_input_delay {*}$core_outside -max 360 $fetch_inputs
set_output_delay {*}$core_outside -min 0 $fetch_outputs
set_output_delay {*}$core_outside -max 360 $fetch_outputs

# clk_core: backend redirect and commit
set be_inputs [get_ports -filter "direction == input" be_*]
set be_outputs [get_ports -filter "direction == output" be_*]
set_input_delay {*}$core_outside -min 0 $be_inputs
set_input_delay {*}$core_outside -max 500 $be_inputs
set_output_delay {*}$core_outside -min 0 $be_outputs
set_output_delay {*}$core_outside -max 500 $be_outputs

# clk_core: L2 prefetch
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_input_delay {*}$core_outside -max 450 $l2_inputs
set_output_delay {*}$core_outside -min 0 $l2_outputs
set_output_delay {*}$core_outside -max 450 $l2_outputs

# clk_core: scan chains 0 to 14, on the west edge beside the L2 pins
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max 450 $core_scan_outputs

# pclk: APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs

# pclk: scan chain 15, beside the APB pins
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]

# Resets
set core_reset_gated [get_ports {dp_req_valid dp_flush dp_rsp_ready fetch_valid fetch_flush be_redirect_ready be_commit_ready l2_valid}]

# The raw rst_core_n pin forces every core valid and ready output low at once, ahead of its synchronizer,
# so no transfer passes during the synchronizer's latency. The pin has no timing relation to clk_core,
# so this gate path gets a bound of one core cycle, counted with the output budget, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_gated
# rst_core_n asserts asynchronously and enters clk_core only through the two-flop reset synchronizer,
# so its paths get a bound of one core cycle instead of a clocked check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no hold relation to clk_core, and the synchronizer takes an early or late edge alike.
set_false_path -hold -from [get_ports rst_core_n]

# The raw presetn pin forces apb_pready low at once, ahead of its synchronizer, so no access completes
# during the synchronizer's latency. The pin has no timing relation to pclk, so this gate path gets a
# bound of one APB cycle, counted with the output budget, and no hold check.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
# presetn asserts asynchronously and enters pclk only through the two-flop reset synchronizer,
# so its paths get a bound of one APB cycle instead of a clocked check.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk, and the synchronizer takes an early or late edge alike.
set_false_path -hold -from [get_ports presetn]

# Crossings
# clk_core and pclk are asynchronous. Each handshake word is held from before its request or acknowledge
# toggles until after the other side answers, and the receiver reads it two of its own cycles after the
# toggle, through sync_2ff. A bound of one receiving cycle keeps each word settled before it is read.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# The same bound holds from pclk into clk_core, at one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold between the asynchronous clocks has no meaning, since the synchronizers and the handshake cover it.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold from pclk into clk_core is dropped for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
