# Scan insertion

source [file join [file dirname [info script]] setup.tcl]

# Find a port's net, making one for a port that has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replace every flop by its scan twin, keeping its name and connections
proc swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $::scan_enable_port]
    set swapped 0
    set inverters 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            continue
        }
        if {[string match SDF* $master_name]} {
            error "scan: the netlist already holds scan flop [$inst getName]"
        }
        if {![is_flop_master $master_name]} {
            continue
        }
        set twin [scan_twin $master_name]
        if {$twin eq {}} {
            error "scan: [$inst getName] ($master_name) has no scan twin"
        }
        lassign $twin twin_name needs_inverter
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster $twin_name] "${name}_scan"]
        foreach pin {CLK D} {
            [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$scan findITerm SE] connect $enable

        # A flop with Q only gets an inverter behind the twin's QN
        if {$needs_inverter} {
            regexp {_([A-Z]+)$} $master_name -> flavour
            set inverted [odb::dbNet_create $block "${name}_qn"]
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] "${name}_inverter"]
            [$scan findITerm QN] connect $inverted
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect [[$inst findITerm Q] getNet]
            incr inverters
        } else {
            set output [[$inst findITerm QN] getNet]
            if {$output ne "NULL"} {
                [$scan findITerm QN] connect $output
            }
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    global_connect
    puts "scan: swapped $swapped flops, $inverters with an inverter"
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    set start [$net getName]
    if {[info exists ::clock_port_of($start)]} {
        return $::clock_port_of($start)
    }
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set ::clock_port_of($start) [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock net $start passes through [$inst getName] ($master_name)"
        }
    }
}

# Order flops into chains: equal bands from south to north, each run east on its
# lower half and back west on its upper half, so that both ends lie on the west edge
proc order_chains {flops count} {
    set items {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend items [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set items [lsort -integer -index 2 $items]
    set total [llength $items]
    if {$total < $count} {
        error "scan: $total flops for $count chains"
    }
    set chains {}
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set band [lrange $items $first [expr {$first + $length - 1}]]
        set half [expr {$length / 2}]
        set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set order [lmap item [concat $outward $back] {lindex $item 0}]
        lappend chains [end_away_from_synchronizers $order]
        incr first $length
    }
    return $chains
}

# Move the last flop that is no synchronizer's first stage to the chain's end
proc end_away_from_synchronizers {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set excluded 0
        foreach pattern $::scan_end_exclude {
            if {[string match $pattern [[lindex $order $index] getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            break
        }
    }
    if {$index < 0} {
        error "scan: every flop of a chain is a synchronizer's first stage"
    }
    if {$index == $last} {
        return $order
    }
    set flop [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $flop]]
}

# Remove the cells that drove a net which has lost its loads, back to the tie cell
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB|INV)} $master_name]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Drive a scan output port from a chain's last flop instead of its constant
proc drive_scan_out {name output} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    $bterm connect $output
}

# Stitch each clock's flops into its chains and record the order
proc stitch_chains {} {
    set block [ord::get_db_block]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $::scan_domains $port]} {
            error "scan: [$inst getName] is clocked by $port, which has no chains"
        }
        dict lappend flops $port $inst
    }
    set bit 0
    set records {}
    foreach {clock count} $::scan_domains {
        if {![dict exists $flops $clock]} {
            error "scan: no flops on $clock"
        }
        foreach order [order_chains [dict get $flops $clock] $count] {
            set scan_in "$::scan_in_port\[$bit\]"
            set scan_out "$::scan_out_port\[$bit\]"
            set previous [port_net $scan_in]
            foreach flop $order {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    error "scan: [$flop getName] drives nothing"
                }
            }
            drive_scan_out $scan_out $previous
            lappend records [list $bit $clock $scan_in $scan_out $order]
            puts "scan: chain $bit on $clock, [llength $order] flops"
            incr bit
        }
    }
    write_chain_file $records
}

# Write the chains for the shift check; every scan flop inverts, since it has QN only
proc write_chain_file {records} {
    set handle [open $::scan_chain_file w]
    puts $handle "\{"
    puts $handle "  \"design\": \"$::design\","
    puts $handle "  \"scan_enable\": \"$::scan_enable_port\","
    puts $handle "  \"every_cell_inverts\": true,"
    puts $handle "  \"chains\": \["
    set chain_texts {}
    foreach record $records {
        lassign $record bit clock scan_in scan_out order
        set names [lmap flop $order {format "      \"%s\"" [string map {\\ {}} [$flop getName]]}]
        lappend chain_texts [join [list \
            "    \{" \
            "      \"index\": $bit," \
            "      \"clock\": \"$clock\"," \
            "      \"scan_in\": \"$scan_in\"," \
            "      \"scan_out\": \"$scan_out\"," \
            "      \"length\": [llength $order]," \
            "      \"cells\": \[" \
            [join $names ",\n"] \
            "      \]" \
            "    \}"] "\n"]
    }
    puts $handle [join $chain_texts ",\n"]
    puts $handle "  \]"
    puts $handle "\}"
    close $handle
    puts "scan: chain order written to $::scan_chain_file"
}

switch $::env(LAYOUT_STEP) {
    swap {
        load_stage 2_pdn
        swap_flops
        save_stage 3_scan_swap
    }
    stitch {
        load_stage 3_global_place
        stitch_chains
        save_stage 3_scan_stitch
    }
    default {
        error "scan: unknown step $::env(LAYOUT_STEP)"
    }
}
