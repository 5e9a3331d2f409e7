Top ECO with the forwarded clock delayed and setup nets kept (top-t8)
===================================================================

The top's ECO ran a third time from top-t6's routed database (partition
views of eco-10, 8 threads), with two changes after top-t7:

- clk_ctl_out leaves through two delay cells after its leaf
  (ECO_FORWARDED_CLOCK_DELAY: sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd1_1,
  about 0.69, 0.44 and 0.30 ns at the slow, typical and fast corners), for
  the shift output hold that top-t7 missed by 0.325, 0.237 and 0.174 ns.
- The functional setup round lists the nets of every path within 0.5 ns of
  setup (ECO_PROTECT_SETUP_SLACK), and the shift rounds' hold repair keeps
  off them (dont_touch for that repair only).

The flow's lines::

  eco: clk_ctl_out leaves through 2 delay cells
  eco_round_2: 2024 nets on 375 paths within 0.5 ns of setup kept from the hold rounds
  eco_round_3: 2024 of 2024 setup nets kept from hold repair
               [INFO RSZ-0032] Inserted 295 hold buffers.
  eco_round_4: worst slack min 0.10

Sign-off
--------

``signoff run signoff/mvc_top.toml --record`` with every check but drc,
4 threads::

  OPEN  slack        38 of 42 items passed
        fail setup/func/slow_1p08V_125C: -1.414 ns (at least 0), u_clock_reset.ctl_stage[3]$_DFF_P_/Q to u_sequencer.data[21]$_DFFE_PN0P_/D; 82 of 25892 endpoints miss, by 41.34 ns in all
        fail output_hold/func/typ_1p20V_25C: -0.001766 ns (at least 0), u_registers.u_read_data.q[19]$_SDFF_PN0_/Q to ctl_rdata[17]; 1 of 370 endpoints miss
        fail output_hold/func/fast_1p32V_m40C: -0.058612 ns (at least 0), u_registers.u_read_data.q[19]$_SDFF_PN0_/Q to ctl_rdata[17]; 13 of 370 endpoints miss, by 0.4983 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.021496 ns (at least 0), u_registers.g_window[1].g_slot[17].g_lanes.g_lane[1].g_stored.u_lane.q[2]$_DFF_P_/Q to u_compositor.gen_layer_settings[2].first[5]$_DFF_P_/D; 1 of 38142 endpoints miss
  SIGNOFF FAIL mvc_top (not signed off): 23 passed; failed: clocks, electrical, sdc; open: size, slack, levels; not applicable: frozen, rebuilt, faults, record; not run: drc

The three failures are again pending rows that no longer fail.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t7
     - top-t8
   * - setup, func, slow / typ / fast
     - -1.333 ns (102 endpoints, 48.6 ns) / +1.893 / +2.699 ns
     - -1.414 ns (82 endpoints, 41.3 ns) / +1.900 / +2.702 ns
   * - hold, func, slow / typ / fast
     - +0.079 / +0.045 / +0.009 ns
     - +0.046 / -0.002 / -0.059 ns (ctl_rdata outputs)
   * - hold, shift, slow / typ / fast
     - -0.325 / -0.237 / -0.174 ns (clk_ctl_out)
     - +0.110 / +0.045 / -0.021 ns (one register)
   * - clock-pin slew at typical; slew and capacitance
     - 134.4 ps; none over
     - 134.3 ps; none over
   * - clock latency, skew, port skew
     - 4.18, 3.75, 0.75 ns
     - 4.16, 3.71, 0.76 ns
   * - placed cells, cell area, wire length
     - 73,540, 1,424,993 um2, 7.188 M um
     - 73,628, 1,426,458 um2, 7.188 M um
   * - IR drop, power, mutants
     - 0.108%, 137.6 mW, 90% and 85%
     - 0.108%, 137.6 mW, 90% and 85%

The delay on clk_ctl_out fixed the shift output hold and moved the
forwarded edge 0.3 ns later at the fast corner, which the ctl_rdata outputs
then missed in functional mode by up to 0.059 ns. The functional hold
round at the fast corner inserted no buffer, so the flow's own extraction
did not show them; why it differs from sign-off there was not looked into. The setup nets were kept from hold repair, but the sequencer
path still carries four delay cells, now hold23791 to hold23794: its
setup slack was over 1 ns before the shift round, so it was not listed. A
shift-mode timing of the hold path shows why they are there::

  u_clock_reset.u_ctl_divider.u_clock_mux/X      0.532   (shift, fast)
  u_registers...g_stored.u_lane.q[5]$_DFF_P_/CLK 1.330   (clk_ctl register)
  u_sequencer.data[21]$_DFFE_PN0P_/CLK           1.779   (clk_core register)

In shift the divider's bypass input skips the divider flop's
clock-to-output and its 680 um of wire, so the clk_ctl registers are
clocked 0.45 ns ahead of the clk_core registers at the fast corner, and
every clk_ctl to clk_core path needs hold delay in shift that functional
mode does not. The next run (top-t9) puts the delay on the bypass input
instead and keeps one delay cell on clk_ctl_out.

The project's own checks on eco-10 with top-t8 (make signoff-flat
signoff-skew signoff-hold signoff-ir signoff-floorplan)::

  flat_timing: FAIL, 6 of 6 sessions read; worst setup -2.166 ns (func slow_1p08V_125C), worst hold -0.232 ns (func slow_1p08V_125C)
  clock_tree: FAIL; worst skew 4.621 ns (clk_core, func slow_1p08V_125C)
  hold_area: PASS, hold buffers within 10% of the cell area; mvc_top 3.17%, mvc_window 2.02%
  ir_budget: PASS, every rail within 3%; VDD 0.214%, VSS 0.205%
  floorplan_targets: PASS; utilization 51.97%, channels 30.00 to 30.00 um

drc ran in a run of its own on this GDS (runs/top_t9.rst gives its end).
