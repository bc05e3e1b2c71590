# Worst path of each pipeline group and port interface

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(LAYOUT_REPORT_STAGE)
load_stage $stage
estimate_parasitics -placement

# Groups as {name from through to}; an empty field leaves that side open
set path_groups {
    {l0_loop          {u_micro.chain_ptag_q*}   {}                       {u_micro.chain_ptag_q*}}
    {start_to_sram    {}                        {}                       {u_main.*u_ram/addr_in*}}
    {sram_to_bank     {}                        {u_main.*u_ram/rd_out*}  {u_main.bank_*}}
    {bank_mux         {u_main.bank_*}           {}                       {}}
    {check            {u_main.ftb_*}            {}                       {}}
    {return_stack     {u_micro.stack_*}         {}                       {}}
    {update           {u_update.*}              {}                       {}}
    {ftq              {u_ftq.*}                 {}                       {}}
}
foreach prefix {dp be fetch l2 apb} {
    lappend path_groups [list ${prefix}_inputs "${prefix}_*" {} {}]
    lappend path_groups [list ${prefix}_outputs {} {} "${prefix}_*"]
}

# Turn a pattern into ports, pins or register clock pins
proc path_points {pattern side} {
    if {$pattern eq {}} {
        return {}
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] > 0} {
        return $ports
    }
    if {[string first / $pattern] >= 0} {
        return [get_pins -quiet $pattern]
    }
    set cells [get_cells -quiet $pattern]
    if {$side eq "from"} {
        return [get_pins -quiet -of_objects $cells -filter "is_clock"]
    }
    return [get_pins -quiet -of_objects $cells -filter "direction == input"]
}

# Report the slack and the two ends of each group's worst setup path
set report $::report_dir/${stage}_paths.rpt
set handle [open $report w]
puts $handle [format "%-16s %10s  %s" group slack_ps path]
foreach group $path_groups {
    lassign $group name from through to
    set options {}
    foreach {side pattern} [list from $from through $through to $to] {
        if {$pattern eq {}} {
            continue
        }
        set points [path_points $pattern $side]
        if {[llength $points] == 0} {
            error "report_paths: group $name, $side pattern $pattern matches nothing"
        }
        lappend options -$side $points
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {[llength $paths] == 0} {
        puts $handle [format "%-16s %10s  %s" $name - "no constrained path"]
        continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $handle [format "%-16s %10.1f  %s -> %s" $name $slack $start $end]
    puts [format "report_paths: %-16s %8.1f ps" $name $slack]
}
close $handle
puts "report_paths: written $report"
