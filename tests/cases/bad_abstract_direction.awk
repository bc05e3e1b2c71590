# Abstract with l2_valid as an input
/^  PIN l2_valid$/ { inside = 1 }
inside && $1 == "DIRECTION" { sub(/OUTPUT/, "INPUT") }
/^  END l2_valid$/ { inside = 0 }
{ print }
