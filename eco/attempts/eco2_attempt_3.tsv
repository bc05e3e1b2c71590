# ECO 2, attempt 3: the term selected by the line cut, joined as in attempt 1
# Attempts 1 and 2 formed the term from the D-pin nets of override_push_q and override_pop_q, which
# arrive at 714 and 735 ps. Here the term is formed from the exit type before the line cut, and the cut
# selects it: a cut block has no final action, so the term is then the micro-buffer's own action.
# This loads the exit type and the cut at the head of the successor compare.
# kind	instance	pin	net

# micro-buffer exit: no push and no pop, as the inverted push and pop
tap	spare_15_nand_1	A	_018635_
tap	spare_15_nand_1	B	_018628_
drive	spare_15_nand_1	Y	eco2_micro_not_low_bits
join	spare_15_nor_1	A	eco2_micro_not_low_bits
tap	spare_15_nor_1	B	_018639_
drive	spare_15_nor_1	Y	eco2_micro_call_bits
join	spare_15_nand_2	A	eco2_micro_call_bits
tap	spare_15_nand_2	B	net9355
drive	spare_15_nand_2	Y	eco2_micro_not_push
tap	spare_15_nor_2	A	_018635_
tap	spare_15_nor_2	B	_018628_
drive	spare_15_nor_2	Y	eco2_micro_no_low_bits
tap	spare_15_aoi21_1	A1	net9355
tap	spare_15_aoi21_1	A2	_018639_
drive	spare_15_aoi21_1	Y	eco2_micro_not_hit_high_bit
join	spare_15_inverter_1	A	eco2_micro_not_hit_high_bit
drive	spare_15_inverter_1	Y	eco2_micro_hit_high_bit
join	spare_15_aoi22_1	A1	eco2_micro_no_low_bits
join	spare_15_aoi22_1	A2	eco2_micro_hit_high_bit
drive	spare_15_aoi22_1	Y	eco2_micro_not_pop
join	spare_15_mux	A1	eco2_micro_not_push
join	spare_15_mux	A2	eco2_micro_not_pop
drive	spare_15_mux	Y	eco2_micro_no_action

# exit type before the cut: a call, a return
tap	spare_05_nand_1	A	_018630_
tap	spare_05_nand_1	B	_018636_
drive	spare_05_nand_1	Y	eco2_exit_not_low_bits
join	spare_05_nor_1	A	eco2_exit_not_low_bits
tap	spare_05_nor_1	B	_018641_
drive	spare_05_nor_1	Y	eco2_exit_call
tap	spare_05_nand_2	A	_018641_
tap	spare_05_nand_2	B	net2335
drive	spare_05_nand_2	Y	eco2_exit_not_return
join	spare_05_inverter_2	A	eco2_exit_not_return
drive	spare_05_inverter_2	Y	eco2_exit_return

# uncut block: the actions differ, inverted
join	spare_05_oai22_1	A1	eco2_micro_not_push
join	spare_05_oai22_1	A2	eco2_exit_call
join	spare_05_oai22_1	B1	eco2_micro_not_pop
join	spare_05_oai22_1	B2	eco2_exit_return
drive	spare_05_oai22_1	Y	eco2_action_lost
join	spare_05_aoi22_1	A1	eco2_exit_call
join	spare_05_aoi22_1	A2	eco2_exit_call
join	spare_05_aoi22_1	B1	eco2_exit_return
join	spare_05_aoi22_1	B2	eco2_exit_return
drive	spare_05_aoi22_1	Y	eco2_exit_no_action
join	spare_05_strong_inverter_1	A	eco2_exit_no_action
drive	spare_05_strong_inverter_1	Y	eco2_exit_action
join	spare_05_aoi21_1	A1	eco2_micro_no_action
join	spare_05_aoi21_1	A2	eco2_exit_action
join	spare_05_aoi21_1	B	eco2_action_lost
drive	spare_05_aoi21_1	Y	eco2_uncut_action_same

# select by the line cut (_018619_ is high for an uncut block), then invert
tap	spare_05_mux_select	A	_018619_
tap	spare_05_mux	B2	_018619_
join	spare_05_mux	A1	eco2_micro_no_action
join	spare_05_mux	B1	eco2_uncut_action_same
drive	spare_05_mux	Y	eco2_action_same
join	spare_05_oai21_1	A1	eco2_action_same
join	spare_05_oai21_1	A2	eco2_action_same
join	spare_05_oai21_1	B	eco2_action_same
drive	spare_05_oai21_1	Y	eco2_action_differs

# join: _035935_ and no difference of action
tap	spare_05_inverter_1	A	_035935_
drive	spare_05_inverter_1	Y	eco2_compare_differs
join	spare_05_nor_2	A	eco2_compare_differs
join	spare_05_nor_2	B	eco2_action_differs
drive	spare_05_nor_2	Y	eco2_compare_same
cut	_068984_	B	eco2_compare_same
