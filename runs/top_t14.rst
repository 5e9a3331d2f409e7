Top on partition views with their wires (top-t14)
=================================================

The top built from synthesis on eco-17's views written by the flow of
commit 345ae67, which reads the partition's extracted wires back before
write_timing_model and adds the derates to the views' setup and hold
values (runs/view_accuracy.rst). The partition itself is eco-17 as signed
off; only its Liberty views changed. 8 threads throughout, clk_core port
and trunk as in top-t12.

The new slow view gives clk_core 355.6 fF of input capacitance (16.3 fF
before) and a max_clock_tree_path of 2.72 ns (1.48 ns before). The tree
builder balances the top's flops against that insertion, so the top's
clk_core flops moved from 4.259 to 5.686 ns from the root, behind a chain
of delay buffers on the trunk. The tap for the clk_ctl divider came 14
buffers down the tree, which cleared top-t12's root tap.

The flow's lines::

  cts:          clk_core flops at 5.686 ns, clk_ctl flops at 4.305 ns from the root, tap wanted at 2.294 ns
                14 tap buffers, divider at 2.341 ns against 2.294 ns wanted; 1,052 + 2 hold buffers
                setup -1.38 ns after repair (the three scan data inputs of the R FIFO), hold +0.09 ns
  global route: setup -1.60 ns (same three inputs; clk_core paths -0.35 ns), hold -0.26 ns; overflow 0
  eco:          worst slack max -1.15, min -0.36 (routed, extracted); 304 far clock sinks moved to 225 buffers
                4,632 nets changed, the wires of 6,842 nets taken up and of 65,397 kept
  eco_round_1:  func, fast: hold opened at -0.23 ns; 1,014 nets changed
  eco_round_2:  func, slow: opened at -2.445 ns (u_sequencer.data[12]), 185 endpoints left at the end; 811 nets changed
  eco_round_3:  shift, fast: hold opened at -1.04 ns, ended at -0.042 ns (clk_ctl_out); 1,064 nets changed
  eco_round_4:  shift, slow: hold -0.12 ns, 0 nets changed (2,690 setup nets kept from hold repair)
  eco_round_5:  func, slow, on wires extracted anew: opened at -3.567 ns (u_arbiter.win_rd_valid[2]),
                3 endpoints left (the scan data inputs); 366 nets changed

Sign-off
--------

``signoff run signoff/mvc_top.toml --record -j 5`` with every group but
drc (``--only``, so the run is no sign-off)::

  FAIL  slack        33 of 42 items passed
        fail setup/func/slow_1p08V_125C: -1.3514 ns (at least 0), scan_in[0] to u_arbiter.u_fifo_r.wr_ready$_DFF_PN0_/SCD; 14 of 25891 endpoints miss, by 5.002 ns in all
        fail hold/func/fast_1p32V_m40C: -0.080878 ns (at least 0), u_registers.g_window[0].g_slot[10].g_lanes.g_lane[1].g_stored.u_lane.q[0]$_DFF_P_/Q to u_sequencer.data[8]$_DFFE_PN0P_/D; 15 of 25838 endpoints miss
        fail output_hold/func/fast_1p32V_m40C: -0.020659 ns (at least 0), u_registers.u_read_data.q[17]$_SDFF_PN0_/Q to ctl_rdata[15]; 3 of 370 endpoints miss
        fail hold/shift/slow_1p08V_125C: -1.2424 ns (at least 0), u_arbiter.u_fifo_r.g_entry[0].entry[134]$_DFF_P_/Q to u_arbiter.beat_id[4]$_DFFE_PN0P_/D; 8 of 38142 endpoints miss
        fail output_hold/shift/slow_1p08V_125C: -0.15731 ns (at least 0), clk_core to clk_ctl_out; 1 of 374 endpoints miss
        (typical and fast: shift hold -0.824 and -0.633 ns at the same path, clk_ctl_out -0.116 and -0.093 ns)
  FAIL  clocks       23 of 25 items passed
        fail slew/func/typ_1p20V_25C: 383.47 ps (at most 150), u_registers.g_window[2].g_slot[6].g_lanes.g_lane[3].g_stored.u_lane.q[2]$_DFF_P_/CLK; 10 of 12260 pins over

The misses follow from the later clk_core tree:

- The scan data inputs are budgeted from the mean clk_core arrival
  (at_mean_arrival), now 5.7 ns, and the three that reach clk_mem flops'
  SCD pins are held to the 8.333 ns clk_core to clk_mem bound that ignores
  clock latency; the input delay alone takes 9.0 ns of it. In top-t11 the
  same three inputs sat at the edge with the tree at 4.2 ns.
- Outside them, func setup at the slow corner is -0.238 ns, at
  u_sequencer.data from the divider's ctl_stage[3] (top-t12: -0.179 ns).
- In shift, the R FIFO's clk_mem words reach clk_core flops whose clock
  now comes 3.8 ns later; the ECO kept those nets from hold repair because
  they carry functional paths within 0.5 ns of setup.
