# Abstract without l2_ready
/^  PIN l2_ready$/ { inside = 1 }
!inside { print }
/^  END l2_ready$/ { inside = 0 }
