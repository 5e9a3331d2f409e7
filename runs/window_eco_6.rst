Window after the first ECO (route-6)
====================================

The ECO stage (flow/eco.tcl) on the routed database of route-5: extraction
with the rules' capacitance scaled by 1.12 and 0.88, repair_design at a 10%
margin, the one clock net over the fanout limit split, repair_clock_nets at
its default length, setup and hold repair at 0.05 ns, then every signal wire
routed again and antennas repaired. Before the repair the stage's own timing
read setup -0.76 ns and hold -0.09 ns, the same as the command's -0.756 and
-0.107 ns; after it, setup +0.051 and hold +0.050 ns on that extraction (73
cells resized, 50 buffers for slew and capacitance, 89 hold buffers).

An incremental route of the touched nets first stopped with::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(22.08, 0.42)
  end=(23.52, 8.4), layer Metal2 on net net5077

so the stage takes up every signal wire and routes again: no overflow, four
rounds to no violation, antennas 65 nets, then 7, then none.

`signoff run signoff/mvc_window.toml --record` on the result (the commit's
runs/signoff.csv row):

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - setup slow / typ / fast (func)
     - -0.756 / +1.514 / +2.732 ns
     - -0.712 / +1.873 / +2.929 ns
   * - setup endpoints missed, slow
     - 234 (55.6 ns in all)
     - 67 (11.9 ns in all)
   * - hold slow / typ / fast (func)
     - -0.007 / -0.022 / -0.107 ns
     - -0.046 / -0.136 / -0.159 ns
   * - hold endpoints missed, fast
     - 16
     - 280 (mostly into u_field_line A_ADDR)
   * - output hold, fast
     - met
     - -0.005 ns on 2 of 223
   * - clock-pin slew at typical
     - 368.9 ps, 46 pins over 150
     - 409.7 ps, 47 pins over
   * - electrical (slow): slew, capacitance, fanout pins over
     - 24, 43, 1 (16 loads)
     - 12, 29, 1 (9 loads)
   * - clock latency, skew (the command's)
     - 2.70 ns, 1.03 ns
     - 2.91 ns, 0.72 ns
   * - DRC, LVS, antenna, router violations
     - 0, clean, clean, 0
     - 0, clean, clean, 0
   * - IR drop, power
     - 0.112%, 24.20 mW
     - 0.115%, 24.23 mW

The repair held on its own extraction, but rerouting every wire moved the
slack by up to 0.7 ns of setup and 0.2 ns of hold, and moved slew and
capacitance by up to 30%. The clock split left the old driver with eight
loads plus the new buffer (nine), and repair_clock_nets at its default
length (1,471 um) did not touch the 0.27 pF leaf wire of u_blend.u_side's
gated branch, whose last buffer drives seven flops 200 um away.

Fix for the next round: margins taken from these moves (setup 0.3 ns, hold
0.1 ns, slew and capacitance 30%), the split keeping seven loads beside the
new buffer, and clock wires longer than 150 um buffered. A hold margin of
0.2 ns reached the 10% buffer cap on the scan paths (RSZ-0060) and was not
kept.
