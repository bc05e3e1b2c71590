# ECO 2, attempt 2: one gate at the join, on the compare's _035945_, and a shallower micro-buffer decode
# Attempt 1 lost 85 ps on the join alone (an inverter and a NOR2 on _035935_) and 80 ps on the five gates
# of the micro-buffer decode. Here group 05's AO22, with its second product tied low, ands _035945_
# with the inverted term, and group 15's AO22 ands the call bits with the hit, which saves a level.
# kind	instance	pin	net

# micro-buffer exit is a call: hit, exit 3
tap	spare_15_nand_1	A	_018635_
tap	spare_15_nand_1	B	_018628_
drive	spare_15_nand_1	Y	eco2_micro_not_low_bits
join	spare_15_nor_1	A	eco2_micro_not_low_bits
tap	spare_15_nor_1	B	_018639_
drive	spare_15_nor_1	Y	eco2_micro_call_bits
join	spare_15_mux	A1	eco2_micro_call_bits
tap	spare_15_mux	A2	net9355
drive	spare_15_mux	Y	eco2_micro_push

# micro-buffer exit is a return: hit, exit 4
tap	spare_15_nor_2	A	_018635_
tap	spare_15_nor_2	B	_018628_
drive	spare_15_nor_2	Y	eco2_micro_no_low_bits
join	spare_15_nand_2	A	eco2_micro_no_low_bits
tap	spare_15_nand_2	B	_018639_
drive	spare_15_nand_2	Y	eco2_micro_not_return_bits
join	spare_15_oai22_1	A1	eco2_micro_not_return_bits
tap	spare_15_oai22_1	A2	net9354
join	spare_15_oai22_1	B1	eco2_micro_not_return_bits
tap	spare_15_oai22_1	B2	net9354
drive	spare_15_oai22_1	Y	eco2_micro_pop

# micro-buffer exit has no stack action
join	spare_15_aoi21_1	A1	eco2_micro_push
join	spare_15_aoi21_1	A2	eco2_micro_push
join	spare_15_aoi21_1	B	eco2_micro_pop
drive	spare_15_aoi21_1	Y	eco2_micro_no_action

# final exit has no stack action
tap	spare_05_nor_1	A	_050710_
tap	spare_05_nor_1	B	_050711_
drive	spare_05_nor_1	Y	eco2_final_no_action

# both push or both pop, as two NAND2 levels
join	spare_05_nand_1	A	eco2_micro_push
tap	spare_05_nand_1	B	_050710_
drive	spare_05_nand_1	Y	eco2_not_both_push
join	spare_05_nand_2	A	eco2_micro_pop
tap	spare_05_nand_2	B	_050711_
drive	spare_05_nand_2	Y	eco2_not_both_pop
join	spare_05_oai21_1	A1	eco2_not_both_push
join	spare_05_oai21_1	B	eco2_not_both_pop
drive	spare_05_oai21_1	Y	eco2_same_action

# term: the actions differ, and its inverse
join	spare_05_aoi21_1	A1	eco2_micro_no_action
join	spare_05_aoi21_1	A2	eco2_final_no_action
join	spare_05_aoi21_1	B	eco2_same_action
drive	spare_05_aoi21_1	Y	eco2_action_differs
join	spare_05_inverter_1	A	eco2_action_differs
drive	spare_05_inverter_1	Y	eco2_action_same

# join: _035945_ and no difference of action
tap	spare_05_mux	A1	_035945_
join	spare_05_mux	A2	eco2_action_same
drive	spare_05_mux	Y	eco2_compare_same
cut	_068985_	B	eco2_compare_same
cut	remap10738	A	eco2_compare_same
cut	remap11576	A3	eco2_compare_same
cut	remap21130	A	eco2_compare_same
