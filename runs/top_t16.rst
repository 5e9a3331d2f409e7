Top on the shorter trees (top-t16, not finished)
================================================

The top built from synthesis on eco-18's views (runs/window_eco_18.rst)
with the trunk changes of probe-3 (runs/top_clock_probe_3.rst) and the
ECO of top-t15, 5 threads. Its constraints were those of commit ce1b2ff,
with the scan-to-clk_mem bound that the landing replaced. The run reached
the ECO when this record was written and was stopped at the landing, so it
has no sign-off. The figures below are the flow's own, at the slow corner.

The flow's lines::

  cts:           170 clock buffers on nets over 400 um made sg13g2_buf_16
                 latest clock pin at 3.663 ns without delay buffers, 50 of 266 delay buffers removed
                 clk_core flops at 4.112 ns, clk_ctl flops at 3.995 ns from the root
                 divider behind clk_ctl_tap_root beside the port, 1.237 ns, tap wanted at 0.625 ns
  global route:  setup -0.06 ns, hold -0.16 ns after the repair
  detail route:  setup -0.68 ns, hold -0.36 ns (placement estimate)
  eco:           clk_ctl flops from 3.714 to 3.822 ns through 1 cell, clk_core flops at 3.734 ns
                 clk_mem flops from 1.838 to 3.807 ns through 5 cells
                 clk_vout flops from 1.545 to 3.712 ns through 7 cells

Clock arrivals at the slow corner, with the same probe on each database
(late arrival, placement estimate at CTS, global-route estimate, and the
routed database with the wires that the ECO extracted):

.. list-table::
   :header-rows: 1

   * - database
     - partition clock pins (ns)
     - top clk_core flops, mean / max (ns)
     - clk_ctl flops, mean (ns)
   * - top-t14, routed and extracted
     - 2.033 to 2.463
     - 5.591 / 6.115
     - 5.022
   * - top-t16, CTS
     - 1.385 to 1.474
     - 3.690 / 4.420
     - 4.302
   * - top-t16, global route
     - 1.526 to 1.810
     - 3.845 / 4.203
     - 4.051
   * - top-t16, routed and extracted
     - 1.396 to 1.565
     - 3.733 / 3.997
     - 3.800

The top's clk_core means include the divider flop, which sits at 0.76 to
1.24 ns. With eco-18's own insertion (1.33 to 2.23 ns in its slow view),
the partitions' flops would come to about 2.7 to 3.8 ns from the top's pin,
and the top's flops reach 4.0 ns: the levels overlap, the partition meets
5.1 ns, and the top's flops stay about 1 ns over 3.0 ns. That is arithmetic
on the views, not the project's skew script, which needs a signed-off
pair.

ECO continued, then stopped for top-t17
---------------------------------------

The ECO was run again on top-t16's routed database with the flow of
commit 4282b68 (7 threads; the stages up to detailed routing kept, since
that commit touched the ECO and the scan data inputs only), and stopped in
its fourth round to give its threads to top-t17. The rounds' own lines, at
the corner of each round::

  eco:          setup opened at -0.68 ns (slow); after the repair  0.016 ns
  eco_round_1:  func, fast: 1041 endpoints with hold violations repaired
  eco_round_2:  func, slow: worst slack max -1.92 ns at the start; -0.004 ns after the setup repair
  eco_round_3:  shift, fast: 1575 setup nets kept, 404 hold buffers
  eco_round_4:  shift, slow: no hold violations found

The functional hold round at the fast corner, which sees no slow-corner
setup, took 1.9 ns of setup at the slow corner, as it did on top-t15's
paths into u_sequencer.data. The next round's setup repair won it back
here by resizing, but the delay cells stayed. Commit f5dfabe keeps the
nets near setup from that round as well and places hold delay only on
branches (top-t17).
