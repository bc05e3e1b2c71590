# Constraint comparison on the final layout

source [file join [file dirname [info script]] config.tcl]
set step $::env(COMPARE_STEP)
set compare_dir $::env(COMPARE_DIR)
set mode [expr {[info exists ::env(COMPARE_MODE)] ? $::env(COMPARE_MODE) : "func"}]

# Port groups differ by the port delays alone. The project's constraints count them from the one
# register that the sign-off helper picks near the mean clock arrival, with the macros counted, since
# this timer holds no database to name them. The stand-alone ones count from the mean itself, rounded
# to 0.1 ps. On 1.0's layout the two lie up to 1.4 ps apart early or late, so 2 ps covers them. A delay
# counted from the wrong side of the tree moves a group by the spread between early and late arrival,
# 7 ps or more, and a lost constraint by far more.
set tolerance 2.0

# Compare the figures of both constraint sets, corner by corner
if {$step eq "compare"} {
    set failures {}
    foreach process $::env(COMPARE_PROCESSES) {
        set figures {}
        foreach label {project standalone} {
            set path $compare_dir/${label}_${mode}_$process.tsv
            if {![file exists $path]} {
                error "compare_sdc: $path is missing, so $label at $process was not timed"
            }
            set handle [open $path r]
            foreach line [split [string trim [read $handle]] "\n"] {
                set fields [split $line "\t"]
                dict set figures $label [lindex $fields 0] [lrange $fields 1 end]
            }
            close $handle
        }
        set project [dict get $figures project]
        set standalone [dict get $figures standalone]
        puts ""
        puts [format "compare_sdc: %s mode at %s, %s against %s, tolerance %.1f ps" $mode $process \
            [lindex [dict get $project source] 0] [lindex [dict get $standalone source] 0] $tolerance]
        puts [format "%-14s %-5s %12s %7s %12s %7s %10s" group check project ends stand-alone ends difference]

        # Compare each group's worst slack and endpoint count
        foreach key [dict keys [dict merge $project $standalone]] {
            if {![regexp {^(setup|hold):(.+)$} $key -> check group]} {
                continue
            }
            if {[lindex [dict get $project $key] 1] == 0 && [lindex [dict get $standalone $key] 1] == 0} {
                continue
            }
            lassign {- 0} project_slack project_ends
            lassign {- 0} standalone_slack standalone_ends
            if {[dict exists $project $key]} {
                lassign [dict get $project $key] project_slack project_ends
            }
            if {[dict exists $standalone $key]} {
                lassign [dict get $standalone $key] standalone_slack standalone_ends
            }
            set difference -
            if {[string is double -strict $project_slack] && [string is double -strict $standalone_slack]} {
                set difference [format %.2f [expr {$standalone_slack - $project_slack}]]
            }
            puts [format "%-14s %-5s %12s %7d %12s %7d %10s" $group $check $project_slack $project_ends \
                $standalone_slack $standalone_ends $difference]
            if {$project_ends != $standalone_ends} {
                lappend failures "$process $group $check: $project_ends endpoints against $standalone_ends"
            }
            if {$difference eq "-" && $project_slack ne $standalone_slack} {
                lappend failures "$process $group $check: a slack on one side only"
            } elseif {$difference ne "-" && abs($difference) > $tolerance} {
                lappend failures "$process $group $check: slack differs by $difference ps"
            }
        }

        # Count the unconstrained endpoints
        # The project's own constraints leave the reset synchronizers' first stages to a bound alone,
        # which a plain timer lists as unconstrained, so on that side only an endpoint with no bound fails.
        lassign [dict get $project unconstrained] project_count project_unbounded
        lassign [dict get $standalone unconstrained] standalone_count standalone_unbounded
        puts [format "unconstrained endpoints: project %d (%d with no bound), stand-alone %d (%d with no bound)" \
            $project_count $project_unbounded $standalone_count $standalone_unbounded]
        if {$project_unbounded > 0} {
            lappend failures "$process project: $project_unbounded endpoints have no constraint and no bound"
        }
        if {$standalone_count > 0} {
            lappend failures "$process stand-alone: $standalone_count unconstrained endpoints, the first [lindex [dict get $standalone first] 0]"
        }
    }
    puts ""
    foreach failure $failures {
        puts "compare_sdc: FAIL $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
    puts "compare_sdc: PASS, every group within $tolerance ps and no unconstrained endpoint"
    exit 0
}

# Read the one corner's libraries, standard cells first so that times stay in ps
set process $::env(COMPARE_PROCESS)
set label $::env(COMPARE_LABEL)
set constraints $::env(COMPARE_SDC)
set final_stage [expr {[info exists ::env(LAYOUT_FINAL_STAGE)] ? $::env(LAYOUT_FINAL_STAGE) : "7_eco"}]
# With the shift mode's scan_en at 1, the kit's view of the clock gates drops the clock through every
# gate. Sign-off times with its own copy of those libraries, kept in a run's liberty folder under the
# kit's path, and COMPARE_LIBERTY_RUN names such a run to read its copy wherever it holds one.
suppress_msg 1212
set liberty_run [expr {[info exists ::env(COMPARE_LIBERTY_RUN)] ? $::env(COMPARE_LIBERTY_RUN) : ""}]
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
    set copy $liberty_run/liberty[file normalize $library]
    if {$liberty_run ne "" && [file exists $copy]} {
        puts "compare_sdc: reading sign-off's copy of [file tail $library]"
        set library $copy
    }
    read_liberty $library
}

