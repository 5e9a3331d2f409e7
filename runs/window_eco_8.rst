Window after the reworked ECO (eco-8)
=====================================

The ECO stage on the routed database of route-5 with the clock handling of
commit 1c79fab in its first form: no repair_clock_nets, a buffer at the
loads' centre for any clock net with a load more than 150 um from its
driver, and over-limit clock nets split in groups of eight at most. The
margins were those of eco-7 (setup 0.3 ns, hold 0.1 ns, slew and
capacitance 30%). Then `signoff run signoff/mvc_window.toml` in full.

The stage's own lines::

  eco: clknet_2_0_0_clk_core had 2 of 3 loads beyond 150 um, all moved to a buffer at their centre
  eco: clknet_0_u_edge.u_costs.gated_clk over the fanout limit, 2 groups moved to new buffers
  [INFO RSZ-0046] Found 572 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 561 hold buffers.

The far-load rule named 263 clock nets, trunk nets among them
(clknet_2_* above), but changed only 58: for 205 the log shows RSZ-3015
(no loads specified), since get_pins found no pin whose name holds an
escaped bracket, and the stage printed its line regardless (found in
eco-9). A trunk net's loads are the next buffers, which stand
far from their driver by design, so the rule was narrowed afterwards to
leaves, nets that drive no clock buffer. That narrowed form has not run yet.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - eco-7
     - eco-8
   * - setup slow / typ / fast (func)
     - -0.712 / +1.873 / +2.929 ns
     - -1.928 / +1.584 / +2.756 ns
     - -0.485 / +1.890 / +2.932 ns
   * - setup endpoints missed, slow
     - 67 (11.9 ns in all)
     - 145 (62.6 ns)
     - 35 (5.8 ns)
   * - hold slow / typ / fast (func)
     - -0.046 / -0.136 / -0.159 ns
     - -2.794 / -1.626 / -0.950 ns
     - -0.126 / -0.146 / -0.160 ns
   * - hold endpoints missed, fast
     - 280
     - 478
     - 146 (9.0 ns in all)
   * - clock-pin slew at typical
     - 409.7 ps, 47 pins over 150
     - 926.8 ps, 141 pins
     - 341.9 ps, 46 pins
   * - port skew
     - met
     - 2.23 ns
     - met
   * - electrical (slow): slew, capacitance, fanout pins over
     - 12, 29, 1
     - 7, 3, 1
     - 8, 3, 0
   * - clock latency, skew (the command's)
     - 2.91 ns, 0.72 ns
     - 5.19 ns, 4.42 ns
     - 3.05 ns, 1.17 ns
   * - cells, cell area
     - 40,639
     - 42,824, 840,207 um2
     - 41,251, 818,231 um2
   * - DRC, LVS, antenna
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, power
     - 0.115%, 24.23 mW
     - 0.125%, 24.78 mW
     - 0.108%, 25.03 mW

Every other check passed (26 of 29 that apply, mutants and drc included).
The worst setup path runs from u_fetch.read_ptr[11] to u_fetch.u_pixel_new,
the stream buffer's read address into its output register; the worst hold
path is u_writeback.slot_addr[1] into the scan input of slot_addr[3], a
shift path that the 561 hold buffers did not reach after rerouting.

This is the window's best database so far, and its views (one corner a
session) are those that the top reads. Its figures are not in
runs/signoff.csv, which keeps route-6's row: the run was made without
--record.
