# clock tree, for the stages after placement: IHP's fanout limit of 8 binds it too
export CTS_CLUSTER_SIZE = 8
# Buffers 400 um apart on the tree's trunks: against 200 um the 128-bit
# words lose one or two buffers above their clock gates and one below, and
# their flops sit 0.2 ns earlier, though the latest flop only moved once the
# builder's padding was trimmed (probe-2, runs cts-p1 and cts-p13). At 100 um the
# flops sat 0.4 ns later for 700 more clock buffers.
export CTS_BUF_DISTANCE = 400
export CTS_CLUSTER_DIAMETER = 60
export MVC_CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export MVC_CTS_ROOT_BUFFER = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export MVC_CTS_LONG_NET = 400
export MVC_CTS_LONG_BUFFER = sg13g2_buf_16
# Delay buffers come out while the clock pins below them stay within 0.3 ns
# of the latest pin. The 5% derates add 0.2 to 0.3 ns to that at the slow
# corner: at 0.35 ns the falling-edge skew read 0.63 ns (probe-2, run cts-p15).
export MVC_CTS_SPREAD = 0.30

# Below each clock gate and each stand-in the flow builds the tree itself
# (flow/cts.tcl): leaves of eight flops at most spanning 140 um at most, so
# that every flop stands within the ECO's 150 um of its leaf, middles of
# eight leaves, and a root beside the gate, which moves to the centre of its
# flops. The root clock's own flops go in groups of 32 within 200 um behind
# a sg13g2_buf_2, the SRAMs one each (run cts-s1).
export MVC_CTS_GATE_REACH = 140
export MVC_CTS_GATE_BUFFER = sg13g2_buf_8
export MVC_CTS_GATE_STAND_IN = sg13g2_buf_2 200 32
# Groups more than 0.12 ns earlier than the latest take a sg13g2_buf_4 ahead
# of their root, then their root takes another size, until each is within
# 0.04 ns of the latest.
export MVC_CTS_GATE_PAD = sg13g2_buf_4 0.12
export MVC_CTS_GATE_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export MVC_CTS_GATE_TOLERANCE = 0.04
# a sg13g2_buf_16 beside the clock pin drives the wire to the tree's root
export MVC_CTS_TRUNK = sg13g2_buf_16 800
# and each of the tree's top buffers has a chain of sg13g2_buf_16 of its
# own from there, 800 um apart
export MVC_CTS_BRANCH = sg13g2_buf_16 800

# Each clock gate is copied for every cluster of up to eight leaves within
# 400 um, so that a gate's root drives its leaves without middle buffers,
# and the root clock's flops take a stand-in for each such cluster.
export MVC_CTS_GATE_CLONE = 400
# The flow's own tree replaces the builder's: sg13g2_buf_16 over groups
# within 400 um, then over groups of eight wherever they lie.
export MVC_CTS_TREE = sg13g2_buf_16 400 sg13g2_buf_16 0
# Groups later than nine in ten of the others take larger roots, and the
# rest are padded up to those.
export MVC_CTS_GATE_TARGET = 0.9

# routing: fill without decap cells
export FILL_MASTERS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# no register is clocked from the root
export MVC_ROOT_CLOCK = clk_core
export MVC_ROOT_CLOCKED =
export MVC_BESIDE_ROOT_CLOCKED =

# The repair on the routed database aims past sign-off by what rerouting
# every wire moved the slack in run route-6 (setup 0.7 ns, hold 0.2 ns, and
# slew and capacitance by up to 30%). A hold margin of 0.2 ns ran into the
# 10% buffer cap on the scan paths, so hold aims at 0.1 ns. The setup
# margin was raised to 0.7 ns after eco-10 lost 0.6 to 0.9 ns at each
# reroute; the repair stopped short of it and the result was no better
# (run eco-12).
export ECO_SETUP_MARGIN = 0.7
export ECO_HOLD_MARGIN = 0.1
export ECO_ELECTRICAL_MARGIN = 30
export ECO_CLOCK_WIRE = 150
# SRAM outputs over 48 fF (their 64 fF limit at the slow corner less the
# electrical margin's 25%) get a buffer beside the pin in the functional
# rounds, as at the top: window-r2's sign-off read 64.95 fF at a field line
# buffer's A_DOUT[19], which no repair had looked at
export ECO_MACRO_OUTPUT_MASTERS = RM_IHPSG13_*
export ECO_MACRO_OUTPUT_CAP = 48
export ECO_MACRO_OUTPUT_BUFFER = sg13g2_buf_4

# hold buffers, in percent of the cells, that one repair may add
export MVC_HOLD_BUFFER_PERCENT = 10
export MVC_REPAIR_HOLD = 1

# the routed database gets the ECO stage
export MVC_ECO = 1

# the weakest buffer and the delay cells are barred from electrical and
# setup repair, and drivers that repair_design leaves over their limits are
# sized up or buffered (flow/lib.tcl)
export ECO_DONT_USE = sg13g2_buf_1
export ECO_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_REPAIR_VIOLATORS = 1
# slew and capacitance are repaired in the shift round too, for the nets
# that only shift times (flow/eco_round.tcl)
export ECO_SHIFT_ELECTRICAL = 1

# drivers with over 0.5 ns of slew on paths short of setup are buffered
# before the setup repair (flow/lib.tcl): eco-18 missed setup by 0.10 ns
# through a sg13g2_o21ai_1 on 102 fF of wire (1.54 ns of slew)
export ECO_SETUP_BUFFER_SLEW = 0.5
export ECO_SETUP_BUFFER = sg13g2_buf_8

# a last functional round repairs setup and hold on the wires that the
# shift round's route left, and keeps the wires of the nets it does not
# change (flow/eco_round.tcl): eco-19 missed setup by 0.071 ns at
# rd_stream[1] after the shift round's route, where the functional round
# had left 0.49 ns
export MVC_ECO_LAST_ROUND = func
export ECO_LAST_KEEP_WIRES = 1
