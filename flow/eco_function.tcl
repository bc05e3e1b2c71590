# Functional ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]

# Take the thread count that the make call gives, so that a run repeats at that count
if {[info exists ::env(LAYOUT_ECO_THREADS)] && $::env(LAYOUT_ECO_THREADS) ne ""} {
    set_thread_count $::env(LAYOUT_ECO_THREADS)
}
set ::clock_tree_built 1
set eco_start $::env(LAYOUT_ECO_START)
set eco_edits $::env(LAYOUT_ECO_EDITS)
set eco_prefix $::env(LAYOUT_ECO_PREFIX)
set eco_stage $::env(LAYOUT_ECO_STAGE)

# Read the frozen layout with both modes
puts "eco_function: reading $eco_start"
read_db $eco_start
read_libraries [design_vt_flavours]
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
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
set db [ord::get_db]

# Report setup at the slow corner and hold at the fast one, in both modes, over the design and
# over the paths through the new cells
proc report_slack {label} {
    set pins [get_pins -quiet "${::eco_prefix}*/*"]
    set figures {}
    foreach {scene side} {slow max shift_slow max fast min shift_fast min} {
        set worst [worst_slack -$side -scene $scene]
        set total [total_negative_slack -$side -scene $scene]
        set through -
        if {[llength $pins] > 0} {
            foreach end [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1] {
                set slack [get_property $end slack]
                if {$through eq "-" || $slack < $through} {
                    set through $slack
                }
            }
        }
        if {$through ne "-"} {
            set through [format %.1f $through]
        }
        lappend figures [list $scene $side [format %.1f $worst] [format %.1f $total] $through]
        puts [format "eco_function: %s: %-10s %s worst %8.1f ps, total %10.1f ps, through the new cells %s ps" \
            $label $scene [expr {$side eq "max" ? "setup" : "hold "}] $worst $total $through]
    }
    return $figures
}

# Report the worst paths through the new cells
proc report_new_paths {label file} {
    set pins [get_pins -quiet "${::eco_prefix}*/*"]
    if {[llength $pins] == 0} {
        puts "eco_function: $label: no new cells to report paths through"
        return
    }
    set handle [open $file a]
    puts $handle "# $label"
    close $handle
    foreach {scene side} {slow max shift_slow max fast min shift_fast min} {
        report_checks -through $pins -path_delay $side -scenes $scene -group_path_count 5 \
            -fields {slew cap fanout} -digits 1 >> $file
    }
}

# Note each standing cell's master and place, and each net's pins, to find what the ECO changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_shape $net]
    }
}

# Time the start on its extracted wires
puts "eco_function: extracting the start"
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $layout_dir/${eco_stage}_start.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $layout_dir/${eco_stage}_start.spef
    read_spef -corner shift_$corner $layout_dir/${eco_stage}_start.spef
}
set figures_start [report_slack "before the edits"]

# Read the scan chains of the start, as the scan stage wrote them
set handle [open [file join [file dirname $eco_start] scan_chains.json] r]
set chain_text [read $handle]
close $handle
set chain_data [dict create]
foreach key {design scan_enable} {
    if {![regexp "\"$key\": \"(\[^\"\]+)\"" $chain_text -> value]} {
        error "eco_function: the scan chains hold no $key"
    }
    dict set chain_data $key $value
}
set chains {}
foreach chain_text_part [lrange [split [string map {"\"index\":" \x01} $chain_text] \x01] 1 end] {
    set chain [dict create index [string trim [lindex [split $chain_text_part ,] 0]]]
    foreach key {clock scan_in scan_out} {
        if {![regexp "\"$key\": \"(\[^\"\]+)\"" $chain_text_part -> value]} {
            error "eco_function: chain [dict get $chain index] has no $key"
        }
        dict set chain $key $value
    }
    regexp {"length": ([0-9]+)} $chain_text_part -> length
    regexp {"cells": \[(.*?)\n\s*\]} $chain_text_part -> cell_text
    set cells [lmap name [regexp -all -inline {"[^"]+"} $cell_text] {string map {[ \\[ ] \\]} [string trim $name {"}]}]
    if {[llength $cells] != $length} {
        error "eco_function: chain [dict get $chain index] lists [llength $cells] cells, not $length"
    }
    lappend chains [dict replace $chain cells $cells]
}
puts "eco_function: [llength $chains] scan chains read"

