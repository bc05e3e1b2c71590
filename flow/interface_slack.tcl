# Port slack by interface

source [file join [file dirname [info script]] config.tcl]
set step $::env(INTERFACE_STEP)
set result_dir $::env(INTERFACE_DIR)
set interfaces {dp fetch be l2 apb scan}
set modes {func shift}

# Print the table of setup at SS and hold at FF, and fail where an interface has no figure
if {$step eq "table"} {
    set figures {}
    foreach mode $modes {
        foreach {process check} {SS setup FF hold} {
            set path $result_dir/${mode}_$process.tsv
            if {![file exists $path]} {
                error "interface_slack: $path is missing, so $mode at $process was not timed"
            }
            set handle [open $path r]
            foreach line [split [string trim [read $handle]] "\n"] {
                lassign [split $line "\t"] interface direction side slack port
                if {$side eq $check} {
                    dict set figures $interface $mode $direction $check [list $slack $port]
                }
            }
            close $handle
        }
    }

    # Write the table as reStructuredText
    set table {}
    set columns {{in setup} {out setup} {in hold} {out hold}}
    set missing {}
    lappend table ".. list-table:: Worst port slack by interface, timed on the sign-off run's database, parasitics and libraries with the project's constraints"
    lappend table "   :header-rows: 1"
    lappend table ""
    lappend table "   * - Interface"
    lappend table "     - Mode"
    lappend table "     - Setup at SS, input to register (ps)"
    lappend table "     - Setup at SS, register to output (ps)"
    lappend table "     - Hold at FF, input to register (ps)"
    lappend table "     - Hold at FF, register to output (ps)"
    foreach interface $interfaces {
        foreach mode $modes {
            lappend table "   * - ``${interface}_``"
            lappend table "     - $mode"
            foreach column $columns {
                lassign $column direction check
                set cell "none"
                if {[dict exists $figures $interface $mode $direction $check]} {
                    lassign [dict get $figures $interface $mode $direction $check] slack port
                }
                if {![dict exists $figures $interface $mode $direction $check] || $slack eq "-"} {
                    lappend missing "$interface $mode $direction $check"
                } else {
                    set cell [format "%+.1f (``%s``)" $slack $port]
                }
                lappend table "     - $cell"
            }
        }
    }
    set handle [open $result_dir/table.rst w]
    puts $handle [join $table "\n"]
    close $handle
    puts [join $table "\n"]
    puts "interface_slack: wrote $result_dir/table.rst"
    puts ""
    foreach item $missing {
        puts "interface_slack: FAIL no figure for $item"
    }
    if {[llength $missing]} {
        exit 1
    }
    puts "interface_slack: every interface has a figure in both modes"
    exit 0
}

# Read the one corner's libraries, standard cells first so that times stay in ps
# Sign-off times with its own copy of some of the kit's libraries, kept in the run's liberty folder
# under the kit's path. The copy of the clock gates keeps the clock through a gate with scan_en at 1,
# where the kit's own view drops it, so the copy is read wherever the run holds one.
set mode $::env(INTERFACE_MODE)
set process $::env(INTERFACE_PROCESS)
set run_dir $::env(INTERFACE_RUN)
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
    if {[file exists $copy]} {
        puts "interface_slack: reading sign-off's copy of [file tail $library]"
        set library $copy
    }
    read_liberty $library
}

# Read the database and parasitics that sign-off timed
# The database also names the macros, which the helper of the constraints leaves out of the mean
# clock arrival, so the port delays count from the same register as in sign-off.
puts "interface_slack: reading $run_dir/layout/final.odb and $run_dir/parasitics/$process.spef"
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$process.spef

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Time with on-chip variation, as sign-off does
set_operating_conditions -analysis_type on_chip_variation

# Find the worst path of one kind between a port and a register
# Paths from an input straight to an output belong to neither kind, so they are left out.
proc worst_path {side direction ports} {
    set found {}
    set ends [find_timing_paths -path_delay $side \
        [expr {$direction eq "in" ? "-from" : "-to"}] $ports -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {[get_property $start is_port] && [get_property $finish is_port]} {
            continue
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {![llength $found] || $slack < [lindex $found 0]} {
            set port [expr {$direction eq "in" ? $start : $finish}]
            set found [list $slack [get_full_name $port]]
        }
    }
    return $found
}

# Record each interface's worst input and output path
set figures_file $result_dir/${mode}_$process.tsv
file delete $figures_file
set figures [open $figures_file.partial w]
foreach interface $interfaces {
    foreach direction {in out} {
        set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" ${interface}_*]
        foreach {side check} {max setup min hold} {
            set found [worst_path $side $direction $ports]
            if {[llength $found]} {
                lassign $found slack port
                puts $figures "$interface\t$direction\t$check\t[format %.2f $slack]\t$port"
                puts [format "interface_slack: %s %s at %s: %s %s worst %.2f ps at %s" $mode $interface $process $direction $check $slack $port]
            } else {
                puts $figures "$interface\t$direction\t$check\t-\t-"
                puts "interface_slack: $mode $interface at $process: no $direction $check path"
            }
        }
    }
}
close $figures
file rename -force $figures_file.partial $figures_file
puts "interface_slack: wrote $figures_file"
