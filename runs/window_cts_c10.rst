Partition rebuilt from the clock tree with trunk buffers 200 um apart (cts-c10)
===============================================================================

The partition's placed database of route-6 taken through the clock tree,
global and detailed routing and the ECO stage of eco-9 (commit ea185c6),
with CTS_BUF_DISTANCE = 200 from run cts-x1. Then `signoff run
signoff/mvc_window.toml --record` in full.

The flow's own figures, slow and fast corners in one session::

  clock tree built:           setup -1.39 ns, hold -0.11 ns
  clock-tree stage repaired:  setup  0.00 ns, hold +0.05 ns
  global route repaired:      setup -0.13 ns (TNS -0.14 ns), hold +0.03 ns
  ECO, extracted wires:       setup -1.10 ns (TNS -35.07 ns), hold -0.09 ns
  [INFO RSZ-0032] Inserted 609 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - eco-8
     - cts-c10
   * - setup slow / typ / fast (func)
     - -0.485 / +1.890 / +2.932 ns
     - -0.891 / +1.980 / +3.016 ns
   * - setup endpoints missed, slow
     - 35
     - 193 (72.9 ns in all)
   * - hold slow / typ / fast (func and shift)
     - -0.126 / -0.146 / -0.160 ns
     - +0.264 / +0.131 / +0.033 ns
   * - clock latency (mean flop arrival, slow), skew
     - 3.05 ns, 1.17 ns
     - 2.32 ns, 0.98 ns
   * - clock-pin slew at typical
     - 341.9 ps, 46 pins
     - 341.4 ps, 47 pins
   * - slew, capacitance pins over (slow)
     - 8, 3
     - 2, 3
   * - cells, cell area
     - 41,251, 818,231 um2
     - 40,347, 798,017 um2
   * - IR drop, power (clock power)
     - 0.108%, 25.03 mW (8.45 mW)
     - 0.108%, 23.61 mW (7.06 mW)
   * - DRC, LVS, antennas
     - 0, clean, clean
     - 0, clean, clean

Hold is met at every corner in both modes for the first time, the tree is
0.73 ns shorter and uses 1.4 mW less. Setup is missed by 0.89 ns at the
slow corner, worst from u_edge.u_side2.q[44] to u_scaler.next_position[0].
The ECO's clock rule still did almost nothing here (RSZ-3015, see eco-9),
so the clock-pin slew misses stand: the worst, u_blend.u_side.q[5], hangs
with six other flops of its gated register on one buffer, spread over
220 x 370 um, and u_control.tag5[4] hangs on a trunk buffer 800 um away.

This database's views are those that run top-t5 was built on. The next
partition run (cts-c11) keeps its routed database and runs the ECO stage
of commit 4aeadce.
