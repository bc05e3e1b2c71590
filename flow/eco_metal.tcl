# Metal-only and added-cell ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set eco_stage $::env(LAYOUT_ECO_STAGE)
set eco_prefix $::env(LAYOUT_ECO_PREFIX)
set eco_start $::env(LAYOUT_ECO_START)
set eco_start_def [file rootname $eco_start].def
set edit_odb $layout_dir/${eco_stage}_edit.odb
set edit_def $layout_dir/${eco_stage}_edit.def
set net_list $layout_dir/${eco_stage}_nets.tsv
set route_file $layout_dir/${eco_stage}_routes.txt
set scratch_def $layout_dir/${eco_stage}_scratch.def
set summary $report_dir/${eco_stage}_summary.rpt
set cells_file $report_dir/${eco_stage}_cells.tsv

# Find an instance or net by its database name, or by the name the netlist or DEF gives it
proc find_named {kind name} {
    set block [ord::get_db_block]
    set bare [string map {\\ {}} [string trimleft [string trim $name] \\]]
    foreach candidate [list $name $bare [string map {[ \\[ ] \\]} $bare]] {
        set object [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# Give the distance in um between the centres of two instances, along x plus along y
proc center_distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) +
                   abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2000.0}]
}

# Name an object without the escapes, for reports
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Tell whether a net is driven by a tie-low cell
proc tie_low_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE_TIELOW"} {
            return 1
        }
    }
    return 0
}

# Tell whether a spare input is free: on a tie net, or on the output of an unused spare such as the
# mux's select inverter, whose every input is tied
proc free_spare_net {net} {
    if {[tie_low_net $net]} {
        return 1
    }
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {![string match ${::spare_prefix}* [$driver getName]]} {
            return 0
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && ![tie_low_net [$input getNet]]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# List a net's pins as sorted instance/pin and port names
proc net_pins {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Count a net's drivers and loads, an input port as a driver and an output port as a load
proc net_drivers_loads {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    return [list $drivers $loads]
}

# Give a wire's length in um and its metal and via layers
proc wire_figures {wire} {
    if {$wire eq "NULL"} {
        return [list 0.0 -]
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set layers [$layer getName] 1
            }
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "CUT"} {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    set tech [ord::get_db_tech]
    set ordered [lsort -command [list layer_order $tech] [dict keys $layers]]
    return [list [format %.3f [expr {[$wire getLength] / 1000.0}]] [join $ordered ,]]
}

# Order layers from the substrate up
proc layer_order {tech first second} {
    return [expr {[[$tech findLayer $first] getNumber] - [[$tech findLayer $second] getNumber]}]
}

# Read the nets that the edits changed, as the edit step listed them
proc read_net_list {path} {
    set handle [open $path r]
    set records {}
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend records [split $line \t]
    }
    close $handle
    return $records
}

# Read both modes' constraints with a scene for each mode and corner
# The scan enable is free as in the flow's stages, or held by case analysis in each mode as sign-off holds it.
proc read_modes {free_enable} {
    set ::free_scan_enable $free_enable
    read_libraries [design_vt_flavours]
    set func_sdc $::sdc_file
    set_mode func
    read_timing
    set ::sdc_file [file join [file dirname $func_sdc] shift.sdc]
    set_mode shift
    read_timing
    set ::sdc_file $func_sdc
    foreach {corner process} $::corners {
        set libraries {}
        foreach tag $::vt_tags {
            foreach {group pattern} $::lib_groups {
                lappend libraries $::lib_dir/[format $pattern $tag $process]
            }
        }
        foreach master $::macro_masters {
            lappend libraries $::lib_dir/$master.lib
        }
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set_mode func
}

# Split a DEF into the text outside its NETS section and a dict of the NETS entries by name
proc read_def_nets {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "eco_metal: $path has no NETS section"
    }
    set body_start [expr {[string first "\n" $text [expr {$start + 1}]] + 1}]
    set outside [string cat [string range $text 0 $start] [string range $text $end end]]
    set entries [dict create]
    foreach entry [lrange [split [string map [list "\n    - " \x01] \n[string range $text $body_start $end]] \x01] 1 end] {
        dict set entries [lindex [split $entry " "] 0] $entry
    }
    return [list $outside $entries]
}

# Split the text outside NETS into its sections, to name those that differ
proc def_sections {text} {
    set sections [dict create]
    set name head
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|GROUPS|FILLS) } $line -> next]} {
            dict append sections $name [join $lines \n]
            set name $next
            set lines {}
        }
        lappend lines $line
    }
    dict append sections $name [join $lines \n]
    return $sections
}

# Read the components of a DEF as their masters, places and entries by name
proc def_components {text} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    set components [dict create]
    foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
        set place -
        regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient
        if {[info exists x]} {
            set place [list $x $y $orient]
            unset x
        }
        set words [split $entry " "]
        dict set components [lindex $words 0] [list [lindex $words 1] $place $entry]
    }
    return $components
}

