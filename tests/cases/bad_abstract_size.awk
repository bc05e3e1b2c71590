# Abstract one site narrower than the die
$1 == "SIZE" { $2 -= 0.054 }
{ print }
