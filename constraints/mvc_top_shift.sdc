create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_mem -period 40.0 [get_ports clk_mem]
create_clock -name clk_vout -period 40.0 [get_ports clk_vout]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: divider and reset synchronizers bypassed, clock gates open;
# scan_en stays free, so that shift and capture paths are both timed
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset high in test mode. rst_ctl_n alone is set so
# here: its bypass reaches the reset pin of every clk_ctl register, whose
# shift clock comes through the clk_ctl tree after clk_core's registers, and
# a reset edge that the protocol never gives would be held to clk_core's
# port skew.
set_case_analysis 1 [get_ports rst_ctl_n]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set memory [at_mean_arrival clk_mem]
set video [at_mean_arrival clk_vout]

# the tester drives every port from one 25 MHz clock
set memory_inputs [get_ports mem_* -filter "direction == input"]
set_input_delay {*}$memory -max 10.0 $memory_inputs
set_input_delay {*}$memory -min 0.0 $memory_inputs
set_output_delay {*}$memory -max 10.0 [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$memory -min 0.0 [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$video -max 10.0 [get_ports vout_*]
set_output_delay {*}$video -min 0.0 [get_ports vout_*]

set other_inputs [get_ports * -filter "direction == input && name !~ mem_* && name !~ clk_*"]
set_input_delay {*}$core -max 10.0 $other_inputs
set_input_delay {*}$core -min 0.0 $other_inputs

# The bypassed clk_ctl leaves on clk_ctl_out within the same budget as any
# output, so it is taken from a clk_ctl leaf near its port (flow/eco.tcl):
# from the middle of the tree it left 1.40 ns before the registers' mean
# arrival at the slow corner and missed output hold (run top-t6).
set other_outputs [get_ports * -filter "direction == output && name !~ mem_* && name !~ vout_*"]
set_output_delay {*}$core -max 10.0 $other_outputs
set_output_delay {*}$core -min 0.0 $other_outputs
