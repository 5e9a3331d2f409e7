create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# functional mode: clock gates free to close
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops take their data input
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# timing views are written without a driver, so that the top does not count it twice
if {![info exists ::mvc_view] || !$::mvc_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# every port is a register of the top on clk_core, so the period is shared:
# 40% of it for the top's clock-to-output and wiring on each side, the rest
# for the path inside the window
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 3.333 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 3.333 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
