# Abstract without scan_out[15]
/^  PIN scan_out\[15\]$/ { skip = 1 }
!skip { print }
/^  END scan_out\[15\]$/ { skip = 0 }
