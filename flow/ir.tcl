# Static IR drop at the bumps

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bump_settings.tcl]
source [file join [file dirname [info script]] bumps.tcl]
set stage [expr {[info exists ::env(LAYOUT_IR_STAGE)] ? $::env(LAYOUT_IR_STAGE) : "3_repair"}]
set def_file [expr {[info exists ::env(LAYOUT_IR_DEF)] ? $::env(LAYOUT_IR_DEF) : "$layout_dir/$stage.def"}]
set lattice [expr {[info exists ::env(LAYOUT_IR_LATTICE)] && $::env(LAYOUT_IR_LATTICE)}]

# Take the level's drop limit, in percent of the supply, for the lattice
if {$lattice} {
    if {![info exists ::env(LAYOUT_IR_LIMIT_PCT)] || ![string is double -strict $::env(LAYOUT_IR_LIMIT_PCT)]} {
        error "ir: no drop limit in LAYOUT_IR_LIMIT_PCT; the Makefile takes it from the level's ir_drop_pct"
    }
    set ir_limit_pct $::env(LAYOUT_IR_LIMIT_PCT)
}

# Read the layout alone from its DEF, as sign-off does; the solver would take set_layer_rc's
# values over the kit's resistances
read_layout_def $def_file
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
set table_total 0.0
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    dict set table [lindex $fields 0] [lindex $fields $total_column]
    set table_total [expr {$table_total + [lindex $fields $total_column]}]
}
close $handle

# Apply it, with the specification's power added to each macro. The Makefile passes the figures of
# the level's limits in LAYOUT_IR_MACRO_POWER, in W, since they change with the speed grade.
if {[info exists ::env(LAYOUT_IR_MACRO_POWER)]} {
    set ir_macro_power $::env(LAYOUT_IR_MACRO_POWER)
}
foreach master $macro_masters {
    if {![dict exists $ir_macro_power $master]} {
        error "ir: no stated power for $master in '$ir_macro_power'"
    }
}
set total 0.0
set matched 0
set matched_power 0.0
set stated_power 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $table $name]} {
        set power [dict get $table $name]
        set matched_power [expr {$matched_power + $power}]
        incr matched
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $ir_macro_power $master]} {
        set power [expr {$power + [dict get $ir_macro_power $master]}]
        set stated_power [expr {$stated_power + [dict get $ir_macro_power $master]}]
    }
    if {$power > 0.0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set total [expr {$total + $power}]
    }
}
if {$matched == 0} {
    error "ir: no instance of [file tail $def_file] is in $ir_power_file"
}
set power_note [format "%d of the layout's %d instances found in the power table's %d, %.2f of its %.2f mW" \
    $matched [llength [$block getInsts]] [dict size $table] [expr {$matched_power * 1e3}] [expr {$table_total * 1e3}]]
puts "ir: $power_note"
puts [format "ir: %.2f mW in all, with the macros' stated %.2f mW (%s W)" [expr {$total * 1e3}] \
    [expr {$stated_power * 1e3}] $ir_macro_power]

# Find the top straps, before the grid's pins join them
set top [grid_top_straps]

# Choose the lattice offsets: the committed one, or every step over the checkerboard's period.
# A shift of one pitch in x swaps the nets, so the period is two pitches in x and one in y.
if {[info exists ::env(LAYOUT_IR_OFFSET)]} {
    set bump_offset $::env(LAYOUT_IR_OFFSET)
}
set committed [lmap value $bump_offset {format %.3f $value}]
set offsets [list $committed]
if {$lattice} {
    set steps [expr {round($bump_pitch / $bump_offset_step)}]
    set offsets {}
    for {set row 0} {$row < $steps} {incr row} {
        for {set column 0} {$column < 2 * $steps} {incr column} {
            lappend offsets [list [format %.3f [expr {$column * $bump_offset_step}]] \
                [format %.3f [expr {$row * $bump_offset_step}]]]
        }
    }
    if {[lsearch -exact $offsets $committed] < 0} {
        lappend offsets $committed
    }
}

# Turn the grid's block pins into plain straps
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
}

# Solve one net from its feed points alone, and give its worst drop in V, the worst pin, and the
# worst drop in each 40 x 20 um region
proc solve_net {net_name points voltage_file} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]

    # Make a pin of each feed point: a square as wide as its strap, inside the strap
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    foreach point $points {
        lassign [lmap value [concat {*}$point] {expr {round($value * 1000)}}] x y x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set bottom [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $::grid_pin_layer] $left $bottom \
            [expr {$left + $width}] [expr {$bottom + $width}]
    }
    $bpin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    odb::dbBPin_destroy $bpin

    # Read the drop at every pin
    set handle [open $voltage_file r]
    gets $handle
    set worst 0.0
    set where {}
    set regions {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net_name eq "VDD" ? $::ir_supply - $volts : $volts}]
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
    if {$where eq {}} {
        error "ir: $voltage_file gives no drop on $net_name"
    }
    return [list $worst $where $regions]
}

