# Override timing before a metal-only change

source [file join [file dirname [info script]] config.tcl]
set run_dir $::env(TRIAL_RUN)
set out_dir $::env(TRIAL_OUT)
set process SS
set spef_file $run_dir/parasitics/$process.spef
file mkdir $out_dir

# Read the slow corner's libraries, sign-off's copy where the run holds one
suppress_message STA 1212
set libraries {}
foreach {suffix tag} $vt_flavours {
    foreach {group pattern} $lib_groups {
        lappend libraries $lib_dir/[format $pattern $tag $process]
    }
}
foreach master $macro_masters {
    lappend libraries $lib_dir/$master.lib
}
foreach library $libraries {
    set copy $run_dir/liberty[file normalize $library]
    if {[file exists $copy]} {
        set library $copy
    }
    read_liberty $library
}

# Read the timed database, its parasitics and the functional constraints behind the built tree
puts "override_trial: reading $run_dir/layout/final.odb and $spef_file"
read_db $run_dir/layout/final.odb
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
report_worst_slack -max -digits 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Open the table, one section after another
set table [open $out_dir/override_trial.tsv w]
puts $table "# Override of ftb_check before the metal-only change, timed at $process in func mode on $run_dir"
proc section {title columns} {
    puts $::table ""
    puts $::table "# $title"
    puts $::table [join $columns "\t"]
    puts "override_trial: $title"
}
proc row {args} {
    puts $::table [join $args "\t"]
}

# Name the pin that drives a net, or nothing for a port
proc driver_pin {net} {
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# Give a pin's worst arrival, required time and slack on each edge, in ps
# The required time is the arrival plus the slack of the worst path through the pin.
proc pin_timing {pin} {
    set figures {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend figures [format %.1f $arrival] - -
        } else {
            lappend figures [format %.1f $arrival] [format %.1f [expr {$arrival + $slack}]] [format %.1f $slack]
        }
    }
    lassign $figures arrival_rise required_rise slack_rise arrival_fall required_fall slack_fall
    return [list $arrival_rise $arrival_fall $required_rise $required_fall $slack_rise $slack_fall]
}

