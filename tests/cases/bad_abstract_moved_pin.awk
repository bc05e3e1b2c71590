# Abstract with clk_core moved north
/^  PIN clk_core$/ { inside = 1 }
inside && $1 == "RECT" { $3 += 0.5; $5 += 0.5 }
/^  END clk_core$/ { inside = 0 }
{ print }
