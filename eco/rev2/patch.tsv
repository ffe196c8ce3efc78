# Revision 2 patch on the base netlist
#
# net NAME PIN: a net of the base, found by a pin that it connects
# cell NAME TYPE [CLOCK] PIN=NET ... [near=NET]: a patch cell, bound to a spare of that type (and
#   clock), whose output net takes the cell's name unless its output pin is given; near= aims it at
#   the pin that names a base net, and otherwise it is aimed at the cells and nets that it connects
# move PIN NET: a base pin taken off its net and put on a patch net
# rename CELL NAME: the instance name that a bound spare flop takes

# Read decode of config_port, as synthesis left it
net select        _133468_/Y
net low_id        _114852_/Y
net low_status    _114866_/Y
net middle_zero   _114854_/Y
net high_zero     _114862_/Y
net rdata0_old    u_config_port.rdata_q[0]$_SDFFE_PP0P_/D
net rdata1_old    u_config_port.rdata_q[1]$_SDFFE_PP0P_/D
net rdata3_old    u_config_port.rdata_q[3]$_SDFFE_PP0P_/D
net rdata4_old    u_config_port.rdata_q[4]$_SDFFE_PP0P_/D

# Held job done pulse, core reset and the flags of the finished job
net done_q_n      u_config_port.job_done_q$_SDFF_PP0_/QN
net error_q_n     u_config_port.job_done_error_q$_SDFF_PP0_/QN
net core_reset    _154737_/B
net one_q_n       u_result_packer.one_q$_SDFFE_PP0P_/QN
net packer_error_n u_result_packer.error_q$_SDFFE_PP0P_/QN

# Capture the flags with the held job done pulse
# The reset enters on both sides of the mux, through a buffer beside the
# reset net's gate that isolates the tap. rst_n reaches that gate late in its
# 340 ps budget, so the kept value's loop stands there with the spare flops.
# The packer's is-one flag is formed beside the packer and crosses to them
# through a buffer, because a NOR2xp33 over that wire broke the slew limit.
cell reset_copy         buffer    A=core_reset near=core_reset
cell reset_off          inverter  A=reset_copy
cell done               inverter  A=done_q_n
cell packer_error       inverter  A=packer_error_n
cell one_ok             nor       A=one_q_n B=packer_error
cell one_ok_copy        buffer    A=one_ok near=one_q_n
cell last_is_one_new_n  nand      A=reset_off B=one_ok_copy
cell job_error          inverter  A=error_q_n
cell last_error_new_n   nand      A=reset_off B=job_error
cell last_is_one_keep   nor       A=reset_copy B=last_is_one_n
cell last_is_one_keep_n inverter  A=last_is_one_keep near=core_reset
cell last_is_one_d      oai       A1=done A2=last_is_one_keep_n B1=done_q_n B2=last_is_one_new_n near=core_reset
cell last_is_one        flop clk  D=last_is_one_d QN=last_is_one_n
cell last_error_keep    nor       A=reset_copy B=last_error_n
cell last_error_keep_n  inverter  A=last_error_keep near=core_reset
cell last_error_d       oai       A1=done A2=last_error_keep_n B1=done_q_n B2=last_error_new_n near=core_reset
cell last_error         flop clk  D=last_error_d QN=last_error_n
rename last_is_one u_config_port.last_is_one_q$_SDFFE_PP0P_
rename last_error  u_config_port.last_error_q$_SDFFE_PP0P_

# Read ID revision 2
cell id_select_n        nand      A=select B=low_id
cell upper_nonzero      nand      A=middle_zero B=high_zero
cell id_read            nor       A=id_select_n B=upper_nonzero
cell rdata0_old_n       inverter  A=rdata0_old
cell rdata0_d           nor       A=rdata0_old_n B=id_read
cell rdata1_old_n       inverter  A=rdata1_old
cell rdata1_d           oai       A1=id_select_n A2=upper_nonzero B1=rdata1_old_n B2=rdata1_old_n
move u_config_port.rdata_q[0]$_SDFFE_PP0P_/D rdata0_d
move u_config_port.rdata_q[1]$_SDFFE_PP0P_/D rdata1_d

# Read LAST_IS_ONE and LAST_ERROR in STATUS
cell status_select_n    nand      A=select B=low_status
cell status_read        nor       A=status_select_n B=upper_nonzero
cell status_read_n      inverter  A=status_read
cell rdata3_old_n       inverter  A=rdata3_old
cell rdata3_d           oai       A1=status_read_n A2=last_is_one_n B1=rdata3_old_n B2=rdata3_old_n
cell rdata4_old_n       inverter  A=rdata4_old
cell rdata4_d           oai       A1=status_read_n A2=last_error_n B1=rdata4_old_n B2=rdata4_old_n
move u_config_port.rdata_q[3]$_SDFFE_PP0P_/D rdata3_d
move u_config_port.rdata_q[4]$_SDFFE_PP0P_/D rdata4_d
