# Abstract with dp_req_valid moved 0.864 um east along the north edge
/^  PIN dp_req_valid$/ { inside = 1 }
inside && $1 == "RECT" { $2 += 0.864; $4 += 0.864 }
/^  END dp_req_valid$/ { inside = 0 }
{ print }
