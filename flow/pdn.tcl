# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid: rails, straps, and the mesh on the power-only layers
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $grid_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join neighbouring grid layers; the rails reach M5 through stacked vias
set grid_layers [list M1 M2 {*}[lmap strap $grid_straps {lindex $strap 0}]]
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
    if {[dict exists $grid_cut_pitch $lower]} {
        # The kit's default via arrays here break the cut spacing rule
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $grid_cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
}

# Join the M4 supply pins of the SRAMs and regfiles to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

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

# Lay out the bump model: a checkerboard of VDD and VSS pads centred on the core
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_w [expr {[$core dx] / 1000.0}]
set core_h [expr {[$core dy] / 1000.0}]
set columns [expr {int(floor($core_w / $bump_pitch))}]
set rows [expr {max(1, int(floor($core_h / $bump_pitch)))}]
set bump_x0 [expr {$core_x0 + ($core_w - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {$core_y0 + ($core_h - ($rows - 1) * $bump_pitch) / 2.0}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
    }
}

# Collect the top-layer straps of a net
proc top_straps {net_name} {
    set straps {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::grid_pin_layer} {
                continue
            }
            lappend straps [list [expr {[$wire xMin] / 1000.0}] [expr {[$wire yMin] / 1000.0}] \
                [expr {[$wire xMax] / 1000.0}] [expr {[$wire yMax] / 1000.0}]]
        }
    }
    return $straps
}

# Feed each bump's net at points along its straps under the pad
set half [expr {$bump_pad / 2.0}]
set feeds {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    set straps [top_straps $net_name]
    foreach bump $bumps {
        lassign $bump net x y
        if {$net ne $net_name} {
            continue
        }
        set found 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x1 < $x - $half || $x0 > $x + $half || $y1 < $y - $half || $y0 > $y + $half} {
                continue
            }
            set middle [expr {($x0 + $x1) / 2.0}]
            set bottom [expr {max($y0, $y - $half)}]
            set top [expr {min($y1, $y + $half)}]
            for {set point 0} {$point < $bump_feed_points_per_strap} {incr point} {
                set along [expr {$bottom + ($point + 0.5) * ($top - $bottom) / $bump_feed_points_per_strap}]
                dict lappend feeds $net_name [list [format %.3f $middle] [format %.3f $along]]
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
puts $handle "# bump model: pitch $bump_pitch um, pad $bump_pad um, $columns x $rows, VDD and VSS in a checkerboard"
foreach bump $bumps {
    lassign $bump net x y
    puts $handle [format "bump %s %.3f %.3f" $net $x $y]
}
set toml [open $report_dir/power_sources.toml w]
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
puts [format "pdn: %d bumps, %d VDD and %d VSS feed points" [llength $bumps] \
    [llength [dict get $feeds VDD]] [llength [dict get $feeds VSS]]]

save_stage 2_pdn
