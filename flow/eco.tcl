# Timing ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_final

# Read the constraints of both modes
# The shift mode holds scan_en at 1, which brings in the hold checks of the scan chains.
set func_sdc $sdc_file
set_mode func
read_timing
set sdc_file [file join [file dirname $func_sdc] shift.sdc]
set_mode shift
read_timing
set sdc_file $func_sdc
foreach {corner process} $corners {
    set libraries {}
    foreach tag $vt_tags {
        foreach {group pattern} $lib_groups {
            lappend libraries $lib_dir/[format $pattern $tag $process]
        }
    }
    foreach master $macro_masters {
        lappend libraries $lib_dir/$master.lib
    }
    define_scene shift_$corner -mode shift -liberty $libraries
}
set_mode func
set block [ord::get_db_block]

# Time the layout on sign-off's parasitics where they are given, else on a fresh extraction
# Each corner's parasitics serve that corner in both modes.
if {[info exists ::env(LAYOUT_ECO_SPEF_DIR)] && $::env(LAYOUT_ECO_SPEF_DIR) ne ""} {
    set parasitics [dict map {corner process} $corners {string cat $::env(LAYOUT_ECO_SPEF_DIR)/$process.spef}]
} else {
    puts "eco: no sign-off parasitics given, extracting"
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $layout_dir/7_eco_start.spef
    set parasitics [dict map {corner process} $corners {string cat $layout_dir/7_eco_start.spef}]
}
dict for {corner spef} $parasitics {
    puts "eco: reading $spef for $corner"
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
}
puts "eco: before the changes"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Note the fillers in use, then take them out
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
    }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Lock the standing cells, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Make the listed edits, or else repair what is left after routing
# The default round repairs slew, load and fanout, puts back any port buffer that is missing, and
# pads only the ends that miss setup or hold, so that the change stays small.
global_route -start_incremental
if {[info exists ::env(LAYOUT_ECO_EDITS)] && $::env(LAYOUT_ECO_EDITS) ne ""} {
    puts "eco: sourcing the edits in $::env(LAYOUT_ECO_EDITS)"
    source $::env(LAYOUT_ECO_EDITS)
} else {
    set hold_margin 10
    puts "eco: repairing slew, load and fanout, the port buffers, then setup and hold with $hold_margin ps in hand"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    repair_design
    buffer_every_port $port_buffer_cell
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets again
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
puts "eco: detailed routing"
set started [clock seconds]
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
set markers [finish_route]
puts "eco: detailed routing took [expr {[clock seconds] - $started}] s, $markers router violations"

# Fill the rows again and join the supplies
filler_placement $fillers
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/7_eco_drc.rpt
set markers [detailed_route_num_drvs]
set faults [check_wiring]
puts "eco: $markers router violations, $faults wiring faults with the fill in place"
if {$markers > 0 || $faults > 0} {
    save_stage 7_eco_failed
    error "eco: $markers router violations and $faults wiring faults left, see $report_dir/7_eco_drc.rpt"
}
save_stage 7_eco
set physical_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $physical_masters $layout_dir/7_eco.v
write_sdc $layout_dir/7_eco.sdc

# Report the timing and the electrical checks on a fresh extraction
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $layout_dir/7_eco.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $layout_dir/7_eco.spef
    read_spef -corner shift_$corner $layout_dir/7_eco.spef
}
puts "eco: after the changes"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
