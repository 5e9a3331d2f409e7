create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# the divider's output mux, not its register, so the tree builder and the timer agree on the source
create_generated_clock -name clk_ctl -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_reset.u_ctl_divider.u_clock_mux/X]
set_clock_uncertainty -setup 0.5 [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl]

# the forwarded clock that the host times every ctl_ port against
create_generated_clock -name clk_ctl_out -source [get_pins u_clock_reset.u_ctl_divider.u_clock_mux/X] \
  -divide_by 1 [get_ports clk_ctl_out]
set_clock_uncertainty -setup 0.5 [get_clocks clk_ctl_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl_out]

create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.3 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

create_clock -name clk_vout -period 13.468 [get_ports clk_vout]
set_clock_uncertainty -setup 0.404 [get_clocks clk_vout]
set_clock_uncertainty -hold 0.05 [get_clocks clk_vout]

# functional mode: divider and reset synchronizers in use, clock gates free to close
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops take their data input
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# memory port
set memory [at_mean_arrival clk_mem]
set_input_delay {*}$memory -max 5.0 [get_ports mem_* -filter "direction == input"]
set_input_delay {*}$memory -min 0.0 [get_ports mem_* -filter "direction == input"]
set_output_delay {*}$memory -max 4.5 [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$memory -min 0.0 [get_ports mem_* -filter "direction == output"]

# control port, against the forwarded clock at its pin
set_input_delay -clock clk_ctl_out -max 6.7 [get_ports ctl_* -filter "direction == input"]
set_input_delay -clock clk_ctl_out -min 0.0 [get_ports ctl_* -filter "direction == input"]
set_output_delay -clock clk_ctl_out -max 6.7 [get_ports ctl_* -filter "direction == output"]
set_output_delay -clock clk_ctl_out -min 0.0 [get_ports ctl_* -filter "direction == output"]

# the forwarded clock's own pin: the edge reaches it within the clk_ctl period
# that makes it, so that check_setup has no unconstrained output
set_output_delay -clock clk_ctl -max 0.0 [get_ports clk_ctl_out]
set_output_delay -clock clk_ctl -min 0.0 [get_ports clk_ctl_out]

# video output
set video [at_mean_arrival clk_vout]
set_output_delay {*}$video -max 5.368 [get_ports vout_*]
set_output_delay {*}$video -min -0.5 [get_ports vout_*]

# crossings between clk_core and clk_mem: Gray pointers and held FIFO words,
# bounded by one clk_core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
# crossings from clk_mem to clk_core, bounded alike
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
# crossings between clk_core and clk_mem have no common edge for hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
# crossings between clk_mem and clk_core have no common edge for hold
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]

# crossings between clk_core and clk_vout: line request and report toggles
# with their line numbers held, bounded by one clk_core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_vout]
# crossings from clk_vout to clk_core, bounded alike
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_vout] -to [get_clocks clk_core]
# crossings between clk_core and clk_vout have no common edge for hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_vout]
# crossings between clk_vout and clk_core have no common edge for hold
set_false_path -hold -from [get_clocks clk_vout] -to [get_clocks clk_core]

# VIDEO registers into their clk_vout stage copy, the VIDEO write toggle and
# the compositor enable into their synchronizers, bounded by one clk_vout period
set_max_delay 13.468 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_vout]
# clk_ctl and clk_vout have no common edge for hold
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_vout]

# Scan ports have no budget at speed and are timed like the window's ports
# so that no endpoint is left unconstrained. Chains 0 to 2 start at clk_mem
# flops (SCAN_DOMAIN_ORDER puts clk_mem first), so their scan data is timed
# against clk_mem: against clk_core the crossing bound above, which ignores
# clock latency, left the input delay alone over it (top-t14).
set chain_heads {scan_in[0] scan_in[1] scan_in[2]}
set scan_data {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ni $chain_heads} {
    lappend scan_data $port
  }
}
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.333 $scan_data
set_input_delay {*}$core -min 0.0 $scan_data
set_input_delay {*}$memory -max 3.333 [get_ports $chain_heads]
set_input_delay {*}$memory -min 0.0 [get_ports $chain_heads]
set_output_delay {*}$core -max 3.333 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets: asynchronous, so they arrive at the clock edge and are bounded below
set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n rst_ctl_n}]
set_input_delay -clock clk_mem 0.0 [get_ports rst_mem_n]
set_input_delay -clock clk_vout 0.0 [get_ports rst_vout_n]

# asynchronous resets reach only their synchronizers in this mode, within a
# period of the clock that takes them
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
# asynchronous resets reach only their synchronizers in this mode, within a
# period of the clock that takes them
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_mem_n]
# asynchronous resets reach only their synchronizers in this mode, within a
# period of the clock that takes them
set_max_delay 13.468 -ignore_clock_latency -from [get_ports rst_vout_n]
# asynchronous resets have no clock edge to hold against
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n rst_mem_n rst_vout_n}]
