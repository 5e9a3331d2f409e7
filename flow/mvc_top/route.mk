# clock tree, for the stages after placement: IHP's fanout limit of 8 binds it too
export CTS_CLUSTER_SIZE = 8
# buffers 400 um apart on the trunk and sg13g2_buf_16 on clock nets over
# 400 um: at 200 um with sg13g2_buf_8 the partitions' clock pins sat 0.4 to
# 0.6 ns later (probe-3, runs tcts-r1 and tcts-r0)
export CTS_BUF_DISTANCE = 400
export CTS_CLUSTER_DIAMETER = 60
export MVC_CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export MVC_CTS_ROOT_BUFFER = sg13g2_buf_8
export MVC_CTS_LONG_NET = 400
export MVC_CTS_LONG_BUFFER = sg13g2_buf_16
# partition clock pins behind a buffer of their own
export MVC_CTS_PIN_BUFFER = sg13g2_buf_16
export MVC_CTS_PIN_BUFFERED = mvc_window clk_core
# surplus delay buffers out, partition pins counted with their insertion
export MVC_CTS_SPREAD = 0.25
export MVC_CTS_SPREAD_MACRO = mvc_window clk_core
export SKIP_CTS_REPAIR_TIMING = 1
# clock sinks over 150 um from their buffer get one beside them after the
# builder's tree, as the ECO's clock wire asks (flow/cts.tcl)
export MVC_CTS_CLOCK_WIRE = 150

# The global-route repair keeps 25% of slew and capacitance in hand, as
# the ECO's does: with 10%, top-t20's routed database held 381 slew and 179
# capacitance violations, whose 427 buffers the ECO then had to route in.
export GR_ELECTRICAL_MARGIN = 25

# routing: fill without decap cells
export FILL_MASTERS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# the clk_ctl divider and its bypass are hung on the clk_core tree after it is
# built, at the tap that brings clk_ctl's flops to the mean of clk_core's
export MVC_ROOT_CLOCK = clk_core
export MVC_ROOT_CLOCKED = u_clock_reset.u_ctl_divider.phase*/CLK u_clock_reset.u_ctl_divider.u_clock_mux/A1
export MVC_TAP_CLOCKS = clk_ctl clk_core
export MVC_BESIDE_ROOT_CLOCKED = u_clock_reset.u_ctl_divider.u_clock_mux
export MVC_TAP_REACH = 500
export MVC_TAP_BUFFER = sg13g2_buf_2
export MVC_TAP_CHAIN_MAX = 16
# a tap on the root hangs behind its own buffer beside the port
export MVC_TAP_ROOT_BUFFER = sg13g2_buf_4

# the repair on the routed database aims a little past sign-off
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
# the final route raised a line buffer's B_DOUT load to 78.5 fF against its
# 64 fF limit, 23% over what the last repair had seen (run top-t6)
export ECO_ELECTRICAL_MARGIN = 25
# SRAM outputs over 48 fF (their 64 fF limit less the same 25%) get a
# buffer beside the pin in the functional rounds at the slow corner: the
# last route left 70.94 fF at a line buffer's B_DOUT[22] (run top-t17c)
export ECO_MACRO_OUTPUT_MASTERS = RM_IHPSG13_*
export ECO_MACRO_OUTPUT_CAP = 48
export ECO_MACRO_OUTPUT_BUFFER = sg13g2_buf_4
export ECO_CLOCK_WIRE = 150

# clock balance on the extracted wires, ahead of the repair (flow/eco.tcl):
# the divider's tap chain grows until clk_ctl meets clk_core, and clk_mem
# and clk_vout are delayed at their ports to meet clk_core in shift
export ECO_TAP_BALANCE = sg13g2_buf_2
export ECO_SHIFT_BALANCED_CLOCKS = clk_mem clk_vout
export ECO_SHIFT_REFERENCE_CLOCK = clk_core
export ECO_SHIFT_BALANCE_CELLS = sg13g2_dlygate4sd3_1 sg13g2_buf_2
export ECO_BALANCE_CELLS_MAX = 40
# a coarse cell's delay at the slow corner, with room to spare
export ECO_BALANCE_COARSE_STEP = 0.75
# clock pins over this slew at the slow corner get a buffer beside them,
# one for each group within the reach
export ECO_CLOCK_PIN_SLEW = 0.15
export ECO_CLOCK_SLEW_REACH = 40

# hold buffers, in percent of the cells, that one repair may add
export MVC_HOLD_BUFFER_PERCENT = 3

# hold is repaired once the divider hangs on its tap of the clk_core tree
export MVC_REPAIR_HOLD = 1