# Read the final netlist and its extracted parasitics
puts "compare_sdc: reading $layout_dir/$final_stage.v"
read_verilog $layout_dir/$final_stage.v
link_design $design
read_spef $layout_dir/views/${design}_$process.spef

# Read the constraints behind the built tree
puts "compare_sdc: reading $constraints"
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Time with on-chip variation, as sign-off does, so that the derates and the common-path credit apply
set_operating_conditions -analysis_type on_chip_variation

# Group the port paths apart from the register paths
group_path -name input -from [all_inputs -no_clocks]
group_path -name output -to [all_outputs]
group_path -name feedthrough -from [all_inputs -no_clocks] -to [all_outputs]
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {input output feedthrough {path delay} {gated clock} asynchronous}]

# Record the worst slack and the endpoint count of each group
set figures_file $compare_dir/${label}_${mode}_$process.tsv
file delete $figures_file
set figures [open $figures_file.partial w]
puts $figures "source\t[file tail $constraints]"
foreach {side check} {max setup min hold} {
    foreach group $groups {
        set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
        set endpoints {}
        foreach end $ends {
            dict set endpoints [get_full_name [get_property $end endpoint]] 1
        }
        set worst -
        if {[llength $ends]} {
            set worst [format %.2f [get_property [lindex $ends 0] slack]]
        }
        puts $figures "$check:$group\t$worst\t[dict size $endpoints]"
        puts [format "compare_sdc: %s %s at %s: %s worst %s ps over %d endpoints" $label $group $process $check $worst [dict size $endpoints]]
    }
}

# Count the endpoints that the timer lists as unconstrained, and those of them that no bound reaches
set listing $compare_dir/${label}_${mode}_${process}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set handle [open $listing r]
set unconstrained {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend unconstrained $name
    }
}
close $handle
set unbounded 0
foreach name $unconstrained {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    if {![llength [find_timing_paths -path_delay max -to $pin]]} {
        incr unbounded
    }
}
puts $figures "unconstrained\t[llength $unconstrained]\t$unbounded"
puts $figures "first\t[lindex $unconstrained 0]"
close $figures
file rename -force $figures_file.partial $figures_file
puts "compare_sdc: $label at $process: [llength $unconstrained] unconstrained endpoints, $unbounded with no bound"
