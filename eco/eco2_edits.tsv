# ECO 2: the override on a return-stack action difference, as new cells beside the override check
# Three metal-only edits on the spare cells missed setup (eco/attempts), so the term is made of new cells
# placed beside the nets they read. The term is ~((mp & fp) | (mo & fo) | (~mp & ~mo & ~fp & ~fo)), where
# mp and mo are the push and pop of the micro-buffer exit read in L1 and fp and fo those of the final
# exit, since a call and a return exclude each other on both sides. fp and fo are formed again beside the
# join from the inputs of the gates that drive the D pins of override_push_q and override_pop_q, because
# those RVT gates drive 30 um of wire and reach their flops about 60 ps after their inputs settle. _035935_ is high when one part of the compare finds no difference, and every copy
# of the override reads it through the AND3 _068984_, so the AND2 holds it low when the term is high.
# kind	instance	pin or master	net or neighbour

# new cells
add	eco2_micro_call_gate	AND3x1_ASAP7_75t_SL	_051692_
add	eco2_micro_push_gate	AND2x2_ASAP7_75t_SL	_051692_
add	eco2_micro_pop_gate	AND3x1_ASAP7_75t_SL	_051696_
add	eco2_micro_no_action_gate	NOR2x1_ASAP7_75t_SL	_051696_
add	eco2_final_push_gate	AND3x1_ASAP7_75t_SL	remap20771
add	eco2_final_pop_gate	AND2x2_ASAP7_75t_SL	remap20771
add	eco2_final_no_action_gate	NOR2x1_ASAP7_75t_SL	remap20771
add	eco2_action_same_gate	AO222x2_ASAP7_75t_SL	_083591_
add	eco2_compare_same_gate	AND2x2_ASAP7_75t_SL	remap20771

# micro-buffer exit is a call: hit, exit 3
tap	eco2_micro_call_gate	A	_018635_
tap	eco2_micro_call_gate	B	_018628_
tap	eco2_micro_call_gate	C	_000389_
drive	eco2_micro_call_gate	Y	eco2_micro_call_bits
join	eco2_micro_push_gate	A	eco2_micro_call_bits
tap	eco2_micro_push_gate	B	net9355
drive	eco2_micro_push_gate	Y	eco2_micro_push

# micro-buffer exit is a return: hit, exit 4 (_018654_ is high when exit bits 0 and 1 are low)
tap	eco2_micro_pop_gate	A	_018639_
tap	eco2_micro_pop_gate	B	_018654_
tap	eco2_micro_pop_gate	C	net9355
drive	eco2_micro_pop_gate	Y	eco2_micro_pop

# final exit is a call or a return, as _083591_ and _083592_ find it for override_push_q and override_pop_q
tap	eco2_final_push_gate	A	_018631_
tap	eco2_final_push_gate	B	_018636_
tap	eco2_final_push_gate	C	_018642_
drive	eco2_final_push_gate	Y	eco2_final_push
tap	eco2_final_pop_gate	A	net2335
tap	eco2_final_pop_gate	B	_018643_
drive	eco2_final_pop_gate	Y	eco2_final_pop

# neither
join	eco2_micro_no_action_gate	A	eco2_micro_push
join	eco2_micro_no_action_gate	B	eco2_micro_pop
drive	eco2_micro_no_action_gate	Y	eco2_micro_no_action
join	eco2_final_no_action_gate	A	eco2_final_push
join	eco2_final_no_action_gate	B	eco2_final_pop
drive	eco2_final_no_action_gate	Y	eco2_final_no_action

# the same action on both sides
join	eco2_action_same_gate	A1	eco2_micro_push
join	eco2_action_same_gate	A2	eco2_final_push
join	eco2_action_same_gate	B1	eco2_micro_pop
join	eco2_action_same_gate	B2	eco2_final_pop
join	eco2_action_same_gate	C1	eco2_micro_no_action
join	eco2_action_same_gate	C2	eco2_final_no_action
drive	eco2_action_same_gate	Y	eco2_action_same

# join: _035935_ and no difference of action
tap	eco2_compare_same_gate	A	_035935_
join	eco2_compare_same_gate	B	eco2_action_same
drive	eco2_compare_same_gate	Y	eco2_compare_same
cut	_068984_	B	eco2_compare_same
