# Abstract with M9 closed over the supply pins
$1 == "SIZE" { width = $2; height = $4 }
/^  OBS$/ { inside = 1 }
inside && /^  END$/ { print "    LAYER M9 ;"; print "     RECT  0 0 " width " " height " ;"; inside = 0 }
{ print }
