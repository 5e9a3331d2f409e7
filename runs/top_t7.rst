Top ECO again on top-t6's routed database (top-t7)
=================================================

The top's ECO run again from top-t6's routed database (the partition's
final views of eco-10, 8 threads), with the changes that top-t6 called for:

- The delay cells are barred from repair_design and setup repair and
  freed for hold repair (ECO_DELAY_CELLS). With sg13g2_buf_1 and _2 barred,
  repair_design had taken sg13g2_dlygate4sd3_1 as its smallest buffer.
- clk_ctl_out is taken from the clk_ctl leaf nearest its port buffer
  (ECO_FORWARDED_CLOCKS), and the shift constraints hold it to the common
  output budget again. From the fourth level of the tree it left 1.40 ns
  before the clk_core registers' mean arrival at the slow corner.
- Far clock sinks of a tap buffer (sg13g2_buf_2) get their new buffer
  beside the tap, so that the tap's own net stays short
  (ECO_WEAK_CLOCK_DRIVERS). The last tap drove 680 um to a buffer beside the
  clock mux, which the tree builder had moved 680 um away from the divider, and
  the lockup and divider flop on that net had 181.5 ps of clock-pin slew.
- Drivers that the timer still finds over a slew or capacitance limit after
  repair_design are sized up, or, where no stronger size exists (a macro
  pin, sg13g2_nand3_1), buffered beside the driver (ECO_REPAIR_VIOLATORS).
  repair_design sizes against its own wire estimate, which a session on
  extracted wires lacks (EST-0027).
- The ECO's electrical margin went from 10 to 25%: the final route of
  top-t6 raised a line buffer's B_DOUT load 23% above what the last repair
  had seen.

The second round stopped on its first run::

  Error: eco_round.tcl, 37 electrical violator u_line_buffer1.u_macro/B_DOUT[4] is not a pin

The violator repair had escaped the brackets of the whole name, so a
macro's bus bit matched nothing. It now escapes only the instance's name
and takes the database objects from the timer's. The rounds went on from
the first round's edit, which the stop had left in place, with the same
extracted wires. The flow's lines::

  eco: 331 far clock sinks moved to 211 buffers
  eco: clk_ctl_out taken from clknet_4_0_0_net307 to the leaf eco_clock_leaf_net_70, 172 um from its buffer
  eco_round_2: func mode, corners slow
  worst slack max -0.31                 (top-t6: -1.58)
  eco_round_2: of the drivers over a slew or capacitance limit, 0 sized up and 1 buffered
  eco_round_3: [INFO RSZ-0032] Inserted 248 hold buffers.
      final |       0 |     248 |            0 |    +0.1% |  -0.233 |  -0.233 | clk_ctl_out

Sign-off
--------

``signoff run signoff/mvc_top.toml --record`` with every check but drc,
4 threads; drc in a run of its own beside it::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row mvc_top:electrical: remove the row
  OPEN  slack        37 of 42 items passed
        fail setup/func/slow_1p08V_125C: -1.3328 ns (at least 0), u_sequencer.window[1]$_DFFE_PN0P_/Q to u_sequencer.data[21]$_DFFE_PN0P_/D; 102 of 25892 endpoints miss, by 48.56 ns in all
        fail output_hold/shift/slow_1p08V_125C: -0.32516 ns (at least 0), clk_core to clk_ctl_out; 1 of 374 endpoints miss
        fail output_hold/shift/typ_1p20V_25C: -0.2367 ns (at least 0), clk_core to clk_ctl_out
        fail output_hold/shift/fast_1p32V_m40C: -0.17422 ns (at least 0), clk_core to clk_ctl_out
        fail hold/shift/fast_1p32V_m40C: -0.017758 ns (at least 0), u_registers.g_window[1].g_slot[17].g_lanes.g_lane[1].g_stored.u_lane.q[2]$_DFF_P_/Q to u_compositor.gen_layer_settings[2].first[5]$_DFF_P_/D
  FAIL  clocks       25 of 26 items passed
        fail pending/*: nothing fails under the pending row mvc_top:clocks: remove the row
  FAIL  sdc          22 of 23 items passed
        fail pending/*: nothing fails under the pending row mvc_top:sdc: remove the row
  SIGNOFF FAIL mvc_top (not signed off): 23 passed; failed: clocks, electrical, sdc; open: size, slack, levels; not applicable: frozen, rebuilt, faults, record; not run: drc

The three failures are pending rows that no longer fail: slew,
capacitance, clock-pin slew and the shift port budget are met.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t6
     - top-t7
   * - setup, func, slow / typ / fast
     - -1.584 ns (157 endpoints, 155.5 ns) / +1.895 / +2.793 ns
     - -1.333 ns (102 endpoints, 48.6 ns) / +1.893 / +2.699 ns
   * - hold, func, slow / typ / fast
     - +0.091 / +0.060 / +0.038 ns
     - +0.079 / +0.045 / +0.009 ns
   * - hold, shift, slow / typ / fast
     - +0.091 / +0.044 / +0.018 ns
     - -0.325 / -0.237 / -0.174 ns, all at clk_ctl_out; -0.018 ns on one register at fast
   * - clk_ctl_out in shift
     - hold met; sdc fails the port budget
     - sdc passes; output hold missed as above
   * - clock-pin slew at typical
     - 181.5 ps, 2 pins
     - 134.4 ps, none over
   * - slew, capacitance pins over (slow)
     - 4, 6
     - none
   * - clock latency, skew, port skew
     - 4.38 ns, 3.62 ns, 0.61 ns
     - 4.18 ns, 3.75 ns, 0.75 ns
   * - placed cells, cell area
     - 73,246, 1,420,183 um2
     - 73,540, 1,424,993 um2 (53.5%)
   * - wire length, vias
     - 7.169 M um, 508,470
     - 7.188 M um, 509,633
   * - IR drop, power
     - 0.109%, 137.6 mW
     - 0.108%, 137.6 mW
   * - LVS, antennas, gatesim, rtl, mutants, crossings
     - clean, clean, pass, pass, pass, pass
     - clean, clean, pass, pass, pass (90%, 85%), pass

The worst setup path now runs through four hold cells that the shift round
at the fast corner inserted, with only the shift constraints loaded::

     1    5.1493    0.0683    0.7244   10.8139 v hold23777/X (sg13g2_dlygate4sd3_1)
     1    4.6407    0.0655    0.6269   11.5171 ^ hold23778/X (sg13g2_dlygate4sd3_1)
     1    3.3182    0.0607    0.6412   12.2262 v hold23779/X (sg13g2_dlygate4sd3_1)
     1    6.8019    0.0772    0.6861   13.0556 ^ hold23780/X (sg13g2_dlygate4sd3_1)

clk_ctl_out, taken from its leaf, still leaves before the clk_core
registers' mean arrival in shift (4.04 ns at the slow corner), and hold
repair does not buffer a clock net. Both are taken up in top-t8
(runs/top_t8.rst).
