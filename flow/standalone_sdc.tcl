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
# The timer reads every -max delay of the reference-pin form from the reference register's late
# arrival and every -min delay from its early one, for inputs and outputs alike, so both means are kept.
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

# Read the source text once, with continued lines joined
set handle [open $source_sdc r]
set source_text [string map [list "\\\n" " "] [read $handle]]
close $handle

# Find the asynchronous reset pins
# A plain timer counts an endpoint as constrained only where a clocked arrival reaches it. The source
# gives each reset pin no input delay, only a set_max_delay bound and a cut hold check, so the first
# stage of its synchronizer would be handed off as unconstrained. Such a pin gets its clock here.
set reset_clocks {}
foreach {match port} [regexp -all -inline -line {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+([^\]\s]+)\]\s*$} $source_text] {
    if {![regexp -line "^\\s*set_max_delay\\s.*-from\\s+\\\[get_ports\\s+[string map {[ \\[ ] \\]} $port]\\\]" $source_text]} {
        continue
    }
    set clocks {}
    set clocked 0
    foreach end [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100000] {
        set start_clock [get_property $end startpoint_clock]
        if {$start_clock ni {"" NULL}} {
            set clocked 1
        }
        set end_clock [get_property $end endpoint_clock]
        if {$end_clock ni {"" NULL}} {
            dict set clocks [get_name $end_clock] 1
        }
    }
    if {$clocked} {
        continue
    }
    if {[dict size $clocks] != 1} {
        error "standalone_sdc: the reset pin $port reaches [dict size $clocks] clocks ([dict keys $clocks]), not one"
    }
    set clock [lindex [dict keys $clocks] 0]
    dict set reset_clocks $port $clock
    puts "standalone_sdc: $port has a bound and no clocked arrival, so it is timed from $clock"
}

# Read the source constraints line by line
set lines [split $source_text "\n"]

# Describe how the numbers were found
set derivation [list \
    "# Port budgets count from the mean clock arrival at the registers of the final tree, measured on" \
    "# the $final_stage layout with its extracted parasitics at $process alone. The clocks are propagated," \
    "# and each port delay holds that arrival as a number: a -max delay adds or takes off the mean late" \
    "# arrival and a -min delay the mean early one, as the timer reads them, with no credit for the common" \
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
set reset_written {}
set output_arrivals {}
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

    # Time each reset pin from its clock, ahead of the first bound on it
    if {[regexp {^\s*set_max_delay\s.*-from\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> port]
        && [dict exists $reset_clocks $port] && $port ni $reset_written} {
        set clock [dict get $reset_clocks $port]
        lappend written \
            "# $port is asynchronous and has no port budget. It is timed from $clock at no delay only so that" \
            "# a timer sees a clocked arrival at its synchronizer, since an endpoint that only a bound reaches" \
            "# counts as unconstrained. The bound and the cut hold check on $port replace every check of" \
            "# $clock on its paths, so its figures are those of the project's constraints." \
            "set_input_delay 0 -clock $clock \[get_ports $port\]" ""
        lappend reset_written $port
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
        set arrival [expr {$side eq "max" ? $mean_late : $mean_early}]
        set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set line [format "%s -clock %s -%s %.1f %s" $command $clock $side $delay $objects]
        if {$direction eq "output" && $side eq "max"} {
            foreach port [uplevel #0 [list subst $objects]] {
                dict set output_arrivals [get_full_name $port] [list $clock [format %.1f $arrival]]
            }
        }
    }

    # Shorten a bound to outputs by the arrival that their delays took off
    # A bound with -ignore_clock_latency takes the whole output delay off, and in the source that delay
    # counts from the clock's arrival, which the bound ignores. Here the delay is already shortened by
    # that arrival, so the bound must be shortened by the same number to keep the source's figure.
    if {[regexp {^\s*set_max_delay\s+(\S+)\s+(.*-ignore_clock_latency.*)$} $line -> value rest]
        && [regexp {\s-to\s+(\$\w+|\[get_ports\s+(?:\{[^\}]*\}|[^\]\s]+)\])} $rest -> objects]} {
        set found {}
        foreach port [uplevel #0 [list subst $objects]] {
            set name [get_full_name $port]
            if {![dict exists $output_arrivals $name]} {
                error "standalone_sdc: '$line' ends at $name, which has no -max output delay above it"
            }
            dict set found [dict get $output_arrivals $name] 1
        }
        if {[dict size $found] != 1} {
            error "standalone_sdc: '$line' ends at outputs of [dict size $found] clock arrivals, not one"
        }
        lassign [lindex [dict keys $found] 0] clock arrival
        if {[regexp {^\$(\w+)$} $value -> name]} {
            if {![dict exists $numbers $name]} {
                error "standalone_sdc: '$line' uses $name, which is not set to a number"
            }
            set value [dict get $numbers $name]
        }
        set line [format "set_max_delay %.1f %s" [expr {$value - $arrival}] $rest]
        lappend pending_comment \
            "# The output delays above already take off $clock's mean late arrival of $arrival ps, which this" \
            "# bound ignores, so the bound is $value ps less that arrival."
    }
    lappend written {*}$pending_comment
    set pending_comment {}
    lappend written $line
}
lappend written {*}$pending_comment
foreach port [dict keys $reset_clocks] {
    if {$port ni $reset_written} {
        error "standalone_sdc: $source_sdc has no set_max_delay line from $port to write its input delay above"
    }
}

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
