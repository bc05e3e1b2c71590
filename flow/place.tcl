# Placement and timing repair

source [file join [file dirname [info script]] setup.tcl]

switch $::env(LAYOUT_STEP) {
    global {
        # Place before stitching, so that the chains can follow the placement
        load_stage 3_scan_swap
        global_placement -timing_driven -routability_driven -density $place_density
        save_stage 3_global_place
    }
    detail {
        # Buffer the ports, repair slew and load, then legalize
        load_stage 3_scan_stitch
        estimate_parasitics -placement
        buffer_ports -inputs -outputs
        repair_design
        detailed_placement
        check_placement
        save_stage 3_place
    }
    repair {
        # Repair setup at the slow corner, then legalize again
        load_stage 3_place
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $setup_margin
        detailed_placement
        check_placement
        save_stage 3_repair

        # Estimate congestion by a global route that is not kept
        global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_repair_congestion.rpt
    }
    default {
        error "place: unknown step $::env(LAYOUT_STEP)"
    }
}