# Find a chain cell as {chain position}
proc chain_place {name} {
    set index 0
    foreach chain $::chains {
        set position [lsearch -exact [dict get $chain cells] $name]
        if {$position >= 0} {
            return [list $index $position]
        }
        incr index
    }
    return {}
}

# Find the pin that takes a chain's scan data after a given position: the next cell's SI or the scan output's buffer
proc scan_successor_pin {chain position} {
    set cells [dict get $chain cells]
    if {$position + 1 < [llength $cells]} {
        set next [$::block findInst [lindex $cells [expr {$position + 1}]]]
        return [$next findITerm SI]
    }
    set port [$::block findBTerm [dict get $chain scan_out]]
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco_function: scan output [dict get $chain scan_out] has no driver"
    }
    return [[$driver getInst] findITerm A]
}

# Edits that the generated file calls
set added_cells {}
set added_registers {}
set renamed_registers {}
set removed_cells {}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_function: no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_function: $name has no pin $pin"
    }
    return $iterm
}

proc eco_add_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_function: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco_function: instance $name exists already"
    }
    odb::dbInst_create $::block $master $name
    lappend ::added_cells $name
}

proc eco_add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco_function: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Return the net on an output pin, making one where the pin drives nothing
proc eco_output_net {name pin net_name} {
    set iterm [find_iterm $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_add_net $net_name]
        $iterm connect $net
    }
    return $net
}

proc eco_connect {name pin net} {
    set iterm [find_iterm $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco_function: $name/$pin is connected already"
    }
    $iterm connect $net
}

proc eco_reconnect {name pin net} {
    set iterm [find_iterm $name $pin]
    $iterm disconnect
    $iterm connect $net
}

proc eco_rename_register {name new_name} {
    set place [chain_place $name]
    if {$place eq {}} {
        error "eco_function: register $name is in no scan chain"
    }
    [find_inst $name] rename $new_name
    lappend ::renamed_registers [list $name $new_name]
    lassign $place index position
    set chain [lindex $::chains $index]
    lset ::chains $index [dict replace $chain cells [lreplace [dict get $chain cells] $position $position $new_name]]
}

# Take a register out, joining its scan input to the pin that took its scan output
proc eco_remove_register {name} {
    set inst [find_inst $name]
    set place [chain_place $name]
    if {$place eq {}} {
        error "eco_function: register $name is in no scan chain"
    }
    lassign $place index position
    set chain [lindex $::chains $index]
    set successor [scan_successor_pin $chain $position]
    set scan_net [[$inst findITerm SI] getNet]
    $successor disconnect
    $successor connect $scan_net
    set cells [lreplace [dict get $chain cells] $position $position]
    lset ::chains $index [dict replace $chain cells $cells length [llength $cells]]
    odb::dbInst_destroy $inst
    lappend ::removed_cells $name
    puts "eco_function: removed register $name from chain [dict get $chain index]"
}

# Add a register with its output net; its clock, scan enable and chain place follow placement
proc eco_add_register {name master_name net_name clock_port clock_nets} {
    eco_add_cell $name $master_name
    set net [eco_add_net $net_name]
    [find_iterm $name QN] connect $net
    lappend ::added_registers [list $name $clock_port $clock_nets]
    return $net
}


# Tell whether a logic cell drives nothing
# Registers, macros, clock gates, clock tree cells, port buffers and physical cells never count.
proc dead_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 0
    }
    set master_name [$master getName]
    if {[is_flop_master $master_name] || [string match SDF* $master_name] || [string match ICG* $master_name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && [llength [$net getBTerms]] > 0} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
                return 0
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal] || [$other getInst] ne $inst} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Delete dead cells again and again, and the nets they leave empty
proc sweep {} {
    set candidates [lmap inst [$::block getInsts] {$inst getName}]
    set swept 0
    while {[llength $candidates] > 0} {
        set next {}
        foreach name $candidates {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [dict exists $::start_dead $name] || ![dead_cell $inst]} {
                continue
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                } elseif {![$iterm isOutputSignal]} {
                    lappend inputs $net
                }
            }
            odb::dbInst_destroy $inst
            lappend ::removed_cells $name
            incr swept
            foreach net $inputs {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend next [[$iterm getInst] getName]
                    }
                }
            }
        }
        set candidates [lsort -unique $next]
    }
    return $swept
}