# With both corners loaded, clk_ctl took the slow latency up to its divider
# at the fast corner too: after the tree the flow read setup -1.75 ns (at
# ctl_bvalid) and hold -3.00 ns, where sessions of one corner read +8.12 ns
# there and hold -0.47 ns slow, -0.24 ns fast (run cts-t4). Setup is
# repaired at the slow corner, and hold at the fast corner and then at the
# slow one, each corner in a session of its own.
export MVC_SETUP_CORNERS = slow
export MVC_HOLD_CORNERS = fast slow

# the routed database gets the ECO stage
export MVC_ECO = 1

# the ECO rounds edit one after another and are routed once at the end
export MVC_ECO_CHAIN = 1
# then a last functional round at the slow corner repairs setup and hold on
# the wires extracted from that route (the last route of top-t9 lost 0.2 ns
# of setup that no round saw)
export MVC_ECO_LAST_ROUND = func slow
# and aims past the route's loss there (flow/eco_round.tcl)
export ECO_LAST_SETUP_MARGIN = 0.2
# the ECO's routes keep the wires of nets whose pins stayed (flow/lib.tcl)
export MVC_ECO_KEEP_WIRES = 1
# drivers with more slew than this on paths short of setup are buffered
# before the setup repair (flow/lib.tcl)
export ECO_SETUP_BUFFER_SLEW = 0.5
export ECO_SETUP_BUFFER = sg13g2_buf_8
# functional hold is repaired against 0.2 ns of uncertainty on the
# forwarded clock, the SDC's 0.05 ns and 0.15 ns for the port nets that are
# routed again after the repair (flow/lib.tcl); with 0.1 ns for the route,
# output hold at ctl_rdata[15] still missed by 0.016 ns at the fast corner
# (run top-t15)
export ECO_HOLD_UNCERTAINTY = clk_ctl_out 0.2
# the weakest buffers are barred from the ECO (flow/lib.tcl)
export ECO_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
export ECO_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# drivers that repair_design leaves over their limits are sized up or buffered
export ECO_REPAIR_VIOLATORS = 1

# far clock sinks of the tap buffers get their new buffer beside the tap
export ECO_WEAK_CLOCK_DRIVERS = sg13g2_buf_2
export ECO_FORWARDED_CLOCKS = clk_ctl_out
# Taken from the leaf, clk_ctl_out still left before the clk_core registers'
# mean arrival in shift and missed output hold by 0.325, 0.237 and 0.174 ns
# at the slow, typical and fast corners (run top-t7). The bypass delay below
# brings most of that; one cell more keeps a margin. Two cells here (0.69 ns
# at the slow corner) broke functional output hold at ctl_rdata by 0.059 ns
# at the fast corner (run top-t8).
export ECO_FORWARDED_CLOCK_DELAY = sg13g2_dlygate4sd1_1

# the divider's bypass takes about the divider flop's clock-to-output and
# wire: 0.32 ns at the fast corner and 0.72 ns at the slow one (flow/eco.tcl)
export ECO_BYPASS_PIN = u_clock_reset.u_ctl_divider.u_clock_mux/A1
export ECO_BYPASS_DELAY = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1

# slew and capacitance are repaired in the shift rounds too, for the nets
# that only shift times (flow/eco_round.tcl): a fanout buffer drove 334.4 fF
# in shift at the slow corner, 300 fF allowed (run top-t17)
export ECO_SHIFT_ELECTRICAL = 1

# nets of functional paths this close to setup are kept from the shift
# rounds' hold repair (flow/lib.tcl)
export ECO_PROTECT_SETUP_SLACK = 0.5
# and the functional hold round at the fast corner keeps them too; a hold
# path still short gets this cell on its last net that is kept from no path
# near setup (flow/lib.tcl; top-t15 missed setup by 0.413 ns through two
# delay cells that the fast round put on the shared end of the paths into
# u_sequencer.data)
export ECO_BRANCH_HOLD_CELL = sg13g2_dlygate4sd1_1

# a last repair on the ECO's routed database, by sizing and hold cells only,
# at each corner in a session of its own (flow/eco_fix.tcl)
export ECO_FIX_CORNERS = slow fast
# registers within 0.3 ns of setup take a delay cell on their clock where
# hold and the paths after them leave 1.2 ns, the cell's 0.75 ns at the
# slow corner and more than the route took (flow/eco_fix.tcl): the route
# after the sizing of run eco-fix-1 took 0.29 ns from u_sequencer.data[10]
export ECO_FIX_CLOCK_DELAY = sg13g2_dlygate4sd3_1
export ECO_FIX_SKEW_SLACK = 0.3
export ECO_FIX_SKEW_ROOM = 1.2
