# Parasitics of a routed stage, extracted as sign-off extracts them

# The layout tool's own extractor reads about 11% more capacitance than OpenROAD's from the same
# rules (run 8's record), so the stages after routing time on this extraction and close to
# sign-off's figure. The kit has one set of rules, so one extraction serves both corners.
source [file join [file dirname [info script]] config.tcl]
set stage $::env(EXTRACT_STAGE)
set out_dir $::env(EXTRACT_DIR)
file mkdir $out_dir

# Read the stage's layout
read_lef $tech_lef
foreach {suffix tag} $vt_flavours {
    read_lef [format $cell_lef_pattern $tag]
}
foreach master $macro_masters {
    read_lef $kit_dir/lef/$master.lef
}
puts "extract: reading $layout_dir/$stage.def"
read_def $layout_dir/$stage.def

# Give each cut layer the resistance that sign-off gives it
set tech [ord::get_db_tech]
dict for {layer ohms} $ir_layer_resistance {
    if {[string match V* $layer]} {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Extract with the kit's rules and write one file for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/SS.spef
file copy -force $out_dir/SS.spef $out_dir/FF.spef
puts "extract: wrote $out_dir/SS.spef and FF.spef from $stage"
