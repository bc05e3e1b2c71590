# Hand-off views

# Each corner's views come from a session with that corner alone: with two loaded, the fast
# view would take the slow corner's clock-to-output. So this script reads its own libraries.
source [file join [file dirname [info script]] config.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]
set step $::env(LAYOUT_STEP)
set final_stage [expr {[info exists ::env(LAYOUT_FINAL_STAGE)] ? $::env(LAYOUT_FINAL_STAGE) : "6_final"}]
set final_db $layout_dir/$final_stage.odb
set views_dir $layout_dir/views
file mkdir $views_dir

# Replace the writer's opening comment lines with the project's own title
# The committed views must rebuild byte for byte, so nothing may name a tool, a date or a path here.
proc retitle {path title comment_pattern} {
    set handle [open $path r]
    set lines [split [read $handle] "\n"]
    close $handle
    while {[llength $lines] && [regexp $comment_pattern [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set text [join [linsert $lines 0 $title] "\n"]
    if {[regexp -nocase -- {generated-by|openroad|opensta|/(opt|var|tmp|work|home|root)/} $text found]} {
        error "views: $path still holds '$found' after the title"
    }
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Write the abstract
if {$step eq "abstract"} {
    puts "views: reading $final_db"
    read_db $final_db
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.tmp

    # Open the supply pins' layer
    # The writer closes every layer that it finds in use, the supply layer too, where the grid's
    # straps are the pins themselves. A top could then not reach them.
    set handle [open $lef.tmp r]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set section ""
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obstruction
        } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set section [expr {$layer eq $grid_pin_layer ? "supply" : "obstruction"}]
        }
        if {$section eq "supply"} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        error "views: the abstract has no obstruction on $grid_pin_layer to open"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    file delete $lef.tmp
    retitle $lef "# hallway_ftb abstract, written by make layout-views from the final layout" {^#}
    puts "views: wrote $lef, $dropped lines of obstruction on $grid_pin_layer left out"
    exit
}

# Find the corner of the step
if {![regexp {^(spef|lib|sdc_func|sdc_shift)_(\S+)$} $step -> view process]} {
    error "views: LAYOUT_STEP is $step, not abstract, spef_P, lib_P, sdc_func_P or sdc_shift_P"
}
set corner ""
dict for {name tag} $corners {
    if {$tag eq $process} {
        set corner $name
    }
}
if {$corner eq ""} {
    error "views: no corner has the process $process, only [dict values $corners]"
}

# Read the one corner's libraries, standard cells first so that times stay in ps
define_corners $corner
foreach {suffix tag} $vt_flavours {
    foreach {group pattern} $lib_groups {
        read_liberty -corner $corner $lib_dir/[format $pattern $tag $process]
    }
}
foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
}
source $kit_dir/liberty_suppressions.tcl
puts "views: reading $final_db"
read_db $final_db
source $rc_file
foreach {layer resistance} $power_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set spef $views_dir/${design}_$process.spef

# Take the final layout's parasitics as sign-off extracts them
# The kit has one set of rules, so both corners get the same wires and differ in the cells only.
if {$view eq "spef"} {
    file copy -force $::env(LAYOUT_VIEWS_SPEF) $spef
    puts "views: wrote $spef from $::env(LAYOUT_VIEWS_SPEF)"
    exit
}
read_spef -corner $corner $spef
set ::clock_tree_built 1

# Write the stand-alone constraints of one mode
if {$view ne "lib"} {
    set mode [string range $view 4 end]
    source [file join [file dirname [info script]] standalone_sdc.tcl]
    exit
}

# Drop the driving cells from the constraints
# The model would otherwise count the clock port's driver into every arc, and the top adds its own.
set handle [open $sdc_file r]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
set view_sdc $views_dir/${process}_constraints.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "views: [expr {[llength [split $text "\n"]] - [llength $kept]}] set_driving_cell lines left out of $view_sdc"

# Time the routed layout behind its tree
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Write the timing view
set lib $views_dir/${design}_$process.lib
write_timing_model -corner $corner -library_name ${design}_$process $lib

# Mark the view as an estimate where it rests on the memories
# Their Liberty has a typical corner only, which the constraints derate by 10% at every corner.
set handle [open $lib r]
set text [read $handle]
close $handle
set note "Estimate: arcs through [join $macro_masters { and }] use their typical-only timing, derated by\
    [expr {round(100 * $derate_typical_only)}]% early and late."
if {[regsub {\n(\s*)comment\s*:\s*"[^"]*"\s*;} $text "\n\\1comment : \"$note\";" text] != 1} {
    error "views: $lib has no comment attribute in its header to mark as an estimate"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
retitle $lib "/* hallway_ftb timing view at $process, written by make layout-views from the final layout */" {^/\*.*\*/\s*$}
puts "views: wrote $lib"
