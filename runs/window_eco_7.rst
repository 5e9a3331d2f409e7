Window after a second ECO round (eco-7, failed)
===============================================

The ECO stage on the routed database of route-5 again, with the margins
raised from what rerouting moved in route-6 (setup 0.3 ns, hold 0.1 ns, slew
and capacitance 30%) and with repair_clock_nets given a 150 um wire length,
meant for the clock-pin slew of route-6. The stage's own timing before the
repair read setup -0.76 ns and hold -0.09 ns. Then `signoff run
signoff/mvc_window.toml` in full on the result.

The clock tree was the cause. repair_clock_nets buffers with the smallest
buffer of the library, and it strung sg13g2_buf_1 cells along the trunk and
the branches (wire12341 to wire12830 in the command's reports)::

     3   36.7700    0.2396    0.2404    0.2671 ^ wire12348/X (sg13g2_buf_1)
     1  124.6282    0.7892    0.6337    2.5455 ^ wire12830/X (sg13g2_buf_1)
                    0.0510    0.0015    5.3801 ^ u_reset_sync.stage2$_DFF_PN0_/CLK

so the flops' mean clock arrival rose from 2.91 to 5.19 ns at the slow
corner and the skew to 4.42 ns, and every other figure followed:

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (one round)
     - eco-7
   * - setup slow / typ / fast (func)
     - -0.712 / +1.873 / +2.929 ns
     - -1.928 / +1.584 / +2.756 ns
   * - hold slow / typ / fast (func)
     - -0.046 / -0.136 / -0.159 ns
     - -2.794 / -1.626 / -0.950 ns
   * - hold endpoints missed, fast
     - 280
     - 478
   * - clock-pin slew at typical
     - 409.7 ps, 47 pins over 150
     - 926.8 ps, 141 pins over
   * - port skew, func slow
     - not over
     - 2.23 ns (1,251 of 3,924 port registers)
   * - electrical (slow): slew, capacitance, fanout pins over
     - 12, 29, 1
     - 7, 3, 1 (9 loads on eco_clock_split12340)
   * - clock latency, skew (the command's)
     - 2.91 ns, 0.72 ns
     - 5.19 ns, 4.42 ns
   * - DRC, LVS, antenna
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, power
     - 0.115%, 24.23 mW
     - 0.125%, 24.78 mW

The other checks passed as before (26 of 29 that apply). The fanout miss
came from the clock split itself, which moved every load beyond the
seventh to one new buffer, ten in this case.

Fix (commit 1c79fab): repair_clock_nets is gone from the ECO. A clock leaf
(a net that drives no clock buffer) with a load more than 150 um from its
driver gets one sg13g2_buf_8 at its loads' centre, and a clock net over
the fanout limit hands its loads on in groups of eight at most, ordered
by position. The result is eco-8.
