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

# Show cells, macros and pins; leave out the power mesh and the track grid
set options {}
foreach {control value} {
    Layers/* false
    Layers/M1 true
    Layers/M4 true
    Layers/M5 true
    Nets/Power false
    Nets/Ground false
    Tracks/Pref false
    Tracks/Non\ Pref false
    Misc/Scale\ bar true
} {
    lappend options -display_option [list $control $value]
}

puts "image: writing $image_file"
save_image -width 2400 {*}$options $image_file
