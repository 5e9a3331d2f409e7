# the functional constraints with an exception on a pin that no level has
source constraints/mvc_top_func.sdc
set_false_path -from [get_pins u_window0/u_missing.q_reg/Q]
