# Synthesis of hallway_ftb

# Settings from tools/synth.mk
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner of every flavour, RVT first for the units and macros last
puts "synth: reading Liberty (SS, RVT LVT SLVT, then macros)"
foreach flavour {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -cache $out_dir/liberty_cache [glob $liberty_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty -cache $out_dir/liberty_cache $liberty_dir/$macro.lib
}

# Read the wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef -library [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the cells that the cell list removes, and flops that the scan swap can't replace
set list_file [open $::env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $list_file]] "\n"]
close $list_file
puts "synth: [llength $dont_use] cells barred by the cell list"
lappend dont_use DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its name and polarity, for the RTL check and equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
puts "synth: reading [llength $::env(SYNTH_RTL)] RTL files, top $top"
set include_options {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Give the clocks an ideal latency, so that port budgets count from the registers' clock as they do after
# the tree (at_mean_arrival) and not from the root. The value shifts ports and registers alike.
set_clock_latency 150 [all_clocks]

# Build at the slow corner, with stages for the equivalence check
puts "synth: building"
synthesize -stages $out_dir/stages -removed $report_dir/removed_registers.txt

# Report area, cells and timing
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_estimate -path_count 4 > $report_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/electrical.rpt
report_self_check > $report_dir/self_check.rpt
report_checks -as_given > $report_dir/worst_path.rpt
foreach clock {clk_core pclk} {
    report_checks -as_given -to [get_clocks $clock] > $report_dir/timing_$clock.rpt
}
report_checks -as_given -from [all_inputs] > $report_dir/timing_inputs.rpt
report_checks -as_given -to [all_outputs] > $report_dir/timing_outputs.rpt
report_checks -as_given -from [get_ports {rst_core_n presetn}] > $report_dir/timing_resets.rpt

# Write the netlist
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
