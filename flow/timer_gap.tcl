# Layout timer against sign-off on one routed database

source [file join [file dirname [info script]] setup.tcl]
set gap_db $::env(GAP_DB)
set gap_spef [expr {[info exists ::env(GAP_SPEF)] ? $::env(GAP_SPEF) : ""}]
set gap_liberty_run [expr {[info exists ::env(GAP_LIBERTY_RUN)] ? $::env(GAP_LIBERTY_RUN) : ""}]
set gap_corners [expr {[info exists ::env(GAP_CORNERS)] ? $::env(GAP_CORNERS) : "slow fast"}]
set free_scan_enable [expr {[info exists ::env(GAP_FREE_SCAN)] ? $::env(GAP_FREE_SCAN) : $free_scan_enable}]
set ::clock_tree_built 1

# Keep only the corners asked for
set kept {}
foreach {corner process} $corners {
    if {$corner in $gap_corners} {
        lappend kept $corner $process
    }
}
set corners $kept

# Read the database, then each corner's libraries, sign-off's copies where a run is named
read_db $gap_db
set tags [design_vt_flavours]
set ::vt_tags $tags
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
    foreach tag $tags {
        foreach {group pattern} $lib_groups {
            set library $lib_dir/[format $pattern $tag $process]
            if {$gap_liberty_run ne "" && [file exists $gap_liberty_run/liberty[file normalize $library]]} {
                puts "timer_gap: sign-off's copy of [file tail $library] for $corner"
                set library $gap_liberty_run/liberty[file normalize $library]
            }
            read_liberty -corner $corner $library
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}
read_timing

# Read the given parasitics for the slow corner, or extract as the flow does
if {$gap_spef ne ""} {
    puts "timer_gap: reading $gap_spef"
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $gap_spef
    }
} else {
    puts "timer_gap: extracting"
    if {[info exists ::env(GAP_CUTS)] && $::env(GAP_CUTS)} {
        puts "timer_gap: cut resistances as the drop analysis takes them"
        dict for {layer ohms} $ir_layer_resistance {
            if {[string match V* $layer]} {
                [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            }
        }
    }
    foreach layer {V1 V4 V6 V8 M2} {
        puts "timer_gap: $layer resistance [[[ord::get_db_tech] findLayer $layer] getResistance]"
    }
    if {[info exists ::env(GAP_MODEL_INDEX)]} {
        define_process_corner -ext_model_index $::env(GAP_MODEL_INDEX) X
    }
    set extract_args [expr {[info exists ::env(GAP_EXTRACT_ARGS)] ? $::env(GAP_EXTRACT_ARGS) : {}}]
    puts "timer_gap: extraction options $extract_args"
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_args
    write_spef $layout_dir/timer_gap.spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $layout_dir/timer_gap.spef
    }
}

# Report the worst setup path at the slow corner
puts "timer_gap: corners [dict keys $corners], free scan enable $free_scan_enable, parasitics [expr {$gap_spef ne {} ? {given} : {extracted}}]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