# Fail on a net that has loads and no driver
proc check_drivers {} {
    set undriven {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$loads > 0 && $drivers == 0} {
            lappend undriven [$net getName]
        } elseif {$loads == 0 && $drivers == 0} {
            odb::dbNet_destroy $net
        }
    }
    if {$undriven ne {}} {
        error "eco_function: [llength $undriven] nets have loads and no driver, such as [lrange $undriven 0 4]"
    }
}

# Note the cells that drove nothing before the ECO, so that the sweep leaves them
set start_dead [dict create]
foreach inst [$block getInsts] {
    if {[dead_cell $inst]} {
        dict set start_dead [$inst getName] 1
    }
}
puts "eco_function: [dict size $start_dead] cells drove nothing in the start and stay"

# Make the edits
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
    }
}
set fillers [lsort -unique $fillers]
remove_fillers
global_route -start_incremental
puts "eco_function: sourcing $eco_edits"
source $eco_edits
puts "eco_function: [llength $added_cells] cells added, [llength $removed_cells] registers removed"

# Sweep the gates that the edits left dead
set swept [sweep]
check_drivers
puts "eco_function: swept $swept dead cells"

# Place each new cell at the centre of the placed cells and ports that it connects to
# A cell that connects only to other new cells waits for them.
proc place_at_centroids {names} {
    set pending $names
    while {[llength $pending] > 0} {
        set left {}
        foreach name $pending {
            set inst [find_inst $name]
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                        continue
                    }
                    set box [$neighbour getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count == 0} {
                lappend left $name
                continue
            }
            set master [$inst getMaster]
            $inst setLocation [expr {round($x / $count - [$master getWidth] / 2.0)}] \
                [expr {round($y / $count - [$master getHeight] / 2.0)}]
            $inst setPlacementStatus PLACED
        }
        if {[llength $left] == [llength $pending]} {
            error "eco_function: [llength $left] new cells connect to nothing placed, such as [lrange $left 0 4]"
        }
        set pending $left
    }
}

# Place the new cells with the standing ones locked, then free those again
proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set new [lmap name $::added_cells {expr {[$::block findInst $name] ne "NULL" ? $name : [continue]}}]
    place_at_centroids $new
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $new]
}
set placed [place_new_cells]
puts "eco_function: placed $placed new cells"

# Distance between the centres of two instances
proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2.0 +
                  abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2.0}]
}

# Stitch each new register into the chain of its clock beside its nearest chain cell, and clock it
# from the leaf net of its nearest register on the same clock
foreach record $added_registers {
    lassign $record name clock_port clock_nets
    set inst [find_inst $name]
    set nearest {}
    set best Inf
    set index 0
    foreach chain $chains {
        if {[dict get $chain clock] eq $clock_port} {
            set position 0
            foreach cell [dict get $chain cells] {
                set other [find_inst $cell]
                set gap [distance $inst $other]
                if {$gap < $best} {
                    set best $gap
                    set nearest [list $index $position $other]
                }
                incr position
            }
        }
        incr index
    }
    if {$nearest eq {}} {
        error "eco_function: no scan chain on $clock_port for $name"
    }
    lassign $nearest index position neighbour
    set chain [lindex $chains $index]
    set successor [scan_successor_pin $chain $position]
    [$inst findITerm SI] connect [[$neighbour findITerm QN] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    set cells [linsert [dict get $chain cells] [expr {$position + 1}] $name]
    lset chains $index [dict replace $chain cells $cells length [llength $cells]]

    set clock_flop {}
    set best Inf
    foreach net_name $clock_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco_function: no clock net $net_name for $name"
        }
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[$iterm isInputSignal] && $other ne $inst && [string match SDF* [[$other getMaster] getName]]} {
                set gap [distance $inst $other]
                if {$gap < $best} {
                    set best $gap
                    set clock_flop $other
                }
            }
        }
    }
    if {$clock_flop eq {}} {
        error "eco_function: no register on the clock of $name"
    }
    [$inst findITerm CLK] connect [[$clock_flop findITerm CLK] getNet]
    puts "eco_function: register $name joins chain [dict get $chain index] after [$neighbour getName], clocked with [$clock_flop getName]"
}
if {$added_registers ne {}} {
    incr swept [sweep]
    check_drivers
}

