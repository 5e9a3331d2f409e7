Partition ECO with the leaf-only clock rule (eco-9)
===================================================

The ECO stage of eco-8 again on the routed database of route-6, with the
far-load rule narrowed to clock leaves (nets that drive no clock buffer),
then `signoff run signoff/mvc_window.toml --record` in full. The stage's
own lines::

  eco: clknet_2_0_0_u_blend.u_side.gated_clk had 7 of 7 loads beyond 150 um, all moved to a buffer at their centre
  eco: delaynet_27_clk_core had 2 of 2 loads beyond 150 um, all moved to a buffer at their centre
  [INFO RSZ-0046] Found 457 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 402 hold buffers.

The rule named 134 nets, against 263 in eco-8, and no trunk net. Only 4 of
them were changed: for the other 130 the log shows RSZ-3015
(insertBufferBeforeLoads: no loads specified), because get_pins found no
pin whose name holds an escaped bracket (STA-0363), and the stage printed
its line all the same. In eco-8 the same happened to 205 of 263 nets, so
its 58 changed nets were mostly trunk nets, whose pins have plain names.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - eco-8
     - eco-9
   * - setup slow / typ / fast (func)
     - -0.485 / +1.890 / +2.932 ns
     - -1.166 / +1.846 / +2.922 ns
   * - setup endpoints missed, slow
     - 35
     - 292 (116 ns in all)
   * - hold slow / typ / fast (func)
     - -0.126 / -0.146 / -0.160 ns
     - +0.116 / -0.061 / -0.113 ns
   * - hold endpoints missed, fast
     - 146
     - 26 (1.09 ns in all)
   * - clock latency, skew
     - 3.05 ns, 1.17 ns
     - 2.85 ns, 0.77 ns
   * - clock-pin slew at typical
     - 341.9 ps, 46 pins
     - 403.7 ps, 44 pins
   * - slew, capacitance pins over (slow)
     - 8, 3
     - 8, 3
   * - cells, cell area
     - 41,251, 818,231 um2
     - 40,986, 814,141 um2
   * - IR drop, power
     - 0.108%, 25.03 mW
     - 0.113%, 24.29 mW

DRC, LVS and antennas stayed clean, and 26 checks passed as before.
Without eco-8's trunk buffers the tree kept 0.2 ns less latency and 0.4 ns
less skew, and a quarter of the hold misses were left, but setup got
worse. Its worst path,
u_scaler.u_stage2.q[27] to u_fetch.reserved[11], runs through a
sg13g2_nand4_1 that drives 106 fF of rerouted wire (1.89 ns of slew,
1.56 ns of delay)::

  1  105.5855    1.8936    1.5632    6.6609 v _18235_/Y (sg13g2_nand4_1)

The ECO repairs on the wires of the routed database and then routes every
signal net again, so a repaired net can come back longer than it was
repaired for. The top kept reading eco-8's views.

Fixes (commit 4aeadce): the clock buffers are made by odb with a check that
every load moved, far sinks are grouped by position, and a second ECO
session repairs on the rerouted wires and routes again only the nets of
new, moved or resized cells.
