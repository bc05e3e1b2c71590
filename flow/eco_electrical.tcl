# Electrical ECO edits

# Repair slew with a wide margin, the scan-enable tree too, which case analysis hides from
# repair: at 10% the layout tool saw 1 of the 13 pins that sign-off finds over the limit
repair_design -case_ports -slew_margin 30

# Buffer the core reset port, whose input buffer the routed database lacks
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets rst_core_n] \
    -buffer_name rst_core_n_input -net_name rst_core_n_buffered
