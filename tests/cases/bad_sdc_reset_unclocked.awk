# Stand-alone constraints without a clocked arrival at the reset pins
/^set_input_delay 0 -clock [a-z_]+ \[get_ports (rst_core_n|presetn)\]$/ { next }
{ print }