# Give the worst of a pin's two slacks
proc worst_slack_of {pin} {
    lassign [pin_timing $pin] - - - - rise fall
    set slacks [lsearch -all -inline -not [list $rise $fall] -]
    if {![llength $slacks]} {
        return -
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Give the centre of a cell in um
proc cell_centre {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Tell whether a cell is a buffer or an inverter
proc is_repeater {cell} {
    set master [get_lib_cells -of_objects $cell]
    return [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
}

# Find the registers at the two sides of the override
# The L4 block's chain_length and chain_next fields are bits 52 to 102 of its packed register.
set compare_pins {}
foreach cell [get_cells -regexp {u_check\.block\[\d+\].*}] {
    regexp {\[(\d+)\]} [get_full_name $cell] -> bit
    if {$bit >= 52 && $bit <= 102} {
        lappend compare_pins [get_pins -of_objects $cell -filter "direction == output"]
    }
}
set valid_cell [get_cells {u_check.l4_valid_q*}]
set valid_pin [get_pins -of_objects $valid_cell -filter "direction == output"]
puts "override_trial: [llength $compare_pins] compare registers and [get_full_name $valid_cell]"

# Collect the logic after the compare registers and after l4_valid
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set compare_cells [dict create]
foreach cell [get_fanout -from $compare_pins -flat -only_cells] {
    if {![dict exists $registers [get_full_name $cell]]} {
        dict set compare_cells [get_full_name $cell] $cell
    }
}
set valid_cells [dict create]
foreach cell [get_fanout -from $valid_pin -flat -only_cells] {
    if {![dict exists $registers [get_full_name $cell]]} {
        dict set valid_cells [get_full_name $cell] $cell
    }
}

# Find the final gates: cells after both sides whose inputs each come from one side only
proc after_both {cell} {
    set name [get_full_name $cell]
    return [expr {[dict exists $::compare_cells $name] && [dict exists $::valid_cells $name]}]
}
set final_gates {}
dict for {name cell} $compare_cells {
    if {![after_both $cell]} {
        continue
    }
    set fed_by_both 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set driver [driver_pin [get_nets -of_objects $pin]]
        if {$driver ne "" && [after_both [get_cells -of_objects $driver]]} {
            set fed_by_both 1
        }
    }
    if {!$fed_by_both} {
        lappend final_gates $cell
    }
}
puts "override_trial: [llength $final_gates] final gates"

# Sort the endpoints that the override reaches into the groups of its loads
set endpoint_groups {
    {stage valids, kill of L1 to L4} {^(u_target\.l1_valid|u_check\.l[234]_valid_q)\$}
    {stacks' restore} {^u_target\.restore_valid\$}
    {restart valid, address and tag} {^u_target\.restart_}
    {micro-buffer write enable} {^u_check\.micro_write_valid\$}
    {micro-buffer write data} {^u_check\.micro_write_data}
    {dp_flush} {^u_target\.dp_flush\$}
    {dp_flush_tag} {^u_target\.dp_flush_tag}
    {counters, event_override} {^u_apb\.}
    {FTQ} {^u_ftq\.}
    {other} {.}
}
proc group_of {pin} {
    foreach {group pattern} $::endpoint_groups {
        if {[regexp $pattern [get_full_name $pin]]} {
            return $group
        }
    }
}

# List each final gate with its inputs, its output and the endpoints behind it
section "final gates of the override" {gate cell x_um y_um output fanout compare_inputs valid_inputs endpoints endpoint_groups worst_endpoint_slack_ps best_endpoint_slack_ps}
set all_endpoints [dict create]
set gate_endpoints [dict create]
foreach gate $final_gates {
    set compare_inputs {}
    set valid_inputs {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        set driver [driver_pin [get_nets -of_objects $pin]]
        if {$driver ne "" && [dict exists $compare_cells [get_full_name [get_cells -of_objects $driver]]]} {
            lappend compare_inputs [get_full_name $pin]
        } else {
            lappend valid_inputs [get_full_name $pin]
        }
    }
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set ends [get_fanout -from $output -flat -endpoints_only]
    set groups [dict create]
    set slacks {}
    foreach end $ends {
        dict incr groups [group_of $end]
        dict set all_endpoints [get_full_name $end] $end
        lappend slacks [worst_slack_of $end]
    }
    dict set gate_endpoints [get_full_name $gate] $ends
    set slacks [lsort -real [lsearch -all -inline -not $slacks -]]
    lassign [cell_centre $gate] x y
    row [get_full_name $gate] [get_property $gate ref_name] [format %.2f $x] [format %.2f $y] \
        [get_full_name [get_nets -of_objects $output]] [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] \
        [join $compare_inputs " "] [join $valid_inputs " "] [llength $ends] \
        [join [lmap {group count} $groups {format "%s: %d" $group $count}] "; "] [lindex $slacks 0] [lindex $slacks end]
}

# Follow each final gate's output through buffers and inverters to its loads
# Polarity counts the inverters from the final gate's output. A net whose endpoints include one under the
# critical limit and one over the relaxed limit is marked mixed.
set critical_slack 40.0
set relaxed_slack 100.0
section "override nets, their buffer tree and loads" {net driver polarity loads load_cells endpoints worst_endpoint_slack_ps best_endpoint_slack_ps mixed}
foreach gate $final_gates {
    set queue [list [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] same]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net polarity
        set load_cells {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[is_repeater $cell] && ![dict exists $registers [get_full_name $cell]]} {
                set next [expr {[get_property [get_lib_cells -of_objects $cell] is_inverter] ? ($polarity eq "same" ? "inverted" : "same") : $polarity}]
                lappend queue [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $next]
            }
            lappend load_cells "[get_full_name $pin] ([get_property $cell ref_name])"
        }
        set slacks [lsort -real [lsearch -all -inline -not [lmap end [get_fanout -from [driver_pin $net] -flat -endpoints_only] {worst_slack_of $end}] -]]
        set mixed [expr {[lindex $slacks 0] < $critical_slack && [lindex $slacks end] > $relaxed_slack ? "mixed" : ""}]
        row [get_full_name $net] [get_full_name [driver_pin $net]] $polarity [llength $load_cells] [join $load_cells " "] \
            [llength $slacks] [lindex $slacks 0] [lindex $slacks end] $mixed
    }
}

# Give the slack of every endpoint that the override reaches, by group
section "endpoints that the override reaches, setup slack by group" {group endpoints worst_slack_ps worst_endpoint best_slack_ps}
set by_group [dict create]
dict for {name end} $all_endpoints {
    dict lappend by_group [group_of $end] [list [worst_slack_of $end] $name]
}
foreach {group pattern} $endpoint_groups {
    if {![dict exists $by_group $group]} {
        row $group 0 - - -
        continue
    }
    set ends [lsort -real -index 0 [dict get $by_group $group]]
    row $group [llength $ends] [lindex $ends 0 0] [lindex $ends 0 1] [lindex $ends end 0]
}
puts "override_trial: [dict size $all_endpoints] endpoints"

# Time the nets that the new term taps, l4_valid and the override's final gates
# SDFHx1 has only an inverted output, so a register's own net carries its complement. Each buffered or
# inverted copy of it is listed too, with its polarity.
section "arrival and required time at the points of the new term" {point pin polarity arrival_rise_ps arrival_fall_ps required_rise_ps required_fall_ps slack_rise_ps slack_fall_ps x_um y_um}
proc point_row {point pin polarity} {
    lassign [cell_centre [get_cells -of_objects $pin]] x y
    row $point [get_full_name $pin] $polarity {*}[pin_timing $pin] [format %.2f $x] [format %.2f $y]
}
proc copies_of {pin polarity} {
    set copies [list [list $pin $polarity]]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_repeater $cell] && ![dict exists $::registers [get_full_name $cell]]} {
            set next [expr {[get_property [get_lib_cells -of_objects $cell] is_inverter] ? ($polarity eq "true" ? "inverted" : "true") : $polarity}]
            lappend copies {*}[copies_of [get_pins -of_objects $cell -filter "direction == output"] $next]
        }
    }
    return $copies
}
foreach {point register} {final_push u_target.override_push_q final_pop u_target.override_pop_q} {
    set data_pin [get_pins -of_objects [get_cells $register*] -filter "name == D"]
    set action_net($point) [get_nets -of_objects $data_pin]
    foreach pin [get_pins -of_objects [get_cells -of_objects [driver_pin $action_net($point)]] -filter "direction == input"] {
        point_row "$point (driver input)" $pin -
    }
    point_row "$point (net driver)" [driver_pin $action_net($point)] true
    point_row "$point (register D)" $data_pin true
}
set micro_signals {micro_exit[2] 154 micro_exit[1] 153 micro_exit[0] 152 micro_hit 159}
foreach {point bit} $micro_signals {
    set cell [get_cells -regexp "u_check\\.block\\\[$bit\\\]\\$.*"]
    set micro_copies($point) [copies_of [get_pins -of_objects $cell -filter "direction == output"] inverted]
    foreach copy $micro_copies($point) {
        point_row $point {*}$copy
    }
}
foreach copy [copies_of $valid_pin inverted] {
    point_row l4_valid {*}$copy
}
foreach gate $final_gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        point_row "final gate input" $pin -
    }
    point_row "final gate output" [get_pins -of_objects $gate -filter "direction == output"] -
}

