# Abstract with one VSS strap missing
/^  PIN VSS$/ { inside = 1 }
inside && $1 == "RECT" && !dropped { dropped = 1; next }
/^  END VSS$/ { inside = 0 }
{ print }
