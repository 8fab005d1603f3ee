# A pair of spare inverters cut into the D net of the 8b/10b decoder's table_value_q[5]: the register takes
# the same value through both inverters. Each line takes the free inverter spare nearest to what it joins.
spare      trial_first   spare_g*_inv*  A=d:u_decoder.table_value_q[5]  Y=eco_trial_middle
spare      trial_second  spare_g*_inv*  A=eco_trial_middle  Y=eco_trial_d
reconnect  u_decoder.table_value_q[5]  D=eco_trial_d
