Top with the divider's own scan domain and repair one corner at a time (top-t4)
================================================================================

The top of cts-t3 again, from global placement (commits 635188e to
ea185c6), on the partition's eco-8 views, through routing and the final
database, then `signoff run signoff/mvc_top.toml` in full.

What changed against cts-t3:

- The divider's flop is a scan domain of its own, with a lockup latch on
  each side; the one after it is clocked with it.
- Where no clk_core tap near the divider arrives late enough, sg13g2_buf_2
  cells beside it make up the delay.
- The clock mux stands beside the divider's flop.
- Setup is repaired with the slow corner alone, and hold with the fast and
  then the slow corner alone.

The last two came from this run. A first try at the clock-tree stage, with
the mux where placement had left it, showed the divider's output and its
tap loaded with 0.11 pF each (0.92 ns clock-to-output), and the flow's
two-corner session read setup -1.75 ns at ctl_bvalid and hold -3.00 ns after
the tree. Sessions with one corner loaded read the same database as::

  slow:  ctl_bvalid (output port clocked by clk_ctl_out)  8.120 slack (MET)
  slow:  u_compositor.lb_write_addr[7] -> u_line_buffer0.u_macro  -0.470 (hold)
  fast:  u_compositor.lb_write_addr[7] -> u_line_buffer0.u_macro  -0.236 (hold)

With both corners loaded the timer gives clk_ctl the slow corner's latency
up to the divider at the fast corner too, so the repairs chased misses that
are not there, and in cts-t3 spent the 3% buffer cap on them.

The flow's own lines of the rerun::

  cts: clk_core flops at 5.160 ns, clk_ctl flops at 4.367 ns from the root, tap wanted at 1.526 ns
  cts: 8 tap buffers, divider at 1.516 ns against 1.526 ns wanted
  hold, fast corner:  [INFO RSZ-0032] Inserted 913 hold buffers.   (hold -0.25 -> +0.05 ns)
  hold, slow corner:  [INFO RSZ-0032] Inserted 3 hold buffers.
  shift:              [INFO RSZ-0032] Inserted 2086 hold buffers.  (-1.114 ns left at clk_ctl_out)
  global route:       no overflow, setup -1.03 ns (TNS -3.62 ns) at the slow corner

Sign-off (the command's figures):

.. list-table::
   :header-rows: 1

   * - figure
     - route-t1
     - top-t4
   * - setup, func, slow
     - -1.147 ns
     - -1.065 ns (442 endpoints, 120.4 ns in all)
   * - hold, func, slow / typ / fast
     - -3.963 / ... / -1.814 ns
     - -0.075 / -0.021 / -0.052 ns (9, 2 and 13 endpoints)
   * - hold, shift, slow / typ
     - -5.07 ns
     - -0.754 / -0.502 ns (59 and 112 endpoints)
   * - output hold, shift, clk_ctl_out
     -
     - -1.512 ns (slow)
   * - clock-pin slew at typical
     - 238.2 ps, 16 pins
     - 256.9 ps, 4 pins
   * - slew, capacitance pins over (slow)
     - 107, 12
     - 142, 6
   * - LVS, antennas
     - partition not judged, one net over
     - clean (the partition as a black box, judged at its own level)

Hold in functional mode is within 0.08 ns at every corner, against almost
4 ns in route-t1. The worst shift-mode hold runs from the register lanes
of u_registers into u_sequencer.data. The shift-mode port skew failed on
the divider's flop (1.08 ns against a mean of 4.38 ns at the slow corner),
which is clocked apart by design; it is now listed under
[[timing.offset]] with its reason. The output hold of clk_ctl_out in shift
mode comes from the constraints, which hold the bypassed clock to the mean
arrival of the clk_core flops like any data output, and the shift hold
repair spent 2,086 buffers on it. A generated clock on clk_ctl_out in the
shift constraints, as in functional mode, was tried with top-t5: the
sign-off command's shift-mode timing sessions then ran for an hour without
ending (the clock's source lies behind the test-mode mux ahead of the
mean-arrival reference pin), and the change was taken back. The miss stays
listed.

The rtl, structure, equiv, crossings, power, ir and gatesim checks could
not read the netlist: each tap buffer and its output net had the same name
(clk_ctl_tap_0), which Yosys refuses. Five tap nets had no parasitics,
since the abutted buffers met pin to pin. Both are fixed in commit 1136d99
(net names of their own, buffers 10 um apart).