# Write the chains of the ECO for the shift and floorplan checks
set handle [open $scan_chain_file w]
puts $handle "\{"
puts $handle "  \"design\": \"[dict get $chain_data design]\","
puts $handle "  \"scan_enable\": \"[dict get $chain_data scan_enable]\","
puts $handle "  \"every_cell_inverts\": true,"
puts $handle "  \"chains\": \["
set texts {}
foreach chain $chains {
    set names [lmap cell [dict get $chain cells] {format "      \"%s\"" [string map {\\ {}} $cell]}]
    lappend texts [join [list \
        "    \{" \
        "      \"index\": [dict get $chain index]," \
        "      \"clock\": \"[dict get $chain clock]\"," \
        "      \"scan_in\": \"[dict get $chain scan_in]\"," \
        "      \"scan_out\": \"[dict get $chain scan_out]\"," \
        "      \"length\": [llength [dict get $chain cells]]," \
        "      \"cells\": \[" \
        [join $names ",\n"] \
        "      \]" \
        "    \}"] "\n"]
}
puts $handle [join $texts ",\n"]
puts $handle "  \]"
puts $handle "\}"
close $handle
puts "eco_function: chain order written to $scan_chain_file"

# Read the changed paths on the placement
# Every net is timed on estimates from the placement, as repair sees them; standing paths that the
# estimates show short of time are kept from repair below
estimate_parasitics -placement
set path_report $report_dir/${eco_stage}_paths.rpt
file delete $path_report
set figures_placed [report_slack "after placement"]
report_new_paths "after placement" $path_report

# Repair what misses, keeping the standing cells in place and the clock tree as it is
set hold_margin 10
puts "eco_function: repairing slew, load and fanout, then setup and the hold misses"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Keep repair to the new cells and the nets whose pins changed: every standing cell and every standing
# net that the edits left alone are kept as they are for the repair
proc keep_standing {} {
    set kept {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $::start_nets $name] &&
            [dict get $::start_nets $name] eq [net_shape $net]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    return $kept
}

