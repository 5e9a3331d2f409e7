Window routed and signed off in full (route-5)
==============================================

The partition on the floorplan of floorplan-4 (RTL 1a16f70, its synthesis
unchanged by the later simulation-only assertions), carried through the
clock tree, global and detailed routing, antenna repair and fill, then
`signoff run signoff/mvc_window.toml` in full on the routed database (no
ECO yet). Eight threads.

Flow figures. Detailed routing converged in four rounds to no violation
(10,935, 1,529, 1,231, 0) in 7 min 43 s; antenna repair after it needed two
rounds (25 nets, then 1, then none), with the fill taken out around each
repair, since the first attempt stopped with DPL-0036 on a core packed with
fill. Global route after the clock tree had no overflow.

Clock tree (flow estimate, placement parasitics): register latency at the
slow corner 2.09 to 2.57 ns (mean 2.25), at the fast corner 0.92 to 1.12 ns.

Sign-off: 26 checks passed, four failed::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.75597 ns, u_scaler.u_stage2.q[27]$_DFF_P_/Q
        to u_motion_line.u_macro/A_MEN; 234 of 15443 endpoints miss, by 55.64 ns in all
        hold/func/fast_1p32V_m40C: -0.10713 ns, u_edge.u_side2.q[25]$_DFF_P_/Q to
        u_blend.u_side.q[5]$_DFF_P_/D; 16 of 15443 endpoints miss
  FAIL  clocks slew/func/typ_1p20V_25C: 368.91 ps (at most 150), 46 of 7616 pins over
  FAIL  electrical  slew 24 pins over (worst 2.917 ns), capacitance 43 pins over
        (worst fanout1617/X 423.7 fF), fanout clkbuf_0_u_edge.u_costs.gated_clk/X 16
  ERROR record  runs/signoff.csv has no row for mvc_window

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
   * - setup slack slow / typ / fast (func)
     - -0.756 / +1.514 / +2.732 ns
   * - hold slack slow / typ / fast (func)
     - -0.007 / -0.022 / -0.107 ns
   * - shift setup slow
     - +21.09 ns
   * - clock latency, skew (slow)
     - 2.70 ns, 1.03 ns (the command's figures)
   * - DRC, LVS, antenna, routing
     - 0 violations, clean, clean, 0 router violations
   * - IR drop (typical)
     - 0.112% (1.34 mV)
   * - power (workload)
     - 24.2 mW
   * - cells placed, cell area
     - 40,364, 805,454 um2; die 798.7 x 1,742.6 um
   * - mutants, coverage
     - 90% (75% control), lines 98.6%, branches 96.6%

Diagnosis. The setup misses run from the scaler and control registers to the
motion line's enable and address (the motion line stands in the north-east
corner, the scaler line in the west, and the stall that gates every stage
crosses the partition). The flow's own timing on its single nominal
extraction read +0.92 ns there; the command reads the rules' capacitance
times 1.12 at the slow corner. The slew and capacitance misses are on the
partition reset's buffer tree and a few long nets that repair_design had
sized on estimated wires, and the clock slew and fanout misses on one
gated branch whose root drives 16 loads.

Fix: an ECO stage on the routed database (flow/eco.tcl) that extracts the
wires with the command's corner scaling, repairs slew, capacitance, clock
fanout and timing, and routes every signal wire again (an incremental route
over the old wires stopped on DRT-1010). Its results are in route-6.