# Find the spare groups and the centre of each
set group_places [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name]} {
        set group [lindex [split [string range $name [string length $spare_prefix] end] _] 0]
        set box [$inst getBBox]
        dict lappend group_places $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set group_centres [dict create]
dict for {group places} $group_places {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    dict set group_centres $group [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
puts "override_trial: [dict size $group_centres] spare groups"

# Give the spare groups nearest to a point, as {group distance} pairs, by wire (Manhattan) distance
proc nearest_groups {x y {count 3}} {
    set pairs {}
    dict for {group centre} $::group_centres {
        lassign $centre group_x group_y
        lappend pairs [list $group [expr {abs($group_x - $x) + abs($group_y - $y)}]]
    }
    return [lrange [lsort -real -index 1 $pairs] 0 [expr {$count - 1}]]
}
proc nearest_text {x y} {
    return [join [lmap pair [nearest_groups $x $y] {format "%s %.1f" {*}$pair}] ", "]
}

# List the nets where a join could cut in
# A net inside the compare cone alone that reaches every final gate feeds all of the override's copies.
section "join points: nets of the compare alone that reach every final gate" {net driver cell loads x_um y_um arrival_rise_ps arrival_fall_ps required_rise_ps required_fall_ps slack_rise_ps slack_fall_ps nearest_groups_um}
set candidates {}
dict for {name cell} $compare_cells {
    if {[dict exists $valid_cells $name]} {
        continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set reached [dict create]
        foreach later [get_fanout -from $output -flat -only_cells] {
            dict set reached [get_full_name $later] 1
        }
        set missing 0
        foreach gate $final_gates {
            if {![dict exists $reached [get_full_name $gate]]} {
                incr missing
            }
        }
        if {$missing == 0} {
            lassign [pin_timing $output] - - required_rise required_fall
            lappend candidates [list $output [tcl::mathfunc::min $required_rise $required_fall]]
        }
    }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
foreach candidate $candidates {
    set pin [lindex $candidate 0]
    set net [get_nets -of_objects $pin]
    lassign [cell_centre [get_cells -of_objects $pin]] x y
    row [get_full_name $net] [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
        [llength [get_pins -of_objects $net -filter "direction == input"]] [format %.2f $x] [format %.2f $y] \
        {*}[pin_timing $pin] [nearest_text $x $y]
}
puts "override_trial: [llength $candidates] join points"

# List the spare groups and the groups nearest to the places of the change
section "spare groups" {group cells centre_x_um centre_y_um}
dict for {group centre} $group_centres {
    row $group [llength [dict get $group_places $group]] {*}[lmap value $centre {format %.1f $value}]
}
set check_x {}
set check_y {}
foreach cell [get_cells u_check.*] {
    lassign [cell_centre $cell] x y
    lappend check_x $x
    lappend check_y $y
}
section "spare groups nearest to the places of the change, by wire distance" {place x_um y_um nearest_groups_um}
set left [tcl::mathfunc::min {*}$check_x]
set right [tcl::mathfunc::max {*}$check_x]
set bottom [tcl::mathfunc::min {*}$check_y]
set top [tcl::mathfunc::max {*}$check_y]
row "ftb_check registers, lower left" [format %.2f $left] [format %.2f $bottom] [nearest_text $left $bottom]
row "ftb_check registers, upper right" [format %.2f $right] [format %.2f $top] [nearest_text $right $top]
set centre_x [expr {([tcl::mathop::+ {*}$check_x]) / [llength $check_x]}]
set centre_y [expr {([tcl::mathop::+ {*}$check_y]) / [llength $check_y]}]
row "ftb_check registers, centre" [format %.2f $centre_x] [format %.2f $centre_y] [nearest_text $centre_x $centre_y]
set block_x {}
set block_y {}
foreach cell [get_cells -regexp {u_check\.block\[\d+\].*}] {
    lassign [cell_centre $cell] x y
    lappend block_x $x
    lappend block_y $y
}
foreach {label x y} [list "L4 block register, lower left" [tcl::mathfunc::min {*}$block_x] [tcl::mathfunc::min {*}$block_y] \
    "L4 block register, upper right" [tcl::mathfunc::max {*}$block_x] [tcl::mathfunc::max {*}$block_y]] {
    row $label [format %.2f $x] [format %.2f $y] [nearest_text $x $y]
}
set gate_x 0.0
set gate_y 0.0
foreach gate $final_gates {
    lassign [cell_centre $gate] x y
    set gate_x [expr {$gate_x + $x / [llength $final_gates]}]
    set gate_y [expr {$gate_y + $y / [llength $final_gates]}]
}
row "final gates, centre" [format %.2f $gate_x] [format %.2f $gate_y] [nearest_text $gate_x $gate_y]
foreach register {u_target.override_push_q u_target.override_pop_q} {
    lassign [cell_centre [get_cells $register*]] x y
    row $register [format %.2f $x] [format %.2f $y] [nearest_text $x $y]
}
foreach point {final_push final_pop} {
    lassign [cell_centre [get_cells -of_objects [driver_pin $action_net($point)]]] x y
    row "$point driver" [format %.2f $x] [format %.2f $y] [nearest_text $x $y]
}
foreach {point bit} $micro_signals {
    foreach copy $micro_copies($point) {
        lassign [cell_centre [get_cells -of_objects [lindex $copy 0]]] x y
        row "$point, [get_full_name [lindex $copy 0]]" [format %.2f $x] [format %.2f $y] [nearest_text $x $y]
    }
}

# Choose the trial's groups: the one nearest the final gates, and the one nearest to that
set near_group [lindex [nearest_groups $gate_x $gate_y 1] 0 0]
lassign [dict get $group_centres $near_group] x y
set second_group [lindex [nearest_groups $x $y 2] 1 0]
puts "override_trial: trial on spare groups $near_group and $second_group"

# Tap each micro-buffer signal at the copy of the polarity that the decode takes with the most slack
# The registers' own nets lead the successor compare, so a copy with more slack is preferred.
set tap_choices {exit_2 micro_exit[2] true exit_1 micro_exit[1] true exit_0 micro_exit[0] true hit_low micro_hit inverted}
set taps [dict create final_push $action_net(final_push) final_pop $action_net(final_pop)]
foreach {symbol point polarity} $tap_choices {
    set best {}
    foreach copy $micro_copies($point) {
        lassign $copy pin copy_polarity
        set slack [worst_slack_of $pin]
        if {$copy_polarity eq $polarity && $slack ne "-" && ($best eq "" || $slack > [lindex $best 1])} {
            set best [list $pin $slack]
        }
    }
    dict set taps $symbol [get_nets -of_objects [lindex $best 0]]
    puts "override_trial: tap $point at [get_full_name [lindex $best 0]], slack [lindex $best 1] ps"
}

# Shortlist the join points with room for a gate, latest required time first
set slack_floor 35.0
set shortlist_size 8
set shortlist {}
foreach candidate $candidates {
    set pin [lindex $candidate 0]
    if {[worst_slack_of $pin] >= $slack_floor && [llength $shortlist] < $shortlist_size} {
        lappend shortlist $pin
    }
}

# Confirm each join point by case analysis, and find its mismatch value
# With l4_valid set and no redirect, forcing the net to the value that it takes on a mismatch must make
# every final gate's output constant; the join then drives that value whenever the new term is set.
set redirect_pin [get_pins -of_objects [get_cells redirect_valid_q*] -filter "direction == output"]
set_case_analysis 0 $valid_pin
set_case_analysis 1 $redirect_pin
set joins {}
foreach pin $shortlist {
    set mismatch none
    foreach value {0 1} {
        set_case_analysis $value $pin
        set constant 1
        foreach gate $final_gates {
            if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "direction == output"]] ni {0 1}} {
                set constant 0
            }
        }
        unset_case_analysis $pin
        if {$constant} {
            set mismatch $value
            break
        }
    }
    puts "override_trial: join point [get_full_name $pin], mismatch value $mismatch"
    if {$mismatch ne "none"} {
        lappend joins [list $pin $mismatch]
    }
}
unset_case_analysis $valid_pin
unset_case_analysis $redirect_pin

# Put the nets that the trial touches on wire estimates from the placement
# Each touched net is renamed, so that sign-off's parasitics, read again after every estimate, pass it by,
# and every other net keeps them. Sign-off's slack of each is kept first. The spares' tie nets lose pins
# that sign-off's parasitics still list; they carry constants, so those warnings are dropped.
source $rc_file
suppress_message STA 1650
suppress_message STA 1651
proc time_on_estimates {} {
    estimate_parasitics -placement
    read_spef $::spef_file
}
set touched [dict values $taps]
foreach join $joins {
    lappend touched [get_nets -of_objects [lindex $join 0]]
}
set signoff_slack [dict create]
foreach net $touched {
    set slack [worst_slack_of [driver_pin $net]]
    set db_net [sta::sta_to_db_net $net]
    $db_net rename trial_[$db_net getName]
    dict set signoff_slack [get_full_name $net] $slack
}

# Measure the touched nets and the endpoints before the edit
proc endpoint_worst {} {
    set worst [dict create]
    dict for {name end} $::all_endpoints {
        set group [group_of $end]
        set slack [worst_slack_of $end]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
    return $worst
}
puts "override_trial: timing the touched nets on estimates before the edit"
time_on_estimates
set before_worst [endpoint_worst]
set before_net [dict create]
foreach net $touched {
    dict set before_net [get_full_name $net] [list [$net capacitance $scene max] [$net pin_capacitance $scene max] \
        [worst_slack_of [driver_pin $net]]]
}

# Wire the trial term on the spare gates, as {group cell pin signal}
# The final action enters the last two gates of the term, so each new level sits after the early decode.
# The OAI21 keeps A2 tied low and acts as a NAND, the AOI21 takes one signal on A1 and A2 and acts as a
# NOR, and the mux's AO22 keeps its select inverter on A2 and B tied low, so it acts as an AND.
set term_edits {
    near nor_1 A hit_low
    near nor_1 B exit_2
    near nor_1 Y push_hit
    near nand_1 A exit_1
    near nand_1 B exit_0
    near nand_1 Y exit_1_0_not_both
    near inverter_1 A exit_1_0_not_both
    near inverter_1 Y exit_1_0_both
    near oai21_1 A1 push_hit
    near oai21_1 B exit_1_0_both
    near oai21_1 Y micro_push_low
    near aoi21_1 A1 exit_1
    near aoi21_1 A2 exit_1
    near aoi21_1 B exit_0
    near aoi21_1 Y exit_1_0_neither
    near mux_select A hit_low
    near mux A1 exit_2
    near mux Y pop_hit
    second nand_1 A exit_1_0_neither
    second nand_1 B pop_hit
    second nand_1 Y micro_pop_low
    near aoi22_1 A1 final_push
    near aoi22_1 A2 micro_push_low
    near aoi22_1 B1 final_pop
    near aoi22_1 B2 micro_pop_low
    near aoi22_1 Y action_not_gained
    near oai22_1 A1 micro_push_low
    near oai22_1 A2 final_push
    near oai22_1 B1 micro_pop_low
    near oai22_1 B2 final_pop
    near oai22_1 Y action_lost
}

# Wire the join for each mismatch value: the net and the two halves of the term in a NAND and a NOR
# Where the net is high on a match the join gives net & ~gained & ~lost, and where it is high on a
# mismatch it gives net | gained | lost.
set join_edits {
    0 {
        near nand_2 A join_point
        near nand_2 B action_not_gained
        near nand_2 Y join_inner
        near nor_2 A join_inner
        near nor_2 B action_lost
        near nor_2 Y joined
    }
    1 {
        near nor_2 A join_point
        near nor_2 B action_lost
        near nor_2 Y join_inner
        near nand_2 A join_inner
        near nand_2 B action_not_gained
        near nand_2 Y joined
    }
}

# Connect the spare pins of an edit list, making a net for each new signal
set signals [dict create]
dict for {symbol net} $taps {
    dict set signals $symbol [sta::sta_to_db_net $net]
}
set trial_groups [dict create near $near_group second $second_group]
proc spare_pin {group cell pin} {
    set inst [$::block findInst $::spare_prefix[dict get $::trial_groups $group]_$cell]
    return [$inst findITerm $pin]
}
proc wire_spares {edits} {
    foreach {group cell pin symbol} $edits {
        if {![dict exists $::signals $symbol]} {
            dict set ::signals $symbol [odb::dbNet_create $::block trial_$symbol]
        }
        set iterm [spare_pin $group $cell $pin]
        $iterm disconnect
        $iterm connect [dict get $::signals $symbol]
    }
}
wire_spares $term_edits
set term_pins [get_pins [list ${spare_prefix}${near_group}_aoi22_1/Y ${spare_prefix}${near_group}_oai22_1/Y]]

# Measure the taps with the term wired and not yet joined, so that only their added load counts
# The term's outputs drive nothing yet, so the worst path through a tap is one of its own.
puts "override_trial: timing the taps"
time_on_estimates
set paths_file $out_dir/override_trial_paths.rpt
file delete $paths_file
section "trial taps, with the term wired and not joined" {signal net driver pin_cap_added_fF wire_cap_added_fF slack_signoff_ps slack_estimate_before_ps slack_with_tap_ps nearest_groups_um}
dict for {symbol net} $taps {
    set name [get_full_name $net]
    lassign [dict get $before_net $name] cap_before pin_cap_before slack_before
    set pin_added [expr {([$net pin_capacitance $scene max] - $pin_cap_before) * 1e15}]
    set wire_added [expr {([$net capacitance $scene max] - $cap_before) * 1e15 - $pin_added}]
    lassign [cell_centre [get_cells -of_objects [driver_pin $net]]] x y
    row $symbol $name [get_full_name [driver_pin $net]] [format %.2f $pin_added] [format %.2f $wire_added] \
        [dict get $signoff_slack $name] $slack_before [worst_slack_of [driver_pin $net]] [nearest_text $x $y]
    report_checks -path_delay max -through [driver_pin $net] -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $paths_file
}

# Join the term at each confirmed join point in turn, time it and take the join off again
set join_rows {}
set group_rows {}
foreach join $joins {
    lassign $join pin mismatch
    set point_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set point_name [get_full_name [get_nets -of_objects $pin]]
    set loads {}
    foreach iterm [$point_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set joined [odb::dbNet_create $block trial_joined]
    dict set signals join_point $point_net
    dict set signals joined $joined
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $joined
    }
    wire_spares [dict get $join_edits $mismatch]
    puts "override_trial: timing the join at $point_name"
    time_on_estimates

    # Record the term, the join and the compare path through it
    set join_pin [driver_pin [get_nets trial_joined]]
    lassign [pin_timing [lindex $term_pins 0]] gained_rise gained_fall - - -
    lassign [pin_timing [lindex $term_pins 1]] lost_rise lost_fall - - -
    lassign [pin_timing $join_pin] join_rise join_fall - -
    set after_worst [endpoint_worst]
    set override_worst [tcl::mathfunc::min {*}[dict values $after_worst]]
    lappend join_rows [list $point_name [get_full_name $pin] $mismatch $gained_rise $gained_fall $lost_rise $lost_fall \
        $join_rise $join_fall [worst_slack_of $join_pin] [dict get $signoff_slack $point_name] \
        [lindex [dict get $before_net $point_name] 2] [worst_slack_of $pin] $override_worst [format %.1f [worst_slack -max]]]
    dict for {group slack} $after_worst {
        lappend group_rows [list $point_name $group [dict get $before_worst $group] $slack]
    }
    report_checks -path_delay max -through $join_pin -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $paths_file

    # Take the join off
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $point_net
    }
    foreach {group cell spare symbol} [dict get $join_edits $mismatch] {
        [spare_pin $group $cell $spare] disconnect
    }
    foreach symbol {joined join_inner} {
        if {[dict exists $signals $symbol]} {
            odb::dbNet_destroy [dict get $signals $symbol]
            dict unset signals $symbol
        }
    }
}

# Write the trial's figures
section "trial joins on spare groups $near_group and $second_group, touched nets on placement estimates" {join_point driver mismatch_value not_gained_arrival_rise_ps not_gained_arrival_fall_ps lost_arrival_rise_ps lost_arrival_fall_ps join_arrival_rise_ps join_arrival_fall_ps join_slack_ps point_slack_signoff_ps point_slack_estimate_before_ps point_slack_after_ps override_endpoint_worst_after_ps design_worst_after_ps}
foreach item $join_rows {
    row {*}$item
}
section "trial joins, override endpoints by group" {join_point group worst_slack_before_ps worst_slack_after_ps}
foreach item $group_rows {
    row {*}$item
}
close $table
puts "override_trial: wrote $out_dir/override_trial.tsv and $paths_file"