switch $::env(LAYOUT_STEP) {
    edit {
        # Read the start and the edit list
        # Each line holds four fields split by tabs. The wiring kinds take an instance, a pin and a net: tap
        # puts a free input of a spare or added cell on a net of the design, join on a net that another edit
        # names, tie on the net of a tie-low cell, drive puts an output on a new net, and cut moves an input
        # of a cell of the design onto a new net. The kind add takes the new instance's name, a master of
        # the cell list and the standing instance that it goes nearest to. Without add lines the change is
        # metal-only, and every cell and fill cell must stay exactly as it was.
        set eco_edits $::env(LAYOUT_ECO_EDITS)
        puts "eco_metal: reading $eco_start"
        read_db $eco_start
        set block [ord::get_db_block]
        set edits {}
        set handle [open $eco_edits r]
        set line_number 0
        set faults {}
        foreach line [split [read $handle] \n] {
            incr line_number
            if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} {
                continue
            }
            set fields [split [string trimright $line "\r"] \t]
            if {[llength $fields] != 4 || "" in $fields} {
                lappend faults "line $line_number: [llength $fields] fields, not kind, instance, pin and net"
                continue
            }
            lappend edits [list $line_number {*}$fields]
        }
        close $handle
        if {$edits eq {} && $faults eq {}} {
            lappend faults "the list holds no edit"
        }
        set additions [lsearch -all -inline -index 1 -exact $edits add]
        set edits [lsearch -all -inline -index 1 -not -exact $edits add]
        puts "eco_metal: [llength $edits] edits and [llength $additions] added cells read from $eco_edits"

        # Check each added cell: a new name, a logic gate of the cell list and a placed neighbour
        set db [ord::get_db]
        set allowed [dict create]
        if {$additions ne {}} {
            set handle [open $::env(LAYOUT_ALLOWED_CELLS) r]
            foreach name [split [string trim [read $handle]] \n] {
                dict set allowed [string trim $name] 1
            }
            close $handle
        }
        set added [dict create]
        foreach edit $additions {
            lassign $edit line_number kind inst_name master_name near_name
            set where "line $line_number (add $inst_name $master_name $near_name)"
            set master [$db findMaster $master_name]
            set near [find_named inst $near_name]
            if {![string match ${eco_prefix}* $inst_name]} {
                lappend faults "$where: an added cell is named ${eco_prefix}*, and $inst_name is not"
            } elseif {[find_named inst $inst_name] ne "NULL" || [dict exists $added $inst_name]} {
                lappend faults "$where: an instance $inst_name exists already"
            } elseif {$master eq "NULL"} {
                lappend faults "$where: no master $master_name"
            } elseif {![dict exists $allowed $master_name]} {
                lappend faults "$where: $master_name is not on the cell list"
            } elseif {[regexp {^(DFF|DHL|DLL|SDF|ICG)} $master_name]} {
                lappend faults "$where: add takes a logic gate, and $master_name is a register or clock gate, which needs a clock and scan"
            } elseif {[$master getType] ne "CORE"} {
                lappend faults "$where: add takes a logic gate, and $master_name is a [string tolower [$master getType]] cell"
            } elseif {$near eq "NULL"} {
                lappend faults "$where: no instance $near_name to place the cell near"
            } elseif {![$near isPlaced] || [[$near getMaster] getType] eq "CORE_SPACER"} {
                lappend faults "$where: $near_name is no placed cell of the design"
            } else {
                dict set added $inst_name [list $line_number $master $near]
            }
        }

        # Make the added cells, unplaced, so that the wiring edits can name their pins
        dict for {name record} $added {
            odb::dbInst_create $block [lindex $record 1] $name
            puts "eco_metal: new cell $name ([[lindex $record 1] getName])"
        }

        # Note every net that an edit names, and the new nets that a drive names
        set named_nets [dict create]
        set driven_nets [dict create]
        foreach edit $edits {
            lassign $edit line_number kind inst_name pin_name net_name
            dict lappend named_nets $net_name $line_number
            if {$kind eq "drive"} {
                dict lappend driven_nets $net_name $line_number
            }
        }

        # Check every edit against the rules before any is made
        set seen_pins [dict create]
        set checked {}
        foreach edit $edits {
            lassign $edit line_number kind inst_name pin_name net_name
            set where "line $line_number ($kind $inst_name $pin_name $net_name)"
            if {$kind ni {tap drive join tie cut}} {
                lappend faults "$where: unknown kind $kind"
                continue
            }
            set inst [find_named inst $inst_name]
            if {$inst eq "NULL"} {
                lappend faults "$where: no instance $inst_name"
                continue
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                lappend faults "$where: [$inst getName] has no signal pin $pin_name"
                continue
            }
            set pin_key [$inst getName]/$pin_name
            if {[dict exists $seen_pins $pin_key]} {
                lappend faults "$where: the pin is edited on line [dict get $seen_pins $pin_key] too"
                continue
            }
            dict set seen_pins $pin_key $line_number
            set master [$inst getMaster]
            set spare [string match ${spare_prefix}* [$inst getName]]
            set new_cell [dict exists $added [$inst getName]]
            set flop [expr {[is_flop_master [$master getName]] || [string match SDF* [$master getName]]}]
            set old_net [$iterm getNet]
            set net [find_named net $net_name]

            # Take spare or added cells for tap, drive, join and tie, and a cell of the design for cut
            if {$kind eq "cut"} {
                if {$spare || $new_cell} {
                    lappend faults "$where: cut takes an input of a cell of the design, not of a spare or added cell"
                    continue
                }
            } elseif {!$spare && !$new_cell} {
                lappend faults "$where: $kind takes a spare or added cell, and [$inst getName] is neither"
                continue
            }
            if {$spare && $flop} {
                lappend faults "$where: [$inst getName] is the group's flop, which stays unused"
                continue
            }
            if {$spare && [$master getType] eq "CORE_TIELOW"} {
                lappend faults "$where: [$inst getName] is a tie cell; tie a pin to its net instead"
                continue
            }

            # Check the pin's direction and what it is on now
            if {$kind eq "drive"} {
                if {![$iterm isOutputSignal]} {
                    lappend faults "$where: $pin_name is no output"
                    continue
                }
                if {$old_net ne "NULL"} {
                    lappend faults "$where: the output drives [plain [$old_net getName]] already"
                    continue
                }
            } else {
                if {![$iterm isInputSignal]} {
                    lappend faults "$where: $pin_name is no input"
                    continue
                }
                # An added cell's inputs start on no net, a spare's on a tie-low net or its mux select
                if {$kind ne "cut" && ![free_spare_net $old_net] && !($new_cell && $old_net eq "NULL")} {
                    set on [expr {$old_net eq "NULL" ? "no net" : [plain [$old_net getName]]}]
                    lappend faults "$where: the input is not free, it is on $on"
                    continue
                }
                if {$kind eq "cut" && $old_net eq "NULL"} {
                    lappend faults "$where: the input is on no net to cut"
                    continue
                }
                if {$kind eq "cut" && ([$old_net isSpecial] || [$old_net getSigType] ne "SIGNAL")} {
                    lappend faults "$where: the input is on [plain [$old_net getName]], a [string tolower [$old_net getSigType]] net, which the ECO leaves alone"
                    continue
                }
            }

            # Check the net that the pin goes to
            set new_name [string match ${eco_prefix}* $net_name]
            switch $kind {
                tap {
                    if {$net eq "NULL"} {
                        lappend faults "$where: no net $net_name to tap"
                        continue
                    }
                    if {$new_name} {
                        lappend faults "$where: tap takes a net of the design; a new net is joined"
                        continue
                    }
                    if {[tie_low_net $net]} {
                        lappend faults "$where: $net_name is a tie net; use tie"
                        continue
                    }
                }
                tie {
                    if {![tie_low_net $net]} {
                        lappend faults "$where: $net_name is not the net of a tie-low cell"
                        continue
                    }
                    # Keep an added cell's tie within the reach of a spare group from where it goes
                    if {$new_cell} {
                        set tie_cell [[$net getFirstOutput] getInst]
                        set gap [center_distance $tie_cell [lindex [dict get $added [$inst getName]] 2]]
                        if {$gap > $spare_reach} {
                            lappend faults "$where: the tie cell [plain [$tie_cell getName]] lies [format %.1f $gap] um from the added cell's neighbour, beyond the $spare_reach um reach"
                            continue
                        }
                    }
                }
                drive - cut {
                    if {$net ne "NULL" || !$new_name} {
                        lappend faults "$where: $kind takes a new net named ${eco_prefix}*, and $net_name is not one"
                        continue
                    }
                    if {$kind eq "drive" && [llength [dict get $driven_nets $net_name]] > 1} {
                        lappend faults "$where: $net_name is driven on lines [join [dict get $driven_nets $net_name] {, }]"
                        continue
                    }
                }
                join {
                    if {[llength [dict get $named_nets $net_name]] < 2} {
                        lappend faults "$where: join takes a net that another edit names, and no other edit names $net_name"
                        continue
                    }
                    if {$net eq "NULL" && !$new_name} {
                        lappend faults "$where: a new net is named ${eco_prefix}*, and $net_name is not"
                        continue
                    }
                }
            }
            if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] ne "SIGNAL")} {
                lappend faults "$where: $net_name is a [string tolower [$net getSigType]] net, which the ECO leaves alone"
                continue
            }
            lappend checked [list $line_number $kind $inst $iterm $net_name]
        }
        if {$faults ne {}} {
            foreach fault $faults {
                puts "eco_metal: fault: $fault"
            }
            error "eco_metal: [llength $faults] faults in $eco_edits, no edit made"
        }

        # Note the pins of every net that the edits touch
        set before [dict create]
        foreach edit $checked {
            lassign $edit line_number kind inst iterm net_name
            foreach net [list [$iterm getNet] [find_named net $net_name]] {
                if {$net ne "NULL" && ![dict exists $before [$net getName]]} {
                    dict set before [$net getName] [list [net_pins $net] {*}[wire_figures [$net getWire]]]
                }
            }
        }

        # Make the edits
        set records {}
        foreach edit $checked {
            lassign $edit line_number kind inst iterm net_name
            set net [find_named net $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                $net setSigType SIGNAL
                puts "eco_metal: new net $net_name"
            }
            set old_net [$iterm getNet]
            set old_name [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
            if {$old_net eq $net} {
                lappend records [list $line_number $kind [$iterm getInst] [[$iterm getMTerm] getName] $old_name [$net getName] unchanged]
                puts "eco_metal: line $line_number: [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is on [plain $old_name] already"
                continue
            }
            # Spares and port nets are kept from repair with dont_touch, which also bars the edit
            set kept [lmap object [list [$iterm getInst] $old_net $net] {
                expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
            }]
            foreach object $kept {
                $object setDoNotTouch 0
            }
            if {$old_net ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            foreach object $kept {
                $object setDoNotTouch 1
            }
            lappend records [list $line_number $kind [$iterm getInst] [[$iterm getMTerm] getName] $old_name [$net getName] applied]
        }

        # Check the drivers and loads of every touched net
        set touched [lsort -unique [concat [dict keys $before] [lmap record $records {lindex $record 5}]]]
        set notes {}
        foreach name $touched {
            set net [$block findNet $name]
            lassign [net_drivers_loads $net] drivers loads
            if {$drivers > 1} {
                lappend faults "net [plain $name] has $drivers drivers"
            } elseif {$drivers == 0 && $loads > 0} {
                lappend faults "net [plain $name] has no driver for its [expr {$loads == 1 ? "load" : "$loads loads"}]"
            } elseif {$loads == 0 && ![dict exists $before $name]} {
                lappend faults "new net [plain $name] is read by nothing"
            } elseif {$loads == 0} {
                lappend notes "net [plain $name] now drives nothing"
            }
        }

        # Check that every added cell has each input on a net and drives one
        dict for {name record} $added {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    lappend faults "added cell [plain $name] drives nothing from $pin"
                } else {
                    lappend faults "added cell [plain $name] has its input $pin on no net"
                }
            }
        }
        if {$faults ne {}} {
            foreach fault $faults {
                puts "eco_metal: fault: $fault"
            }
            error "eco_metal: [llength $faults] faults after the edits, nothing written"
        }

        # Note spare gates that drive a net with inputs still tied, or that take a net and drive none
        set spare_gates [dict create]
        foreach record $records {
            set inst [lindex $record 2]
            dict set spare_gates [$inst getName] $inst
        }
        dict for {name inst} $spare_gates {
            if {![string match ${spare_prefix}* $name]} {
                continue
            }
            set tied {}
            set output_net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output_net [$iterm getNet]
                } elseif {[$iterm isInputSignal] && [tie_low_net [$iterm getNet]]} {
                    lappend tied [[$iterm getMTerm] getName]
                }
            }
            if {$output_net eq "NULL"} {
                lappend notes "spare [plain $name] takes a net and drives nothing"
            } elseif {$tied ne {}} {
                lappend notes "spare [plain $name] drives [plain [$output_net getName]] with [join $tied {, }] still tied low"
            }
        }
        foreach note $notes {
            puts "eco_metal: note: $note"
        }

        # Place the added cells in the fill, leaving every standing cell where it is
        set placed {}
        set fill_removed {}
        set fill_added {}
        if {[dict size $added] > 0} {
            # Note every standing cell's master, place and status, and the fill runs of each row
            # A run is a stretch of abutting fill cells, where a new cell can go without moving any other.
            set standing [dict create]
            set fill_masters [dict create]
            set row_fill [dict create]
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {[dict exists $added $name]} {
                    continue
                }
                dict set standing $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
                if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                    dict set fill_masters [[$inst getMaster] getName] 1
                    set box [$inst getBBox]
                    dict lappend row_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
                }
            }
            set runs {}
            dict for {y cells} $row_fill {
                set run {}
                foreach cell [lsort -integer -index 0 $cells] {
                    lassign $cell x0 x1 inst
                    if {$run ne {} && [lindex $run 1] == $x0} {
                        lset run 1 $x1
                        lset run 3 end+1 $inst
                    } else {
                        if {$run ne {}} {
                            lappend runs $run
                        }
                        set run [list $x0 $x1 $y [list $inst]]
                    }
                }
                lappend runs $run
            }

            # Place each added cell on the fill run nearest to its neighbour, and take out the fill under it
            # Wires of standing nets may pass over the spot, so a short with a new pin is left to the
            # routers' checks of the later steps.
            set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
            dict for {name record} $added {
                lassign $record line_number master near
                set inst [$block findInst $name]
                set width [$master getWidth]
                set box [$near getBBox]
                set near_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set near_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set best {}
                set best_gap Inf
                set index 0
                foreach run $runs {
                    lassign $run x0 x1 y
                    if {$x1 - $x0 >= $width} {
                        set x [expr {$x0 + round(($near_x - $width / 2.0 - $x0) / $site_width) * $site_width}]
                        set x [expr {min(max($x, $x0), $x1 - $width)}]
                        set gap [expr {abs($x + $width / 2.0 - $near_x) + abs($y + [$master getHeight] / 2.0 - $near_y)}]
                        if {$gap < $best_gap} {
                            set best_gap $gap
                            set best [list $index $x]
                        }
                    }
                    incr index
                }
                if {$best eq {}} {
                    error "eco_metal: no run of fill is wide enough for $name"
                }
                lassign $best index x
                lassign [lindex $runs $index] x0 x1 y fills
                set orient [[lindex $fills 0] getOrient]
                set kept_left {}
                set kept_right {}
                foreach fill $fills {
                    set fill_box [$fill getBBox]
                    if {[$fill_box xMax] <= $x} {
                        lappend kept_left $fill
                    } elseif {[$fill_box xMin] >= $x + $width} {
                        lappend kept_right $fill
                    } else {
                        lappend fill_removed [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
                        odb::dbInst_destroy $fill
                    }
                }
                # Keep what is left of the run as fill that later cells may take
                set runs [lreplace $runs $index $index]
                foreach side [list $kept_left $kept_right] {
                    if {$side ne {}} {
                        lappend runs [list [[[lindex $side 0] getBBox] xMin] [[[lindex $side end] getBBox] xMax] $y $side]
                    }
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                puts [format "eco_metal: %s placed at (%.3f, %.3f) %s, %.1f um from %s" [plain $name] \
                    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [center_distance $inst $near] [plain [$near getName]]]
            }

            # Legalize with every standing cell locked, then fill the sites left open under new names
            set locked {}
            foreach inst [$block getInsts] {
                if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            detailed_placement
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            filler_placement -prefix ${eco_prefix}fill_ [dict keys $fill_masters]
            global_connect
            check_placement

            # Check that no standing cell moved, and list the added cells and fill
            set disturbed {}
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {[dict exists $standing $name]} {
                    lassign [dict get $standing $name] master_name location orient
                    if {[[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
                        lappend disturbed [plain $name]
                    }
                } elseif {[dict exists $added $name]} {
                    lassign [dict get $added $name] line_number master near
                    lappend placed [list $name [$master getName] {*}[$inst getLocation] [$inst getOrient] \
                        [$near getName] [format %.1f [center_distance $inst $near]]]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                            lappend faults "added cell [plain $name] has its supply pin [[$iterm getMTerm] getName] on no net"
                        }
                    }
                } else {
                    lappend fill_added [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
                }
            }
            set removed_names [lmap fill $fill_removed {lindex $fill 0}]
            set missing [lmap name [dict keys $standing] {
                expr {[$block findInst $name] eq "NULL" && $name ni $removed_names ? [plain $name] : [continue]}
            }]
            if {$disturbed ne {} || $missing ne {} || $faults ne {}} {
                error "eco_metal: placement moved [llength $disturbed] standing cells ([lrange $disturbed 0 4]),\
                    lost [llength $missing] ([lrange $missing 0 4]); [join $faults {; }]"
            }
            puts "eco_metal: [llength $placed] cells added, [llength $fill_removed] fill cells removed and [llength $fill_added] added"
        }

        # Take the wires off every net whose pins changed
        set changed {}
        foreach name $touched {
            set net [$block findNet $name]
            set pins [net_pins $net]
            if {[dict exists $before $name]} {
                lassign [dict get $before $name] old_pins old_length old_layers
                if {$pins eq $old_pins} {
                    continue
                }
                set status changed
            } else {
                lassign {{} 0.0 -} old_pins old_length old_layers
                set status new
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend changed [list $name $status [llength $old_pins] [llength $pins] $old_length $old_layers]
        }
        puts "eco_metal: [llength $changed] nets to route"

        # Save the edited layout without those wires, with the lists of edits and nets
        write_db $edit_odb
        write_def $edit_def
        set handle [open $net_list w]
        puts $handle "# nets whose pins the edits changed, written by the ECO's edit step"
        puts $handle "# net\tstatus\tpins_before\tpins_after\tlength_before_um\tlayers_before"
        foreach record $changed {
            puts $handle [join $record \t]
        }
        close $handle
        set handle [open $report_dir/${eco_stage}_edits.tsv w]
        puts $handle "# line\tkind\tinstance\tpin\tnet_before\tnet_after\tresult"
        foreach record $records {
            lassign $record line_number kind inst pin old_name new_name result
            puts $handle [join [list $line_number $kind [plain [$inst getName]] $pin [plain $old_name] [plain $new_name] $result] \t]
        }
        foreach note $notes {
            puts $handle "# note: $note"
        }
        close $handle
        set handle [open $cells_file w]
        puts $handle "# cells that the edit step added and the fill cells that it removed and added, place in um"
        puts $handle "# kind\tinstance\tmaster\tx\ty\torient\tnear\tdistance_um"
        foreach {kind records} [list added $placed fill_removed $fill_removed fill_added $fill_added] {
            foreach record $records {
                lassign $record name master_name x y orient near gap
                puts $handle [join [list $kind [plain $name] $master_name [format %.3f [expr {$x / 1000.0}]] \
                    [format %.3f [expr {$y / 1000.0}]] $orient {*}[expr {$kind eq "added" ? [list [plain $near] $gap] : {}}]] \t]
            }
        }
        close $handle
        puts "eco_metal: edits written to $edit_odb, $net_list, $report_dir/${eco_stage}_edits.tsv and $cells_file"
    }
    route {
        # Read the edited layout from its DEF into a scratch session
        # Making nets special crashes a session that read the database, so this one reads the DEF.
        read_lef $tech_lef
        foreach {suffix tag} $vt_flavours {
            read_lef [format $cell_lef_pattern $tag]
        }
        foreach master $macro_masters {
            read_lef $kit_dir/lef/$master.lef
        }
        read_def $edit_def
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set to_route [dict create]
        foreach record [read_net_list $net_list] {
            set net [$block findNet [lindex $record 0]]
            if {$net eq "NULL"} {
                error "eco_metal: net [lindex $record 0] is not in $edit_def"
            }
            dict set to_route [$net getName] $net
        }
        set cells [llength [$block getInsts]]

        # Hold every other net as special wires, which the router keeps as they are
        # A plain incremental route moves neighbouring wires and clock trunks, whatever their wire type.
        set held 0
        set unrouted {}
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set special [odb::dbSWire_create $net ROUTED]
                $shapes begin $wire
                while {[$shapes next $shape]} {
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        lassign [$shape getViaXY] x y
                        odb::dbSBox_create $special $via $x $y NONE
                    } else {
                        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                    }
                }
                odb::dbWire_destroy $wire
            } elseif {[llength [net_pins $net]] > 1} {
                lappend unrouted [$net getName]
            }
            $net setSpecial
            incr held
        }
        puts "eco_metal: $held nets held as special wires, [dict size $to_route] to route"
        if {$unrouted ne {}} {
            error "eco_metal: [llength $unrouted] nets of the start have pins and no wire, such as [lrange $unrouted 0 4]"
        }

        # Route the changed nets on the fewest layers that route clean, never on the power-only layers
        # Each range adds one layer, and every metal and via layer that a route uses is a changed mask.
        set route_layers {M2-M3 M2-M4 M2-M5}
        if {[info exists ::env(LAYOUT_ECO_LAYERS)] && $::env(LAYOUT_ECO_LAYERS) ne ""} {
            set route_layers $::env(LAYOUT_ECO_LAYERS)
        }
        set drc_report $report_dir/${eco_stage}_drc.rpt
        # Take the router's own options from the make call, such as those that keep it from adding cells
        set route_options [expr {[info exists ::env(LAYOUT_ECO_ROUTE_OPTIONS)] ? $::env(LAYOUT_ECO_ROUTE_OPTIONS) : ""}]
        set started [clock milliseconds]
        foreach layers $route_layers {
            lassign [split $layers -] bottom top
            if {[[$tech findLayer $top] getRoutingLevel] > 7} {
                error "eco_metal: $layers reaches the power-only layers"
            }
            puts "eco_metal: routing [dict size $to_route] nets on $layers"
            set_routing_layers -signal $layers

            # A range that the routers refuse counts as one that does not route clean
            if {[catch {
                global_route -allow_congestion -congestion_report_file $report_dir/${eco_stage}_congestion.rpt
                detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
                    -verbose 1 {*}$route_options
            } message]} {
                puts "eco_metal: $layers failed: $message"
                lassign {1 0} markers faults
            } else {
                set markers [detailed_route_num_drvs]
                set faults [check_wiring]
                puts "eco_metal: $layers left $markers router violations and $faults wiring faults"
                if {$markers == 0 && $faults == 0} {
                    break
                }
            }
            foreach net [dict values $to_route] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
        if {$markers > 0 || $faults > 0} {
            error "eco_metal: no layer range in {$route_layers} routed clean, see $drc_report"
        }
        if {[llength [$block getInsts]] != $cells} {
            error "eco_metal: the router changed the cell count from $cells to [llength [$block getInsts]]"
        }

        # Write each routed net's wire as the decoder reads it, for the edited database to take
        write_def $scratch_def
        set decoder [odb::dbWireDecoder]
        set handle [open $route_file w]
        puts $handle "# routes of the changed nets, written by the ECO's route step on $layers in [format %.1f $route_seconds] s"
        foreach net [dict values $to_route] {
            set wire [$net getWire]
            set ops {}
            if {$wire eq "NULL"} {
                if {[llength [net_pins $net]] > 1} {
                    error "eco_metal: net [plain [$net getName]] has no wire after routing"
                }
                puts $handle [list [$net getName] [wire_figures $wire] $ops]
                continue
            }
            $decoder begin $wire
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                switch $op \
                    $odb::dbWireDecoder_PATH {
                        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                    } $odb::dbWireDecoder_JUNCTION {
                        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
                    } $odb::dbWireDecoder_SHORT {
                        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                    } $odb::dbWireDecoder_VWIRE {
                        lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                    } $odb::dbWireDecoder_POINT {
                        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
                    } $odb::dbWireDecoder_POINT_EXT {
                        lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
                    } $odb::dbWireDecoder_VIA {
                        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
                    } $odb::dbWireDecoder_TECH_VIA {
                        lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
                    } $odb::dbWireDecoder_RECT {
                        lappend ops [list rect {*}[$decoder getRect]]
                    } default {
                        error "eco_metal: the route of [plain [$net getName]] holds opcode $op, which this step does not copy"
                    }
            }
            puts $handle [list [$net getName] [wire_figures $wire] $ops]
        }
        close $handle
        puts "eco_metal: routes written to $route_file in [format %.1f $route_seconds] s of routing"
    }
    final {
        # Give the edited database the routes of the scratch session
        read_db $edit_odb
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set encoder [odb::dbWireEncoder]
        set routed {}
        set handle [open $route_file r]
        foreach line [split [read $handle] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            lassign $line name figures ops
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                error "eco_metal: net [plain $name] is missing or has wires in $edit_odb"
            }
            if {$ops eq {}} {
                lappend routed [list $name 0.0 -]
                continue
            }
            set ids [dict create]
            $encoder begin [odb::dbWire_create $net]
            foreach op $ops {
                set values [lrange $op 1 end]
                switch [lindex $op 0] {
                    path {
                        $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
                    }
                    junction {
                        $encoder newPath [dict get $ids [lindex $values 0]] [lindex $values 1]
                    }
                    short {
                        $encoder newPathShort [dict get $ids [lindex $values 0]] [$tech findLayer [lindex $values 1]] [lindex $values 2]
                    }
                    virtual {
                        $encoder newPathVirtualWire [dict get $ids [lindex $values 0]] [$tech findLayer [lindex $values 1]] [lindex $values 2]
                    }
                    point - point_ext {
                        dict set ids [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]]
                    }
                    via {
                        dict set ids [lindex $values 0] [$encoder addVia [$block findVia [lindex $values 1]]]
                    }
                    tech_via {
                        dict set ids [lindex $values 0] [$encoder addTechVia [$tech findVia [lindex $values 1]]]
                    }
                    rect {
                        $encoder addRect {*}$values
                    }
                }
            }
            $encoder end
            lappend routed [list $name {*}[wire_figures [$net getWire]]]
        }
        close $handle
        puts "eco_metal: [llength $routed] routes copied from $route_file"

        # Save the stage with its netlist and constraints
        read_modes $free_scan_enable
        save_stage $eco_stage
        set physical_masters [lsort -unique [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} ? [[$inst getMaster] getName] : [continue]}
        }]]
        write_verilog -remove_cells $physical_masters $layout_dir/$eco_stage.v
        write_sdc $layout_dir/$eco_stage.sdc

        # Count the wiring faults and router violations of the whole layout
        set wiring_faults [check_wiring]
        detailed_route -check_only -output_drc $report_dir/${eco_stage}_check_drc.rpt
        set markers [detailed_route_num_drvs]
        puts "eco_metal: $markers router violations and $wiring_faults wiring faults in the whole layout"

        # Compare the layout with the start's DEF: every section but NETS, then each net
        puts "eco_metal: comparing $layout_dir/$eco_stage.def with $eco_start_def"
        lassign [read_def_nets $eco_start_def] start_outside start_nets
        lassign [read_def_nets $layout_dir/$eco_stage.def] final_outside final_nets
        lassign [read_def_nets $scratch_def] scratch_outside scratch_nets
        set start_sections [def_sections $start_outside]
        set final_sections [def_sections $final_outside]
        set changed_sections {}
        foreach section [lsort -unique [concat [dict keys $start_sections] [dict keys $final_sections]]] {
            set before [expr {[dict exists $start_sections $section] ? [dict get $start_sections $section] : ""}]
            set after [expr {[dict exists $final_sections $section] ? [dict get $final_sections $section] : ""}]
            if {$before ne $after} {
                lappend changed_sections $section
            }
        }

        # Read the cells that the edit step added and the fill that it changed
        set planned [dict create added {} fill_removed {} fill_added {}]
        foreach record [read_net_list $cells_file] {
            dict lappend planned [lindex $record 0] [lindex $record 1]
        }
        set adding [expr {[dict get $planned added] ne {}}]

        # Count the cells added, removed, resized, moved and otherwise altered, and apart from them the fill
        # A fill cell whose entry changed counts as removed and added.
        set start_cells [def_components [dict get $start_sections COMPONENTS]]
        set final_cells [def_components [dict get $final_sections COMPONENTS]]
        set spacers [dict create]
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] eq "CORE_SPACER"} {
                    dict set spacers [$master getName] 1
                }
            }
        }
        set cell_changes [dict create added {} removed {} resized {} moved {} altered {} fill_removed {} fill_added {}]
        dict for {name record} $final_cells {
            set fill [dict exists $spacers [lindex $record 0]]
            if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 2] eq [lindex $record 2]} {
                continue
            }
            if {$fill} {
                dict lappend cell_changes fill_added $name
                continue
            }
            if {![dict exists $start_cells $name]} {
                dict lappend cell_changes added $name
                continue
            }
            lassign [dict get $start_cells $name] master place
            if {[lindex $record 0] ne $master} {
                dict lappend cell_changes resized $name
            }
            if {[lindex $record 1] ne $place} {
                dict lappend cell_changes moved $name
            }
            if {[lindex $record 0] eq $master && [lindex $record 1] eq $place} {
                dict lappend cell_changes altered $name
            }
        }
        dict for {name record} $start_cells {
            if {[dict exists $final_cells $name] && [lindex [dict get $final_cells $name] 2] eq [lindex $record 2]} {
                continue
            }
            if {[dict exists $spacers [lindex $record 0]]} {
                dict lappend cell_changes fill_removed $name
            } elseif {![dict exists $final_cells $name]} {
                dict lappend cell_changes removed $name
            }
        }

        # Check that every net but the routed ones keeps its DEF entry byte for byte
        set routed_names [lmap record $routed {lindex $record 0}]
        set kept 0
        set altered {}
        set lost {}
        dict for {name entry} $start_nets {
            if {$name in $routed_names} {
                continue
            }
            if {![dict exists $final_nets $name]} {
                lappend lost $name
            } elseif {[dict get $final_nets $name] ne $entry} {
                lappend altered $name
            } else {
                incr kept
            }
        }
        set extra [lmap name [dict keys $final_nets] {expr {[dict exists $start_nets $name] || $name in $routed_names ? [continue] : $name}}]
        set copied 0
        set miscopied {}
        foreach name $routed_names {
            if {[dict exists $final_nets $name] && [dict exists $scratch_nets $name] &&
                [dict get $final_nets $name] eq [dict get $scratch_nets $name]} {
                incr copied
            } else {
                lappend miscopied $name
            }
        }
        puts "eco_metal: $kept nets keep their DEF entry, [llength $altered] altered, [llength $lost] lost, [llength $extra] unexpected"
        puts "eco_metal: $copied of [llength $routed_names] routed nets match the scratch route"

        # Write the summary
        set edit_records [read_net_list $report_dir/${eco_stage}_edits.tsv]
        set applied [llength [lsearch -all -index 6 $edit_records applied]]
        set unchanged [llength [lsearch -all -index 6 $edit_records unchanged]]
        set net_records [dict create]
        foreach record [read_net_list $net_list] {
            dict set net_records [lindex $record 0] $record
        }
        set layers_used {}
        foreach record $routed {
            foreach layer [split [lindex $record 2] ,] {
                if {$layer ne "-"} {
                    dict set layers_used $layer 1
                }
            }
        }
        set handle [open $route_file r]
        gets $handle route_note
        close $handle
        set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
        set handle [open $summary w]
        puts $handle "stage $eco_stage from $eco_start"
        puts $handle "edit list $::env(LAYOUT_ECO_EDITS)"
        puts $handle [format "runtime_s %.1f (final step; %s)" $seconds [string trimleft $route_note "# "]]
        puts $handle "edits [llength $edit_records]"
        puts $handle "edits_applied $applied"
        puts $handle "edits_unchanged $unchanged"
        puts $handle "nets_rerouted [llength $routed]"
        puts $handle "nets_rerouted_ceiling [expr {2 * [llength $edit_records]}]"
        puts $handle "layers_used [join [lsort -command [list layer_order $tech] [dict keys $layers_used]] ,]"
        foreach kind {added removed resized moved altered} {
            puts $handle "cells_$kind [llength [dict get $cell_changes $kind]]"
        }
        foreach kind {fill_removed fill_added} {
            puts $handle "$kind [llength [dict get $cell_changes $kind]]"
        }
        puts $handle "router_violations $markers"
        puts $handle "wiring_faults $wiring_faults"
        puts $handle "def_sections_changed [expr {$changed_sections eq {} ? "none" : [join $changed_sections ,]}]"
        puts $handle "nets_kept_identical $kept"
        puts $handle "nets_altered [llength $altered]"
        puts $handle "nets_lost [llength $lost]"
        puts $handle "nets_unexpected [llength $extra]"
        puts $handle "routes_copied_exactly $copied"
        puts $handle ""
        puts $handle [format "%-40s %-8s %6s %6s %10s %-24s %10s %s" net status pins_0 pins_1 length_0_um layers_0 length_um layers]
        foreach record $routed {
            lassign $record name length layers
            lassign [dict get $net_records $name] - status pins_before pins_after old_length old_layers
            puts $handle [format "%-40s %-8s %6s %6s %10s %-24s %10s %s" [plain $name] $status $pins_before $pins_after \
                $old_length $old_layers $length $layers]
        }
        puts $handle ""
        puts $handle "edits (line, kind, instance, pin, net before, net after, result)"
        foreach record $edit_records {
            puts $handle "  [join $record {  }]"
        }
        if {$adding} {
            puts $handle ""
            puts $handle "added cells (instance, master, x um, y um, orientation, neighbour, distance um)"
            foreach record [lsearch -all -inline -index 0 -exact [read_net_list $cells_file] added] {
                puts $handle "  [join [lrange $record 1 end] {  }]"
            }
        }
        foreach name [concat $altered $lost $extra $miscopied] {
            puts $handle "net_fault [plain $name]"
        }
        foreach kind {added removed resized moved altered} {
            foreach name [dict get $cell_changes $kind] {
                puts $handle "cell_$kind [plain $name]"
            }
        }
        foreach kind {fill_removed fill_added} {
            foreach name [dict get $cell_changes $kind] {
                puts $handle "$kind [plain $name]"
            }
        }
        close $handle
        puts "eco_metal: summary in $summary"

        # Fail on anything that the ECO must leave as it was
        # A metal-only change keeps COMPONENTS byte for byte. With added cells, exactly the cells and fill
        # that the edit step listed may differ, and every other entry stays byte for byte.
        set failures {}
        foreach kind {removed resized moved altered} {
            if {[dict get $cell_changes $kind] ne {}} {
                lappend failures "[llength [dict get $cell_changes $kind]] cells $kind"
            }
        }
        foreach kind {added fill_removed fill_added} {
            set found [lsort [lmap name [dict get $cell_changes $kind] {plain $name}]]
            set expected [lsort [dict get $planned $kind]]
            if {$found ne $expected} {
                set label [dict get {added {cells added} fill_removed {fill cells removed} fill_added {fill cells added}} $kind]
                lappend failures "[llength $found] $label where the edit step listed [llength $expected]"
            }
        }
        if {$adding} {
            set changed_sections [lsearch -all -inline -not -exact $changed_sections COMPONENTS]
        }
        if {$changed_sections ne {}} {
            lappend failures "DEF sections changed: [join $changed_sections {, }]"
        }
        if {[llength $altered] + [llength $lost] + [llength $extra] > 0} {
            lappend failures "[llength $altered] nets altered, [llength $lost] lost, [llength $extra] unexpected"
        }
        if {$miscopied ne {}} {
            lappend failures "[llength $miscopied] routes differ from the scratch route"
        }
        if {$markers > 0 || $wiring_faults > 0} {
            lappend failures "$markers router violations and $wiring_faults wiring faults"
        }
        if {$failures ne {}} {
            error "eco_metal: [join $failures {; }], see $summary"
        }
    }
    timing {
        # Time a layout on its extracted parasitics at the slow and fast corners in both modes
        set timing_stage $::env(LAYOUT_ECO_TIMING_STAGE)
        set timing_spef_dir $::env(LAYOUT_ECO_TIMING_SPEF_DIR)
        set timing_out $::env(LAYOUT_ECO_TIMING_OUT)
        puts "eco_metal: timing $timing_stage"
        read_db $timing_stage.odb
        read_modes 0
        foreach {corner process} $corners {
            read_spef -corner $corner $timing_spef_dir/$process.spef
            read_spef -corner shift_$corner $timing_spef_dir/$process.spef
        }
        set block [ord::get_db_block]
        set checks {slow max shift_slow max fast min shift_fast min}

        # Time the design, then each changed net on the paths through it, with its load
        set handle [open $timing_out w]
        puts $handle "# timing of [file tail $timing_stage]: worst and total negative slack in ps, then each changed net"
        foreach {scene side} $checks {
            set worst [worst_slack -$side -scene $scene]
            set total [total_negative_slack -$side -scene $scene]
            puts $handle [join [list design $scene $side [format %.1f $worst] [format %.1f $total]] \t]
            puts [format "eco_metal: %-10s %s worst %8.1f ps, total %10.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold "}] $worst $total]
        }
        foreach record [read_net_list $net_list] {
            set name [lindex $record 0]
            if {[$block findNet $name] eq "NULL"} {
                continue
            }
            set net [get_nets $name]
            foreach {scene side} $checks {
                set slack -
                foreach end [find_timing_paths -through $net -path_delay $side -scenes $scene -group_path_count 1] {
                    set slack [format %.1f [get_property $end slack]]
                }
                set scene_object [sta::find_scene $scene]
                set load [format %.2f [expr {[$net capacitance $scene_object $side] * 1e15}]]
                set wire_load [format %.2f [expr {[$net wire_capacitance $scene_object $side] * 1e15}]]
                puts $handle [join [list net [plain $name] $scene $side $slack $load $wire_load] \t]
            }
        }
        close $handle
        puts "eco_metal: timing written to $timing_out"

        # Compare with the start's timing and write the report
        if {[info exists ::env(LAYOUT_ECO_TIMING_BEFORE)] && $::env(LAYOUT_ECO_TIMING_BEFORE) ne ""} {
            set figures [dict create]
            foreach {tag path} [list before $::env(LAYOUT_ECO_TIMING_BEFORE) after $timing_out] {
                foreach record [read_net_list $path] {
                    if {[lindex $record 0] eq "design"} {
                        lassign $record - scene side worst total
                        dict set figures design $scene $tag [list $worst $total]
                    } else {
                        lassign $record - name scene side slack load wire_load
                        dict set figures net $name $scene $tag [list $slack $load $wire_load]
                    }
                }
            }
            set floor 20.0
            set report $report_dir/${eco_stage}_timing.rpt
            set handle [open $report w]
            puts $handle "timing of $eco_stage against its start, on extracted parasitics, slack in ps and load in fF"
            puts $handle "setup at the slow corner (slow, shift_slow), hold at the fast corner (fast, shift_fast)"
            puts $handle ""
            puts $handle [format "%-11s %-5s %10s %12s %10s %12s" scene check wns_before tns_before wns_after tns_after]
            foreach {scene side} $checks {
                lassign [dict get $figures design $scene before] worst_before total_before
                lassign [dict get $figures design $scene after] worst_after total_after
                puts $handle [format "%-11s %-5s %10s %12s %10s %12s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
                    $worst_before $total_before $worst_after $total_after]
            }
            puts $handle ""
            puts $handle [format "%-40s %-11s %-5s %9s %9s %8s %8s %8s %8s" net scene check slack_0 slack_1 load_0 load_1 wire_0 wire_1]
            set below {}
            set missed {}
            dict for {name scenes} [dict get $figures net] {
                foreach {scene side} $checks {
                    set values [dict get $scenes $scene]
                    lassign [expr {[dict exists $values before] ? [dict get $values before] : {- - -}}] slack_before load_before wire_before
                    lassign [dict get $values after] slack_after load_after wire_after
                    puts $handle [format "%-40s %-11s %-5s %9s %9s %8s %8s %8s %8s" $name $scene [expr {$side eq "max" ? "setup" : "hold"}] \
                        $slack_before $slack_after $load_before $load_after $wire_before $wire_after]
                    if {$side eq "max" && $slack_before ne "-" && $slack_before < $floor} {
                        lappend below "$name ($scene $slack_before ps)"
                    }
                    if {$slack_after ne "-" && $slack_after < 0} {
                        lappend missed "$name ($scene [expr {$side eq "max" ? "setup" : "hold"}] $slack_after ps)"
                    }
                }
            }
            puts $handle ""
            puts $handle "rerouted nets below the $floor ps setup floor at the start: [expr {$below eq {} ? "none" : [join $below {, }]}]"
            puts $handle "changed nets with negative slack: [expr {$missed eq {} ? "none" : [join $missed {, }]}]"
            close $handle
            puts "eco_metal: timing report in $report"
            if {$below ne {} || $missed ne {}} {
                error "eco_metal: changed nets below the floor or short of time, see $report"
            }
        }
    }
    default {
        error "eco_metal: unknown step $::env(LAYOUT_STEP)"
    }
}
