# Failing endpoints by class

source [file join [file dirname [info script]] config.tcl]
set run_dir $::env(CLASS_RUN)
set mode [expr {[info exists ::env(CLASS_MODE)] ? $::env(CLASS_MODE) : "func"}]
set process [expr {[info exists ::env(CLASS_PROCESS)] ? $::env(CLASS_PROCESS) : "SS"}]
set liberty [expr {[info exists ::env(CLASS_LIBERTY)] ? $::env(CLASS_LIBERTY) : "signoff"}]
set parasitics [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : "$run_dir/parasitics/$process.spef"}]
set sdc [expr {[info exists ::env(CLASS_SDC)] ? $::env(CLASS_SDC) : "$project_dir/constraints/$mode.sdc"}]
set out_file $::env(CLASS_OUT)
set slack_limit [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.0}]

# Read one corner's libraries, sign-off's copy where the run holds one, or the kit's own
# Sign-off's copy of the clock-gate view differs from the kit's in one arc condition, so the
# choice is an input of the comparison between the two timers.
suppress_message STA 1212
set libraries {}
foreach {suffix tag} $vt_flavours {
    foreach {group pattern} $lib_groups {
        lappend libraries $lib_dir/[format $pattern $tag $process]
    }
}
foreach master $macro_masters {
    lappend libraries $lib_dir/$master.lib
}
foreach library $libraries {
    set copy $run_dir/liberty[file normalize $library]
    if {$liberty eq "signoff" && [file exists $copy]} {
        puts "endpoint_classes: reading sign-off's copy of [file tail $library]"
        set library $copy
    }
    read_liberty $library
}

# Read the timed database, its parasitics and the mode's constraints behind the built tree
puts "endpoint_classes: reading $run_dir/layout/final.odb and $parasitics"
read_db $run_dir/layout/final.odb
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Name the unit of a path's end: the top instance's child, or the port's interface
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        if {[regexp {^([a-z0-9]+)_} $name -> prefix]} {
            return "port:$prefix"
        }
        return "port:$name"
    }
    if {[regexp {^(u_[a-z0-9_]+?)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Collect every endpoint under the limit with its worst path's start
puts "endpoint_classes: setup in $mode at $process, endpoints under $slack_limit ps"
report_worst_slack -max -digits 1
report_tns -max -digits 1
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
set classes {}
set rows {}
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set key "[unit_of $start] -> [unit_of $finish]"
    lappend rows [list $slack [get_full_name $start] [get_full_name $finish] $key]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 0.0 1e9 {}]
    }
    lassign [dict get $classes $key] count total worst worst_end
    incr count
    set total [expr {$total + min($slack, 0.0)}]
    if {$slack < $worst} {
        set worst $slack
        set worst_end "[get_full_name $start] -> [get_full_name $finish]"
    }
    dict set classes $key [list $count $total $worst $worst_end]
}

# Time the next-block loop of the micro-buffer on its own
# The loop runs from the partial-tag register through the compare of every entry and the select of
# the next partial tag back into that register, and into the registered hit vector.
set loop_starts [get_pins -quiet u_micro.chain_ptag_q*/CLK]
set loop_ends [concat [get_pins -quiet u_micro.chain_ptag_q*/D] [get_pins -quiet u_micro.hit_q*/D]]
set loop_slack none
if {[llength $loop_starts] && [llength $loop_ends]} {
    set loop_paths [sta::find_timing_paths -path_delay max -from $loop_starts -to $loop_ends -group_path_count 1]
    if {[llength $loop_paths]} {
        set loop_path [lindex $loop_paths 0]
        set loop_slack [format %.1f [get_property $loop_path slack]]
        puts "endpoint_classes: next-block loop slack $loop_slack ps, [get_full_name [get_property $loop_path startpoint]] -> [get_full_name [get_property $loop_path endpoint]]"
        report_checks -path_delay max -from $loop_starts -to $loop_ends -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
}
if {$loop_slack eq "none"} {
    puts "endpoint_classes: FAIL the next-block loop was not found"
}

# Write the classes, worst first, and every endpoint
set ordered [lsort -real -index 1 [lmap key [dict keys $classes] {list $key [lindex [dict get $classes $key] 2]}]]
set handle [open $out_file w]
puts $handle "# next-block loop\t\t$loop_slack"
puts $handle "# class\tendpoints\tWNS ps\tTNS ps\tworst path"
foreach item $ordered {
    set key [lindex $item 0]
    lassign [dict get $classes $key] count total worst worst_end
    puts $handle [format "%s\t%d\t%.1f\t%.1f\t%s" $key $count $worst $total $worst_end]
    puts [format "%-40s %6d %8.1f %10.1f  %s" $key $count $worst $total $worst_end]
}
close $handle
set handle [open [file rootname $out_file].ends.tsv w]
foreach row [lsort -real -index 0 $rows] {
    puts $handle [join [list [format %.1f [lindex $row 0]] {*}[lrange $row 1 end]] "\t"]
}
close $handle
puts "endpoint_classes: [llength $ends] endpoints in [dict size $classes] classes, written to $out_file"
