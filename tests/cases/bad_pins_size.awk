# Abstract with scan_in[0] twice as deep into the block
/^  PIN scan_in\[0\]$/ { inside = 1 }
inside && $1 == "RECT" { $4 = 2 * $4 }
/^  END scan_in\[0\]$/ { inside = 0 }
{ print }
