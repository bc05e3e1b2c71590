# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Join two grid layers, with the cut pitch that the deck needs where the kit's default breaks it
proc connect_layers {grid lower upper} {
    if {[dict exists $::grid_cut_pitch $lower]} {
        add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $::grid_cut_pitch $lower]
    } else {
        add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
}

# Define the core grid: rails, straps, and the mesh on the power-only layers
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $grid_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join neighbouring core layers; the rails reach M5 through stacked vias
set core_layers [list M1 M2 {*}[lmap strap $grid_straps {lindex $strap 0}]]
foreach lower [lrange $core_layers 0 end-1] upper [lrange $core_layers 1 end] {
    connect_layers core $lower $upper
}

# Define a grid over each kind of macro, from its M4 supply pins up to the core mesh
foreach {master straps} $macro_grids {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo $macro_halo
    set layers {M4}
    foreach strap $straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid $master -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
        lappend layers $layer
    }
    set top [[[ord::get_db_tech] findLayer [lindex $layers end]] getRoutingLevel]
    foreach layer $core_layers {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top} {
            lappend layers $layer
            break
        }
    }
    foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
        connect_layers $master $lower $upper
    }
}

# Build the grid; rails that run on past their last strap, as in the macro channels, get a strap of their own
pdngen -feed_rail_ends

# Check that every macro supply pin reaches the grid
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set iterm [$inst findITerm $net_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "pdn: [$inst getName] has no $net_name connection"
        }
    }
}

# Lay out the bump model: a checkerboard of VDD and VSS pads on a square pitch, every bump
# whose centre lies over the core, with a VDD bump at the origin
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
lassign $bump_origin origin_x origin_y
set first_column [expr {int(ceil(($core_x0 - $origin_x) / $bump_pitch))}]
set last_column [expr {int(floor(($core_x1 - $origin_x) / $bump_pitch))}]
set first_row [expr {int(ceil(($core_y0 - $origin_y) / $bump_pitch))}]
set last_row [expr {int(floor(($core_y1 - $origin_y) / $bump_pitch))}]
set bumps {}
for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$origin_x + $column * $bump_pitch}] [expr {$origin_y + $row * $bump_pitch}]]
    }
}

# Collect the straps of a net on one layer
proc net_straps {net_name layer} {
    set straps {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            lappend straps [list [expr {[$wire xMin] / 1000.0}] [expr {[$wire yMin] / 1000.0}] \
                [expr {[$wire xMax] / 1000.0}] [expr {[$wire yMax] / 1000.0}]]
        }
    }
    return $straps
}

# Feed each bump's net where its top straps under the pad cross its straps on the layer below,
# at crossings at least the feed step apart. The vias there give the solver a node under each
# point, which sign-off makes a square as wide as the strap.
set below [[[[ord::get_db_tech] findLayer $grid_pin_layer] getLowerLayer] getLowerLayer]
set half [expr {$bump_pad / 2.0}]
set feeds {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    set straps [net_straps $net_name $grid_pin_layer]
    set crossings [lsort -real -unique [lmap strap [net_straps $net_name [$below getName]] {
        expr {([lindex $strap 1] + [lindex $strap 3]) / 2.0}
    }]]
    foreach bump $bumps {
        lassign $bump net x y
        if {$net ne $net_name} {
            continue
        }
        set found 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 < $x - $half || $x1 > $x + $half || $y1 < $y - $half || $y0 > $y + $half} {
                continue
            }
            set last {}
            foreach along $crossings {
                if {$along < max($y0, $y - $half) || $along > min($y1, $y + $half)
                        || ($last ne {} && $along - $last < $bump_feed_step)} {
                    continue
                }
                dict lappend feeds $net_name [list [format %.3f [expr {($x0 + $x1) / 2.0}]] [format %.3f $along]]
                set last $along
            }
            incr found
        }
        if {$found == 0} {
            error "pdn: bump $net at ($x, $y) lies over no $net_name strap on $grid_pin_layer"
        }
    }
}

# Write the bumps and feed points for the drop analysis and for sign-off
set handle [open $layout_dir/bumps.txt w]
puts $handle "# bump model: pitch $bump_pitch um, pad $bump_pad um, origin $bump_origin, VDD and VSS in a checkerboard"
foreach bump $bumps {
    lassign $bump net x y
    puts $handle [format "bump %s %.3f %.3f" $net $x $y]
}
set toml [open $report_dir/power_sources.toml w]
puts $toml "# Bump feed points of the power grid, generated by flow/pdn.tcl"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
    set points {}
    foreach point [dict get $feeds $net_name] {
        lassign $point x y
        puts $handle "feed $net_name $grid_pin_layer $x $y"
        lappend points "\[\"$grid_pin_layer\", $x, $y\]"
    }
    puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml
close $handle
set counts [lmap net_name {VDD VSS} {llength [lsearch -all -index 0 $bumps $net_name]}]
puts [format "pdn: %d VDD and %d VSS bumps, %d VDD and %d VSS feed points" {*}$counts \
    [llength [dict get $feeds VDD]] [llength [dict get $feeds VSS]]]

save_stage 2_pdn
