# Layout picture

source [file join [file dirname [info script]] config.tcl]
set def_file [expr {[info exists ::env(LAYOUT_IMAGE_DEF)] ? $::env(LAYOUT_IMAGE_DEF) : "$layout_dir/3_repair.def"}]
set image_file $::env(LAYOUT_IMAGE)

# Read every flavour's cells, since the DEF may name any of them
read_lef $tech_lef
foreach {suffix tag} $vt_flavours {
    read_lef [format $cell_lef_pattern $tag]
}
foreach master $macro_masters {
    read_lef $kit_dir/lef/$master.lef
}
puts "image: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# Units: path prefix, highlight group, that group's fixed colour and title
set units {
    u_micro    0 #00ff00 {micro-buffer}
    u_main     1 #ffff00 {main FTB logic}
    u_target   2 #00ffff {target generation}
    u_ftq      3 #ff00ff {FTQ}
    u_prefetch 4 #ff0000 {prefetch walker}
    u_update   5 #008000 {update unit}
    u_check    6 #800080 {override check}
    u_apb      7 #0000ff {APB and counters}
}

# Sort cells by unit name
array set unit_of {}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {^(u_[a-z]+)\.} [$inst getName] -> prefix] && [dict exists $units $prefix]} {
        set unit_of($inst) $prefix
    } else {
        lappend pending $inst
    }
}
puts "image: [array size unit_of] cells named by unit, [llength $pending] without a unit in their name"

# Give each unnamed cell the unit of most of its neighbours, pass by pass outward from the named
# cells. Nets above the fanout limit (resets, flush, scan enable) reach every unit and are skipped.
set fanout_limit 16
for {set pass 1} {$pass <= 12 && [llength $pending] > 0} {incr pass} {
    set left {}
    set assigned {}
    foreach inst $pending {
        array unset votes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set others [$net getITerms]
            if {[llength $others] > $fanout_limit} {
                continue
            }
            foreach other $others {
                set neighbour [$other getInst]
                if {[info exists unit_of($neighbour)]} {
                    incr votes($unit_of($neighbour))
                }
            }
        }
        set best {}
        set best_votes 0
        foreach unit [lsort [array names votes]] {
            if {$votes($unit) > $best_votes} {
                set best $unit
                set best_votes $votes($unit)
            }
        }
        if {$best eq {}} {
            lappend left $inst
        } else {
            lappend assigned $inst $best
        }
    }
    foreach {inst unit} $assigned {
        set unit_of($inst) $unit
    }
    puts "image: pass $pass gave [expr {[llength $assigned] / 2}] cells a unit, [llength $left] left"
    if {[llength $assigned] == 0} {
        break
    }
    set pending $left
}

# Label macros by bank and way or by queue copy
proc macro_label {name} {
    if {[regexp {g_bank\\?\[(\d+)\\?\]\.g_way\\?\[(\d+)\\?\]} $name -> bank way]} {
        return "B$bank W$way"
    }
    if {[regexp {u_ftq\.u_([a-z]+)_(lo|hi|copy)\.} $name -> copy half]} {
        set short [dict get {fetch F prefetch P redirect R update U} $copy]
        return [expr {$half eq "copy" ? $short : "$short[string index $half 0]"}]
    }
    return $name
}

# Find signal wires and their layers
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
lassign [split $routing_layers_signal -] bottom_layer top_layer
set names [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set signal_layers [lrange $names [lsearch -exact $names $bottom_layer] [lsearch -exact $names $top_layer]]
puts "image: [expr {$routed ? "routed, signal wires on $routing_layers_signal" : "placed, no signal wires"}]"

# Draw in the offscreen GUI, since only the GUI takes highlights and labels
proc draw {} {
    global block units unit_of image_file routed signal_layers

    # Hide the power grid and base layers
    foreach {control visible} {
        Layers/* false
        Shape\ Types/Special\ Routing/Segments false
        Shape\ Types/Special\ Routing/Vias false
        Shape\ Types/Pin\ Names false
        Instances/Physical/* false
        Misc/Instances/Names false
        Misc/Instances/Pins false
        Misc/Instances/Blockages false
        Tracks/Pref false
        Tracks/Non\ Pref false
    } {
        gui::set_display_controls $control visible $visible
    }
    if {$routed} {
        foreach layer $signal_layers {
            gui::set_display_controls Layers/$layer visible true
        }
    }

    # Colour each unit's cells
    foreach {unit group colour title} $units {
        set count 0
        foreach inst [array names unit_of] {
            if {$unit_of($inst) eq $unit} {
                gui::highlight_inst [$inst getName] $group
                incr count
            }
        }
        puts "image: $unit ($title) $count cells in highlight group $group"
    }

    # Label the macros
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        add_label -position [list $x $y] -color white -size 9 [macro_label [$inst getName]]
        incr macros
    }
    puts "image: $macros macros labelled"

    # Name the neighbours on each edge
    set die [$block getDieArea]
    set width [expr {[$die xMax] / 1000.0}]
    set height [expr {[$die yMax] / 1000.0}]
    add_label -position [list [expr {$width / 2}] [expr {$height + 5}]] -anchor "bottom center" -color white -size 11 \
        "north: direction predictor"
    add_label -position [list [expr {$width / 2}] -4] -anchor "top center" -color white -size 11 \
        "south: instruction cache (fetch)"
    add_label -position [list -4 [expr {$height / 2}]] -anchor "right center" -color white -size 11 "west: APB, clocks, L2"
    add_label -position [list [expr {$width + 4}] [expr {$height / 2}]] -anchor "left center" -color white -size 11 \
        "east: backend"

    # Write the legend
    set step [expr {$width / 4.0}]
    set index 0
    foreach {unit group colour title} $units {
        set x [expr {($index % 4) * $step}]
        set y [expr {-22 - ($index / 4) * 9}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 "\u25a0"
        add_label -position [list [expr {$x + 6}] $y] -anchor "left center" -color white -size 11 "$title ($unit)"
        incr index
    }

    puts "image: writing $image_file"
    save_image -width 1600 -area [list -70 -42 [expr {$width + 50}] [expr {$height + 16}]] $image_file
}
gui::show draw false