set_effort high
set kept [keep_standing]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
foreach object $kept {
    $object setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set figures_repaired [report_slack "after repair"]
report_new_paths "after repair" $path_report

# Take the wires off every net whose pins changed or moved, and route those nets again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_shape $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco_function: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/${eco_stage}_congestion.rpt
puts "eco_function: detailed routing"
set started [clock seconds]
# The router can stop on a pin that it finds no access to, on a net that the ECO did not touch
# (DRT-1231). The wires of every signal net are then taken off and the whole design is routed again
# on its guides, which cost little slack on a block of this kind.
if {[catch {detailed_route -output_drc $report_dir/${eco_stage}_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "eco_function: the router found no access to a pin, routing every signal net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
        }
    }
    set rerouted [lsort -unique $rerouted]
    detailed_route -output_drc $report_dir/${eco_stage}_drc.rpt -verbose 1
}
set route_seconds [expr {[clock seconds] - $started}]
puts "eco_function: detailed routing took $route_seconds s"

# Repair on extracted wires what still misses, with the standing cells locked, routing each round again
# Estimates of the new nets fell short of their routes by up to 140 ps on the E1 patch.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
set figures_routed_first [report_slack "after the first route"]
set missed 0
foreach figure $figures_routed_first {
    if {[lindex $figure 4] ne "-" && [lindex $figure 4] < ([lindex $figure 1] eq "max" ? $setup_margin : 0)} {
        set missed 1
    }
}
if {$missed} {
    puts "eco_function: repairing the changed paths on extracted wires"
    set_effort normal
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set kept [keep_standing]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] \
        -repair_args {-skip_cell_moves} -hold_args {-hold_missed_only -skip_cell_moves} \
        -route_args [list -output_drc $report_dir/${eco_stage}_drc.rpt]
    foreach object $kept {
        $object setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set markers [finish_route]
set route_seconds [expr {[clock seconds] - $started}]
puts "eco_function: routing and repair took $route_seconds s, $markers router violations"

# Fill the rows again and join the supplies, then check
filler_placement $fillers
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/${eco_stage}_drc.rpt
set markers [detailed_route_num_drvs]
set faults [check_wiring]
puts "eco_function: $markers router violations, $faults wiring faults with the fill in place"
if {$markers > 0 || $faults > 0} {
    save_stage ${eco_stage}_failed
    error "eco_function: $markers router violations and $faults wiring faults left, see $report_dir/${eco_stage}_drc.rpt"
}

# Save the stage before extraction, which drops the router's patches
save_stage $eco_stage
set physical_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $physical_masters $layout_dir/$eco_stage.v
write_sdc $layout_dir/$eco_stage.sdc

# Read the changed paths on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $layout_dir/$eco_stage.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $layout_dir/$eco_stage.spef
    read_spef -corner shift_$corner $layout_dir/$eco_stage.spef
}
set figures_routed [report_slack "after routing"]
report_new_paths "after routing" $path_report
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List what changed against the start
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set removed {}
set old_names [lmap record $renamed_registers {lindex $record 0}]
set new_names [lmap record $renamed_registers {lindex $record 1}]
dict for {name record} $start_cells {
    if {[$block findInst $name] eq "NULL" && [[$db findMaster [lindex $record 0]] getType] ne "CORE_SPACER" &&
        $name ni $old_names} {
        lappend removed $name
    }
}
set added [lmap name $added {expr {$name in $new_names ? [continue] : $name}}]

# Count the nets whose pins changed or moved, after every repair
set rerouted {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_shape $net]} {
            lappend rerouted $name
        }
    }
}

# Write the summary and the lists of changed cells
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set handle [open $report_dir/${eco_stage}_summary.rpt w]
puts $handle "stage $eco_stage from $eco_start"
puts $handle [format "runtime_s %.0f" $seconds]
puts $handle "detailed_route_s $route_seconds"
puts $handle "cells_added [llength $added]"
puts $handle "cells_added_by_edits [llength [lsearch -all -glob $added ${eco_prefix}*]]"
puts $handle "registers_added [llength $added_registers]"
puts $handle "registers_renamed [llength $renamed_registers]"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_rerouted [llength $rerouted]"
puts $handle "router_violations $markers"
puts $handle "wiring_faults $faults"
puts $handle [format "%-16s %-11s %-6s %10s %12s %12s" step scene check worst_ps total_ps new_paths_ps]
foreach {step figures} [list start $figures_start placed $figures_placed repaired $figures_repaired \
        routed_first $figures_routed_first routed $figures_routed] {
    foreach figure $figures {
        lassign $figure scene side worst total through
        puts $handle [format "%-16s %-11s %-6s %10s %12s %12s" $step $scene [expr {$side eq "max" ? "setup" : "hold"}] \
            $worst $total $through]
    }
}
close $handle
set handle [open $report_dir/${eco_stage}_changes.tsv w]
set new_registers [lmap record $added_registers {lindex $record 0}]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name $names {
        set label $kind
        if {$kind eq "added" && $name in $new_registers} {
            set label added_register
        } elseif {$kind eq "removed" && [string match SDF* [lindex [dict get $start_cells $name] 0]]} {
            set label removed_register
        }
        puts $handle "$label\t[string map {\\ {}} $name]"
    }
}
foreach record $renamed_registers {
    lassign $record name new_name
    puts $handle "renamed\t[string map {\\ {}} $name]\t[string map {\\ {}} $new_name]"
}
close $handle
puts "eco_function: summary in $report_dir/${eco_stage}_summary.rpt"
