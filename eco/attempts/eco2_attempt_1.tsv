# ECO 2, attempt 1: the term in two groups, joined at the successor compare's _035935_
# Group 15 forms the micro-buffer exit's push and pop from the L4 block register, group 05 forms the term
# from the D-pin nets of override_push_q and override_pop_q and joins it. The term is
# ~((mp & fp) | (mo & fo) | (~mp & ~mo & ~fp & ~fo)), since a call and a return exclude each other on
# both sides. _035935_ is high when one part of the compare finds no difference, and every copy of the
# override reads it through the AND3 _068984_, so it is held low when the term is high.
# kind	instance	pin	net

# micro-buffer exit is a call: hit, exit 3
tap	spare_15_nand_1	A	_018635_
tap	spare_15_nand_1	B	_018628_
drive	spare_15_nand_1	Y	eco2_micro_not_low_bits
join	spare_15_nor_1	A	eco2_micro_not_low_bits
tap	spare_15_nor_1	B	_018639_
drive	spare_15_nor_1	Y	eco2_micro_call_bits
join	spare_15_inverter_1	A	eco2_micro_call_bits
drive	spare_15_inverter_1	Y	eco2_micro_not_call_bits
join	spare_15_oai22_1	A1	eco2_micro_not_call_bits
tap	spare_15_oai22_1	A2	net9354
join	spare_15_oai22_1	B1	eco2_micro_not_call_bits
tap	spare_15_oai22_1	B2	net9354
drive	spare_15_oai22_1	Y	eco2_micro_push

# micro-buffer exit is a return: hit, exit 4
tap	spare_15_nor_2	A	_018635_
tap	spare_15_nor_2	B	_018628_
drive	spare_15_nor_2	Y	eco2_micro_no_low_bits
join	spare_15_nand_2	A	eco2_micro_no_low_bits
tap	spare_15_nand_2	B	_018639_
drive	spare_15_nand_2	Y	eco2_micro_not_return_bits
join	spare_15_aoi22_1	A1	eco2_micro_not_return_bits
join	spare_15_aoi22_1	A2	eco2_micro_not_return_bits
tap	spare_15_aoi22_1	B1	net9354
tap	spare_15_aoi22_1	B2	net9354
drive	spare_15_aoi22_1	Y	eco2_micro_pop

# micro-buffer exit has no stack action
join	spare_15_aoi21_1	A1	eco2_micro_push
join	spare_15_aoi21_1	A2	eco2_micro_push
join	spare_15_aoi21_1	B	eco2_micro_pop
drive	spare_15_aoi21_1	Y	eco2_micro_no_action

# final exit has no stack action
tap	spare_05_nor_1	A	_050710_
tap	spare_05_nor_1	B	_050711_
drive	spare_05_nor_1	Y	eco2_final_no_action

# both push or both pop
join	spare_05_mux	A1	eco2_micro_push
tap	spare_05_mux	A2	_050710_
join	spare_05_mux	B1	eco2_micro_pop
tap	spare_05_mux	B2	_050711_
drive	spare_05_mux	Y	eco2_same_action

# term: the actions differ
join	spare_05_aoi21_1	A1	eco2_micro_no_action
join	spare_05_aoi21_1	A2	eco2_final_no_action
join	spare_05_aoi21_1	B	eco2_same_action
drive	spare_05_aoi21_1	Y	eco2_action_differs

# join: _035935_ and no difference of action
tap	spare_05_inverter_1	A	_035935_
drive	spare_05_inverter_1	Y	eco2_compare_differs
join	spare_05_nor_2	A	eco2_compare_differs
join	spare_05_nor_2	B	eco2_action_differs
drive	spare_05_nor_2	Y	eco2_compare_same
cut	_068984_	B	eco2_compare_same
