# Static IR drop at the bumps

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(LAYOUT_IR_STAGE)] ? $::env(LAYOUT_IR_STAGE) : "3_repair"}]

# Read the layout alone from its DEF, as sign-off does; the solver would take set_layer_rc's
# values over the kit's resistances
read_lef $tech_lef
foreach {suffix tag} $vt_flavours {
    read_lef [format $cell_lef_pattern $tag]
}
foreach master $macro_masters {
    read_lef $kit_dir/lef/$master.lef
}
read_def $layout_dir/$stage.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's sheet and cut resistances, which the grid's own layers lack
dict for {layer ohms} $ir_layer_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# Read each instance's power from the workload's power table
if {![file exists $ir_power_file]} {
    error "ir: no power table $ir_power_file; run sign-off's power check or set LAYOUT_IR_POWER"
}
set handle [open $ir_power_file r]
gets $handle header
set total_column [lsearch -exact [split $header "\t"] total_w]
if {$total_column < 0} {
    error "ir: $ir_power_file has no total_w column"
}
set table {}
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    dict set table [lindex $fields 0] [lindex $fields $total_column]
}
close $handle

# Apply it, with the specification's power added to each macro
set total 0.0
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $table $name]} {
        set power [dict get $table $name]
        incr matched
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $ir_macro_power $master]} {
        set power [expr {$power + [dict get $ir_macro_power $master]}]
    }
    if {$power > 0.0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set total [expr {$total + $power}]
    }
}
puts [format "ir: %.1f mW on %d of the %d instances in %s" [expr {$total * 1e3}] $matched \
    [dict size $table] [file tail $ir_power_file]]

# Read the feed points that the power grid stage wrote
set handle [open $layout_dir/bumps.txt r]
set feeds {VDD {} VSS {}}
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "feed"} {
        lassign $line kind net layer x y
        dict lappend feeds $net [list $layer $x $y]
    }
}
close $handle

# Find the wire of a net under a point, as a box in database units
proc wire_under {net layer x y} {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer
                    && [$wire xMin] <= $x && $x <= [$wire xMax] && [$wire yMin] <= $y && $y <= [$wire yMax]} {
                return [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    error "ir: feed point ($x, $y) lies on no $layer wire of [$net getName]"
}

# Solve each net from its feed points alone
set report [open $report_dir/ir.rpt w]
puts $report "ir: stage $stage, supply $ir_supply V, [format %.1f [expr {$total * 1e3}]] mW from [file tail $ir_power_file]"
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Turn the grid's block pins into plain straps
    set straps [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }

    # Make a pin of each feed point: a square as wide as its strap, inside the strap
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    foreach feed [dict get $feeds $net_name] {
        lassign $feed layer x y
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        lassign [wire_under $net $layer $x $y] x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set bottom [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
        odb::dbBox_create $bpin [$tech findLayer $layer] $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]
    }
    $bpin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file $report_dir/ir_$net_name.csv

    # Find the worst pin, and the worst in each 40 x 20 um region
    set handle [open $report_dir/ir_$net_name.csv r]
    gets $handle
    set worst 0.0
    set where {}
    set regions {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net_name eq "VDD" ? $ir_supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at ($x, $y)"
        }
        set region [list [expr {int($y / 20) * 20}] [expr {int($x / 40) * 40}]]
        if {![dict exists $regions $region] || [dict get $regions $region] < $drop} {
            dict set regions $region $drop
        }
    }
    close $handle
    puts $report [format "ir_drop_%s_mv %.2f" $net_name [expr {$worst * 1e3}]]
    puts $report [format "ir_drop_%s_pct %.2f" $net_name [expr {100.0 * $worst / $ir_supply}]]
    puts $report "ir_worst_$net_name $where"
    puts $report "ir_regions_$net_name: worst drop in mV by 40 x 20 um region, rows from the north"
    foreach row [lsort -integer -decreasing -unique [lmap region [dict keys $regions] {lindex $region 0}]] {
        set cells {}
        foreach region [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict keys $regions] $row]] {
            lappend cells [format %5.1f [expr {[dict get $regions $region] * 1e3}]]
        }
        puts $report [format "%3d %s" $row [join $cells]]
    }
    puts [format "ir: %s drops %.2f mV (%.2f%%) at %s" $net_name [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $ir_supply}] $where]
}
close $report
