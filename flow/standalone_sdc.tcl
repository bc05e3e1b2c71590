# Stand-alone constraints

# Read the mode's constraints on the loaded layout and corner
# They place the port budgets at the mean clock arrival through procedures of the sign-off
# install, which integration lacks, so the port delays are measured here and written as numbers.
set source_sdc $project_dir/constraints/$mode.sdc
set standalone_sdc $views_dir/${design}_${mode}_$process.sdc
puts "standalone_sdc: reading $source_sdc"
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# List the registers that the tree serves
# Macros and clock gates are no sinks of the tree, and only rising-edge registers set the reference.
proc tree_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_property $pin instance]
        if {[get_property $instance ref_name] ni $::macro_masters && ![get_property $instance is_clock_gate]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Find the registers on port paths
# Ports held by case analysis and clock ports are left out, since they reach every register.
proc port_register_names {} {
    set names {}
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_full_name $source] 1
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {![dict exists $sources [get_full_name $port]] && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_property $pin instance]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_property $pin instance]] 1
        }
    }
    return $names
}

# Measure the early and late arrival at every sink
# The reference-pin form reads a -max input and a -min output delay from the late arrival and the
# others from the early one, so both means are kept.
set port_registers [port_register_names]
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early {}
    set late {}
    set port_middle {}
    foreach pin [tree_sinks $clock] {
        set low [expr {[get_property $pin arrival_min_rise] - $edge}]
        set high [expr {[get_property $pin arrival_max_rise] - $edge}]
        lappend early $low
        lappend late $high
        if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
            lappend port_middle [expr {($low + $high) / 2.0}]
        }
    }
    if {![llength $early]} {
        error "standalone_sdc: $name reaches no register of the tree"
    }
    set count [llength $early]
    set mean_early [expr {[tcl::mathop::+ {*}$early] / double($count)}]
    set mean_late [expr {[tcl::mathop::+ {*}$late] / double($count)}]
    set middle [expr {($mean_early + $mean_late) / 2.0}]
    set spread {}
    if {[llength $port_middle]} {
        set spread [list [llength $port_middle] [tcl::mathfunc::min {*}$port_middle] [tcl::mathfunc::max {*}$port_middle]]
    }
    dict set arrivals $name [list $count $mean_early $mean_late $middle $spread]
    puts [format "standalone_sdc: %s at %s: %d registers, mean arrival %.1f ps early, %.1f late, %.1f midway" \
        $name $process $count $mean_early $mean_late $middle]
    if {[llength $spread]} {
        lassign $spread ports lowest highest
        puts [format "standalone_sdc: %s: %d port registers from %.1f to %.1f ps midway, %.1f and %+.1f from the mean" \
            $name $ports $lowest $highest [expr {$lowest - $middle}] [expr {$highest - $middle}]]
    }
}

# Read the source constraints line by line
set handle [open $source_sdc r]
set lines [split [string map [list "\\\n" " "] [read $handle]] "\n"]
close $handle

# Describe how the numbers were found
set derivation [list \
    "# Port budgets count from the mean clock arrival at the registers of the final tree, measured on" \
    "# the $final_stage layout with its extracted parasitics at $process alone. The clocks are propagated," \
    "# and each port delay holds that arrival as a number: a -max input and a -min output delay add or" \
    "# take off the mean late arrival, the others the mean early one, with no credit for the common" \
    "# clock path. Macros and clock gates are not counted. Rebuild this file with make handoff."]
dict for {name figures} $arrivals {
    lassign $figures count mean_early mean_late middle spread
    lappend derivation [format "# %s: %d registers, mean arrival %.1f ps early and %.1f ps late." $name $count $mean_early $mean_late]
    if {[llength $spread]} {
        lassign $spread ports lowest highest
        lappend derivation [format "# %s: %d registers on port paths, midway arrival %.1f to %.1f ps, against a mean of %.1f ps." \
            $name $ports $lowest $highest $middle]
    }
}

# Rewrite the port delays as numbers
set numbers {}
set outside {}
set written {}
set pending_comment {}
set in_tree_guard 0
set derivation_written 0
set title_done 0
foreach line $lines {
    if {!$title_done} {
        lappend written "[string trimright $line] at $process, stand-alone"
        lappend written "# Written by make handoff from constraints/$mode.sdc and the final layout."
        set title_done 1
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> variable value]} {
        dict set numbers $variable $value
    }

    # Hold a comment until the command under it is known
    if {[regexp {^\s*#} $line]} {
        lappend pending_comment $line
        continue
    }

    # Propagate the clocks without the flow's guard
    if {[regexp {^\s*if\s+\{\[info exists ::clock_tree_built\]} $line]} {
        set in_tree_guard 1
        lappend written {*}$pending_comment
        set pending_comment {}
        continue
    }
    if {$in_tree_guard} {
        if {[regexp {^\s*\}\s*$} $line]} {
            set in_tree_guard 0
        } else {
            lappend written [string trim $line]
        }
        continue
    }

    # Leave out the sign-off procedures and the measurement, with the comment above them
    if {[regexp {^\s*source\s} $line]} {
        set pending_comment {}
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $arrivals $clock]} {
            error "standalone_sdc: $source_sdc measures $clock, which is not a clock of the design"
        }
        dict set outside $variable $clock
        set pending_comment {}
        if {!$derivation_written} {
            lappend written {*}$derivation
            set derivation_written 1
        }
        continue
    }

    # Write each port delay against the clock's mean arrival
    if {[regexp {^\s*(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.+)$} $line -> command direction variable side value objects]} {
        if {![dict exists $outside $variable]} {
            error "standalone_sdc: '$line' uses $variable, which no at_mean_arrival line set"
        }
        if {[regexp {^\$(\w+)$} $value -> name]} {
            if {![dict exists $numbers $name]} {
                error "standalone_sdc: '$line' uses $name, which is not set to a number"
            }
            set value [dict get $numbers $name]
        }
        if {![string is double -strict $value]} {
            error "standalone_sdc: can't read the delay '$value' in '$line'"
        }
        set clock [dict get $outside $variable]
        lassign [dict get $arrivals $clock] count mean_early mean_late
        set late_side [expr {($direction eq "input") == ($side eq "max")}]
        set arrival [expr {$late_side ? $mean_late : $mean_early}]
        set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set line [format "%s -clock %s -%s %.1f %s" $command $clock $side $delay $objects]
    }
    lappend written {*}$pending_comment
    set pending_comment {}
    lappend written $line
}
lappend written {*}$pending_comment

# Refuse anything that still needs the sign-off install
set text [join $written "\n"]
if {!$derivation_written} {
    error "standalone_sdc: $source_sdc has no at_mean_arrival line, so nothing was measured"
}
foreach pattern {at_mean_arrival mean_clock_arrival clock_arrival {\{\*\}} {^\s*source\s} {/(opt|var|tmp|work|home|root)/} clock_tree_built} {
    if {[regexp -line -- $pattern $text found]} {
        error "standalone_sdc: the stand-alone constraints still hold '$found'"
    }
}
set handle [open $standalone_sdc w]
puts $handle [string trimright $text "\n"]
close $handle
puts "standalone_sdc: wrote $standalone_sdc"
