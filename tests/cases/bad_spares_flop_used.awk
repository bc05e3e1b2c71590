# Take a spare flop's scan input off its tie net
/^NETS / { in_nets = 1 }
in_nets && !moved && /\( spare_01_flop_1 SI \)/ { sub(/ \( spare_01_flop_1 SI \)/, ""); moved = 1 }
{ print }