# Solve both nets at each offset
set results {}
set prefix [expr {$lattice ? "ir_lattice" : "ir"}]
foreach offset $offsets {
    set bumps [bump_lattice {*}$offset]
    set feeds [bump_feeds $bumps $top]
    foreach net_name {VDD VSS} {
        set solution [solve_net $net_name [dict get $feeds $net_name] $report_dir/${prefix}_$net_name.csv]
        dict set results $offset $net_name [list [llength [lsearch -all -index 0 $bumps $net_name]] \
            [llength [dict get $feeds $net_name]] {*}$solution]
        lassign $solution worst where
        puts [format "ir: offset (%s) %s drops %.2f mV (%.2f%%) at %s" [join $offset ", "] $net_name \
            [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply}] $where]
    }
}

# Report the committed offset alone, with its regions
set heading "stage [file rootname [file tail $def_file]], supply $ir_supply V, [format %.1f [expr {$total * 1e3}]] mW from [file tail $ir_power_file] and the macros' stated power"
if {!$lattice} {
    set report [open $report_dir/ir.rpt w]
    puts $report "ir: $heading"
    puts $report "ir: $power_note"
    puts $report "ir_offset [join $committed { }]"
    foreach net_name {VDD VSS} {
        lassign [dict get $results $committed $net_name] bumps points worst where regions
        puts $report "ir_bumps_$net_name $bumps"
        puts $report "ir_feeds_$net_name $points"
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
    }
    close $report
    exit 0
}

# Tabulate every offset and find the worst, the larger drop of the two nets deciding
set lines {}
lappend lines "ir_lattice: $heading"
lappend lines "ir_lattice: $power_note"
lappend lines "ir_lattice: pitch $bump_pitch um, pad $bump_pad um, VDD and VSS in a checkerboard, VDD bump at the offset from the die's lower left corner"
lappend lines [format "%8s %8s %5s %5s %6s %6s %8s %6s %8s %6s" x_um y_um n_VDD n_VSS f_VDD f_VSS VDD_mV VDD_% VSS_mV VSS_%]
set worst_offset {}
set worst_drop -1.0
set over {}
foreach offset $offsets {
    set row [format "%8.2f %8.2f" {*}$offset]
    set figures {}
    set drop 0.0
    foreach column {0 1} {
        foreach net_name {VDD VSS} {
            append row [format " %5d" [lindex [dict get $results $offset $net_name] $column]]
        }
    }
    foreach net_name {VDD VSS} {
        set worst [lindex [dict get $results $offset $net_name] 2]
        append row [format " %8.2f %6.2f" [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply}]]
        set drop [expr {max($drop, $worst)}]
        if {100.0 * $worst / $ir_supply > $ir_limit_pct} {
            lappend over [format "(%s) %s %.2f%%" [join $offset ", "] $net_name [expr {100.0 * $worst / $ir_supply}]]
        }
    }
    if {$drop > $worst_drop} {
        set worst_drop $drop
        set worst_offset $offset
    }
    dict set drops $offset $drop
    lappend lines $row
}
set committed_drop [dict get $drops $committed]
lappend lines [format "ir_lattice_worst_offset %s %s %.2f mV %.2f%%" {*}$worst_offset [expr {$worst_drop * 1e3}] \
    [expr {100.0 * $worst_drop / $ir_supply}]]
lappend lines [format "ir_lattice_committed_offset %s %s %.2f mV %.2f%%" {*}$committed [expr {$committed_drop * 1e3}] \
    [expr {100.0 * $committed_drop / $ir_supply}]]
lappend lines [format "ir_lattice_limit %.2f%% offsets_over %d" $ir_limit_pct [llength $over]]
set report [open $report_dir/ir_lattice.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "ir_lattice: wrote $report_dir/ir_lattice.rpt"

# Fail unless every offset is within the limit and the committed feed points are those of the worst offset
set failed 0
foreach item $over {
    puts [format "ir_lattice: FAIL the offset %s is over the limit of %.2f%%" $item $ir_limit_pct]
    set failed 1
}
if {$committed_drop < $worst_drop} {
    puts [format "ir_lattice: FAIL the committed offset (%s) drops %.2f mV, the offset (%s) %.2f mV; set bump_offset to {%s} in flow/bump_settings.tcl" \
        [join $committed ", "] [expr {$committed_drop * 1e3}] [join $worst_offset ", "] [expr {$worst_drop * 1e3}] $worst_offset]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "ir_lattice: PASS, every one of the %d offsets is within %.2f%% and the committed offset (%s) is the worst" \
    [llength $offsets] $ir_limit_pct [join $committed {, }]]
