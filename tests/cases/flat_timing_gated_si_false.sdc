source build/handoff/nabarlek_seq/nabarlek_seq_shift_ff.sdc

# One lane skid register's scan input is cut, so a data pin of a register
# behind a gate held off while shifting ends no timed path.
set_false_path -to [get_pins {g_lane[0].u_lane.skid_word[0]_reg/SI}]