- clk_ctl_out leaves before the clk_core registers' new mean arrival in
  shift, the case that the forwarded clock's delay cell covered at 4.2 ns.
- The clk_ctl tap chain is 14 buffers long, and its far sinks keep a
  slew of up to 383 ps at the typical corner.

``SIGNOFF FAIL mvc_top (not signed off): 26 passed; failed: slack, clocks;
open: size; not applicable: frozen, rebuilt, faults, record; not run:
drc``. LVS, antennas, electrical, levels (eco-17's SIGNOFF PASS),
gatesim, equiv, crossings and the bench pass.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t12 (views without wires)
     - top-t14 (views with wires)
   * - setup, func, slow / typ / fast
     - -0.179 / +2.099 / +2.800 ns
     - -1.351 / +1.038 / +2.340 ns (slow without the scan data inputs: -0.238 ns)
   * - hold, func, slow / typ / fast
     - +0.093 / +0.058 / -0.015 ns
     - +0.062 / +0.015 / -0.081 ns
   * - hold, shift, slow / typ / fast
     - +0.001 / +0.012 / +0.018 ns
     - -1.242 / -0.824 / -0.633 ns
   * - clock latency, skew, port skew (slow)
     - 3.94, 3.93, 0.69 ns
     - 5.52, 4.07, 0.71 ns
   * - clock-pin slew at typical
     - 527.4 ps (root tap)
     - 383.5 ps (clk_ctl tap chain)
   * - placed cells, cell area, utilization
     - 73,279, 1,416,508 um2, 53.5%
     - 75,659, 1,459,672 um2, 53.8%
   * - IR drop, power
     - 0.109%, 136.8 mW
     - 0.152%, 138.9 mW
   * - coverage, mutants
     - 99.3% and 98.3%; 90% and 85%
     - 99.3% and 98.3%; 90% and 85%

drc ran on top-t12's GDS in a run of its own (``--only drc -j 3``): PASS,
3 of 3 items, 0 violations, in 7,109 s. top-t14's drc was started with
``-j 7`` and had not ended when this record was written. The routed top
is drawn in runs/mvc_top_routed.png from top-t14's GDS.

The project's own checks on eco-17 with top-t14 (make signoff-flat
signoff-skew signoff-hold signoff-ir signoff-floorplan gate-checks)::

  mode   corner            setup WNS   setup TNS   hold WNS    hold TNS
  func   slow_1p08V_125C      -0.476      -2.408     -0.403      -1.656
  func   typ_1p20V_25C         1.543       0.000     -0.214      -0.910
  func   fast_1p32V_m40C       2.677       0.000     -0.149      -1.257
  shift  slow_1p08V_125C       7.960       0.000     -1.242      -5.645
  shift  typ_1p20V_25C         8.273       0.000     -0.824      -3.563
  shift  fast_1p32V_m40C       8.478       0.000     -0.633      -3.254
  flat_timing: FAIL, 6 of 6 sessions read; worst setup -0.476 ns (func slow_1p08V_125C), worst hold -1.242 ns (shift slow_1p08V_125C)
  clock_tree: func slow_1p08V_125C: clk_core insertion 5.244 ns at partition register u_window2/u_blend.u_side.q[22]$_DFF_P_/CLK (at most 5.1 ns)
  clock_tree: func slow_1p08V_125C: clk_core insertion 5.993 ns at top register u_compositor.u_fetch.gen_bank[0].gen_entry[4].data[103]$_DFF_P_/CLK (at most 3.0 ns)
  clock_tree: func slow_1p08V_125C: clk_core skew 4.068 ns between scan_lockup_2/GATE_N (1.925) and u_compositor.u_fetch.gen_bank[0].gen_entry[4].data[103]$_DFF_P_/CLK (5.993) (at most 0.6 ns)
  hold_area: PASS, hold buffers within 10% of the cell area; mvc_top 5.33%, mvc_window 2.03%
  ir_budget: PASS, every rail within 3%; VDD 0.257%, VSS 0.259%
  floorplan_targets: PASS; utilization 51.97%, channels 30.00 to 30.00 um
  SCAN PASS mvc_window: 16 of 16 chains shift with their lengths from scan_chains.txt
  SCAN PASS mvc_top: 88 of 88 chains shift with their lengths from scan_chains.txt
  XCHECK PASS mvc_window: no X or Z on 6 control outputs after power-on and each reset
  XCHECK PASS mvc_top: no X or Z on 15 control outputs after power-on and each reset

Flat and view-based timing now agree on the shift hold (-1.242 ns both)
and are 0.24 ns apart on func setup (-0.476 ns flat against -0.238 ns on
the views without the scan data inputs), where top-t12 was -0.179 ns on
its views and -1.196 ns flat. The flat run does not see the scan inputs'
miss because its mean-arrival reference pin is a partition register
(runs/view_accuracy.rst). The partition's flops came to 5.244 ns and the
top's to 5.993 ns, so the levels are 0.75 ns apart at the slow corner
(1.11 ns the other way in top-t12); the skew figure is set by the divider's
lockup latch at 1.925 ns.
