# Stand-alone constraints with the -max output delays counted from the early arrival
$1 == "set_output_delay" && $4 == "-max" { $5 = sprintf("%.1f", $5 + 50.5) }
{ print }
