Partition ECO with the clock rule made by odb and a second round (cts-c11)
==========================================================================

The routed database of cts-c10 through the ECO stage of commit 1136d99:
far clock sinks get sg13g2_buf_8 cells beside them, in groups that lie
within 150 um of each other, made by odb with a check that every load
moved; then a second ECO session repairs on the wires that the first one
routed anew and routes every wire again. Then `signoff run
signoff/mvc_window.toml --record` in full.

The stage's own lines::

  eco: 212 far clock sinks moved to 154 buffers
  eco: clknet_0_u_writeback.u_beat_data.gated_clk over the fanout limit, 4 groups moved to new buffers
  [INFO RSZ-0032] Inserted 637 hold buffers.
  eco_round: setup -1.09 ns (TNS -105.30 ns), hold -0.11 ns on the rerouted wires
  [INFO RSZ-0032] Inserted 187 hold buffers.

A first form of the second session routed again only the nets of new,
moved or resized cells. It stopped on the detailed router's reading of the
old wires::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(238.08, 0.42) end=(237.6, 4.62), layer Metal2 on net wr_req_addr[11]

so the session now routes every wire again, as the first one does.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - cts-c10
     - cts-c11
   * - setup slow / typ / fast (func)
     - -0.891 / +1.980 / +3.016 ns
     - -1.052 / +1.970 / +3.007 ns
   * - setup endpoints missed, slow
     - 193 (72.9 ns)
     - 244 (108.9 ns)
   * - hold slow / typ / fast
     - +0.264 / +0.131 / +0.033 ns
     - +0.219 / +0.068 / -0.0003 ns (one SRAM address pin)
   * - clock-pin slew at typical
     - 341.4 ps, 47 pins
     - 155.1 ps, 1 pin
   * - port skew
     - met
     - one port register 0.71 ns from the mean (u_blend.u_side.q[3])
   * - clock latency, skew
     - 2.32 ns, 0.98 ns
     - 2.42 ns, 1.19 ns
   * - slew, capacitance pins over (slow)
     - 2, 3
     - 4, 1
   * - cells, cell area
     - 40,347, 798,017 um2
     - 40,873, 806,782 um2
   * - DRC, LVS, antennas
     - 0, clean, clean
     - 0, clean, clean

The clock rule now does what it prints: clock-pin slew fell from 47 pins
to one pin 5 ps over. Setup got worse again. Each ECO round repairs on the
wires it has and then routes every net anew, and the new wires undo part
of the repair (TNS -35 ns before the first round, -105 ns after it). The
ECO therefore needs a route that keeps the wires of unchanged nets, which
the detailed router refused here (DRT-1010 on its own earlier wires at the
block's edge and the SRAM pins). Not done: such a route, for example with
the nets that DRT-1010 names also taken up.

cts-c10 stays the partition that the top reads (top-t5) and the row of
runs/signoff.csv.
