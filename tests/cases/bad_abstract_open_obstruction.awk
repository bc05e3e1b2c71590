# Abstract with M3 open
/^  OBS$/ { inside = 1 }
inside && $1 == "LAYER" { skip = ($2 == "M3") }
/^  END$/ { inside = 0; skip = 0 }
!skip { print }
