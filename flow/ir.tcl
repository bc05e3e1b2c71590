# Static IR drop at the bumps

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_repair
set block [ord::get_db_block]
set corner [lindex [dict keys $corners] 0]

# Spread the block's power over its cells by area, the macros at their stated power
set core [$block getCoreArea]
set total [expr {$ir_power_density * [$core dx] * [$core dy] / 1e12}]
set macro_power 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $ir_macro_power [$master getName]]} {
        set macro_power [expr {$macro_power + [dict get $ir_macro_power [$master getName]]}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set density [expr {($total - $macro_power) / $cell_area}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $ir_macro_power [$master getName]]} {
        set power [dict get $ir_macro_power [$master getName]]
    } else {
        set power [expr {$density * [$master getWidth] * [$master getHeight]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $corner
}
puts [format "ir: %.1f mW in all, %.1f mW in the macros, at %.2f W/mm2 over the core" \
    [expr {$total * 1e3}] [expr {$macro_power * 1e3}] $ir_power_density]

# Write the bump feed points as voltage sources of each net
set handle [open $layout_dir/bumps.txt r]
set sources {VDD {} VSS {}}
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "feed"} {
        lassign $line kind net layer x y
        dict lappend sources $net [list $x $y]
    }
}
close $handle

# Solve each net from its own feed points
set report [open $report_dir/ir.rpt w]
puts $report "ir: corner $corner, supply $ir_supply V, [format %.1f [expr {$total * 1e3}]] mW"
close $report
foreach net {VDD VSS} {
    set file $layout_dir/sources_$net.vsrc
    set handle [open $file w]
    foreach point [dict get $sources $net] {
        lassign $point x y
        puts $handle "$x, $y, 0.4, [expr {$net eq "VDD" ? $ir_supply : 0.0}]"
    }
    close $handle
    analyze_power_grid -net $net -corner $corner -vsrc $file -voltage_file $report_dir/ir_$net.csv

    # Find the worst pin in the voltage file
    set handle [open $report_dir/ir_$net.csv r]
    gets $handle
    set worst 0.0
    set where {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net eq "VDD" ? $ir_supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at ($x, $y)"
        }
    }
    close $handle
    set report [open $report_dir/ir.rpt a]
    puts $report [format "ir_drop_%s_mv %.2f" $net [expr {$worst * 1e3}]]
    puts $report [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $worst / $ir_supply}]]
    puts $report "ir_worst_$net $where"
    close $report
    puts [format "ir: %s drops %.2f mV (%.2f%%) at %s" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply}] $where]
}
