Top on the partition of eco-17, clk_core in the middle of the south edge (top-t12)
==================================================================================

The top built from synthesis on the partition's eco-17 views, 8 threads
throughout, with the flow of commit 68b830b: clk_core enters the south
edge below the middle of the four partitions' clock pins (x = 1,276 um,
where it sat at the south-west corner before) and the tree's trunk buffers
stand 200 um apart (100 um before), the two changes of probe-1
(runs/clock_probe_1.rst). A second top on the same views with the flow of
091d7ff (top-t13, 7 threads) was stopped in its detailed route once both
had been judged at the tree and the global route:

.. list-table::
   :header-rows: 1

   * - flow line
     - top-t13 (committed flow of 091d7ff)
     - top-t12 (clock port and trunk of probe-1)
   * - cts: clk_core flops from the root
     - 5.081 ns
     - 4.259 ns
   * - setup, hold after the tree's repair
     - -0.20, +0.06 ns
     - -0.04, +0.10 ns
   * - setup, hold after the global route's repair
     - -0.43, -0.18 ns
     - -0.17, +0.01 ns
   * - global-route overflow
     - 0
     - 0

The flow's lines of top-t12::

  cts:          clk_core flops at 4.259 ns, clk_ctl flops at 4.305 ns from the root, tap wanted at 0.867 ns
                0 tap buffers, divider at 0.913 ns against 0.867 ns wanted; 752 + 1 hold buffers
  eco:          worst slack max -0.84, min -0.18 (routed, extracted); 130 drivers over 0.5 ns of slew buffered
                4,362 nets changed, the wires of 6,594 nets taken up and of 64,215 kept
  eco_round_1:  func, fast: hold opened at -0.15 ns; 396 nets changed
  eco_round_2:  func, slow: 268 nets changed
  eco_round_3:  shift, fast: hold opened at -0.06 ns; 44 nets changed
  eco_round_4:  shift, slow: 2 nets changed; the chained edit routed
  eco_round_5:  func, slow, on wires extracted anew: opened at -0.239 ns (u_sequencer.data[16]), repair to -0.090 ns

Sign-off
--------

``signoff run signoff/mvc_top.toml --record -j 4`` with every group but
drc (``--only``, so the run is no sign-off)::

  FAIL  slack        40 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.17911 ns (at least 0), u_clock_reset.ctl_stage[3]$_DFF_P_/Q to u_sequencer.data[25]$_DFFE_PN0P_/D; 2 of 25891 endpoints miss
        fail output_hold/func/fast_1p32V_m40C: -0.015468 ns (at least 0), u_registers.u_read_data.q[17]$_SDFF_PN0_/Q to ctl_rdata[15]; 1 of 370 endpoints miss
  FAIL  clocks       21 of 25 items passed
        fail tree/func: clk_core: drives 2 registers with no tree between
        fail slew/func/typ_1p20V_25C: 527.43 ps (at most 150), scan_lockup_2/GATE_N; 13 of 12260 pins over
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL mvc_top (not signed off): 26 passed; failed: slack, clocks; open: size; not applicable: frozen, rebuilt, faults, record; not run: drc

With the port in the middle of the edge, the tap that brings the clk_ctl
flops to the clk_core flops' mean arrival was the root itself (0.867 ns
wanted, 0 tap buffers). The clk_ctl divider and the lockup latch clocked
with it then hang on the port's own net, which runs from the middle of
the south edge to u_clock_reset: the sign-off command reads two registers
with no tree between and 527 ps of slew at scan_lockup_2. top-t11 took its
tap 5 buffers down the tree and passed both items. The flow does not yet
buffer a tap at the root.

levels passes for the first time, on eco-17's SIGNOFF PASS beside it.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t11 (eco-14 views)
     - top-t12 (eco-17 views)
   * - setup, func, slow / typ / fast
     - +0.037 / +1.897 / +2.670 ns
     - -0.179 / +2.099 / +2.800 ns
   * - hold, func, slow / typ / fast
     - +0.140 / +0.083 / +0.011 ns
     - +0.093 / +0.058 / -0.015 ns
   * - hold, shift, slow / typ / fast
     - +0.140 / +0.082 / +0.029 ns
     - +0.001 / +0.012 / +0.018 ns
   * - clock latency, skew, port skew (slow)
     - 4.18, 3.68, 0.71 ns
     - 3.94, 3.93, 0.69 ns
   * - clock-pin slew at typical
     - 130.6 ps
     - 527.4 ps (13 pins over 150 ps)
   * - placed cells, cell area, utilization
     - 73,663, 1,427,261 um2, 53.5%
     - 73,279, 1,416,508 um2, 53.5%
   * - IR drop, power
     - 0.109%, 138.0 mW
     - 0.109%, 136.8 mW
   * - LVS, antennas, gatesim, electrical, levels
     - pass, pass, pass, pass, fail (eco-14 report)
     - pass, pass, pass, pass, pass

Both tops were closed against views that the timer wrote without the
partition's wires (runs/view_accuracy.rst), so their boundary paths are
not what the flat run sees; top-t14 is built on views written with them.

The project's own checks on eco-17 with top-t12 (make signoff-flat
signoff-skew signoff-hold signoff-ir signoff-floorplan)::

  mode   corner            setup WNS   setup TNS   hold WNS    hold TNS
  func   slow_1p08V_125C      -1.196     -25.375     -0.114      -0.362
  func   typ_1p20V_25C         1.746       0.000     -0.121      -0.216
  func   fast_1p32V_m40C       2.757       0.000     -0.109      -0.253
  shift  slow_1p08V_125C       9.076       0.000     -0.480      -0.915
  shift  typ_1p20V_25C         8.945       0.000     -0.322      -0.758
  shift  fast_1p32V_m40C       8.891       0.000     -0.219      -0.725
  flat_timing: FAIL, 6 of 6 sessions read; worst setup -1.196 ns (func slow_1p08V_125C), worst hold -0.480 ns (shift slow_1p08V_125C)
  clock_tree: func slow_1p08V_125C: clk_core insertion 5.362 ns at partition register u_window1/u_blend.u_side.q[22]$_DFF_P_/CLK (at most 5.1 ns)
  clock_tree: func slow_1p08V_125C: clk_core insertion 4.380 ns at top register u_compositor.gen_layer_settings[2].colour[23]$_DFF_P_/CLK (at most 3.0 ns)
  clock_tree: func slow_1p08V_125C: clk_core skew 4.909 ns between scan_lockup_2/GATE_N (0.453) and u_window1/u_blend.u_side.q[22]$_DFF_P_/CLK (5.362) (at most 0.6 ns)
  hold_area: PASS, hold buffers within 10% of the cell area; mvc_top 3.10%, mvc_window 2.03%
  ir_budget: PASS, every rail within 3%; VDD 0.214%, VSS 0.204%
  floorplan_targets: PASS; utilization 51.97%, channels 30.00 to 30.00 um

Each flat session reads 1,185 drivers without full parasitics (ports and
SRAM outputs). The top's own flops came 0.31 ns nearer the root than on
eco-10 with top-t8 (4.687 ns), the partition's 0.17 ns (5.535 ns).
