# Electrical ECO edits

# Repair slew on the scan-enable tree too, which case analysis hides from repair
repair_design -case_ports -slew_margin 10

# Buffer the core reset port, whose input buffer the routed database lacks
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets rst_core_n] \
    -buffer_name rst_core_n_input -net_name rst_core_n_buffered
