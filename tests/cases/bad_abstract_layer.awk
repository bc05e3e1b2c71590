# Abstract with dp_req_valid on M6
/^  PIN dp_req_valid$/ { inside = 1 }
inside && $1 == "LAYER" { sub(/M5/, "M6") }
/^  END dp_req_valid$/ { inside = 0 }
{ print }
