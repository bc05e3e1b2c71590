# Abstract and timing views

# Each corner's timing view comes from a session with that corner alone: with two loaded, the fast
# view would take the slow corner's clock-to-output. So this script reads its own libraries.
source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set step $::env(LAYOUT_STEP)
set views_dir $layout_dir/views
file mkdir $views_dir

# Write the abstract
if {$step eq "abstract"} {
    puts "views: reading $layout_dir/6_final.odb"
    read_db $layout_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote $views_dir/$design.lef"
    exit
}
if {![dict exists $corners $step]} {
    error "views: LAYOUT_STEP is $step, neither abstract nor one of the corners [dict keys $corners]"
}

# Read the one corner's libraries, standard cells first so that times stay in ps
set corner $step
set process [dict get $corners $corner]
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
puts "views: reading $layout_dir/6_final.odb"
read_db $layout_dir/6_final.odb

# Drop the driving cells from the constraints
# The model would otherwise count the clock port's driver into every arc, and the top adds its own.
set handle [open $sdc_file r]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
set view_sdc $views_dir/${corner}_constraints.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "views: [expr {[llength [split $text "\n"]] - [llength $kept]}] set_driving_cell lines left out of $view_sdc"

# Time the routed layout behind its tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $layout_dir/6_final_$corner.spef

# Write the timing view
set view $views_dir/${design}_$process.lib
write_timing_model -corner $corner -library_name ${design}_$process $view
puts "views: wrote $view"
