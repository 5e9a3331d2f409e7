Top on the partition of eco-10, with an ECO (top-t6)
====================================================

The top built from an empty build folder on the partition's final views of
eco-10, with the flow of this landing, 8 threads, and the first ECO at the
top: a session for slew, capacitance, the clock rule and setup at the slow
corner, routed; then hold at the fast and the slow corner in each mode, one
corner in each session (setup again in the slow functional one), the four
chained without a route between them (MVC_ECO_CHAIN) and routed once; the
weakest buffers barred from the ECO (ECO_DONT_USE). Then the final
database, the views and `signoff run signoff/mvc_top.toml --record` with
every check but drc.

An earlier try (top-t6a) had started the top on the partition's routed
views, before the partition's ECO, to gain the hour that the partition's
ECO took. Its abstract did not equal the final one: the obstructions cover
the box of the shapes on each layer, and the partition's ECO widened it by
1.44 um at the west edge (``RECT 2.255 0 794.545 1739.43`` before,
``RECT 0.815 0 794.545 1739.43`` after). A top signed with the final
views must be placed on them (the macros check), so top-t6a was stopped
after its ECO and top-t6 started again from synthesis on the final views.

The flow's own lines::

  cts: clk_core flops at 5.081 ns, clk_ctl flops at 4.595 ns from the root, tap wanted at 1.315 ns
  cts: 5 tap buffers, divider at 1.347 ns against 1.315 ns wanted
  hold, fast corner:  [INFO RSZ-0032] Inserted 815 hold buffers.
  hold, slow corner:  [INFO RSZ-0032] Inserted 5 hold buffers.
  shift:              [INFO RSZ-0032] Inserted 1281 hold buffers.
  global route:       worst slack max -2.18 before repair, -0.42 after
  routed, extracted (slow):  worst slack max -0.79, worst slack min -0.44, tns max -54.03
  eco:                [INFO RSZ-0038] Inserted 129 buffers in 138 nets.
                      eco: 331 far clock sinks moved to 211 buffers
                      [INFO RSZ-0051] Resized 136 instances: 136 up, 0 up match, 0 down, 0 VT

Each reroute took back part of the repair. After the first one the slow
functional round read::

  eco_round_2: func mode, corners slow
  worst slack max -1.58
  worst slack min -0.31
  tns max -88.96
  [INFO RSZ-0038] Inserted 30 buffers in 40 nets.
  [INFO RSZ-0051] Resized 121 instances: 121 up, 0 up match, 0 down, 0 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

The hold rounds added 22 (functional, fast), 1 (functional, slow) and 141
(shift, fast) hold buffers and none in shift at the slow corner; the four
edits were routed once (0 violations, antenna rounds with diodes).

Sign-off
--------

``signoff run signoff/mvc_top.toml --record`` with every check but drc
(``--only`` with the other 32 names), 8 threads; drc in a run of its own
beside it::

  OPEN  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -1.5839 ns (at least 0), u_compositor.block_step[1]$_DFF_PN0_/Q to u_compositor.stage1_pixels[0][6]$_DFF_P_/D; 157 of 25892 endpoints miss, by 155.5 ns in all
  FAIL  macros       11 of 12 items passed
        fail pending/*: nothing fails under the pending row mvc_top:macros: remove the row
  FAIL  sdc          21 of 22 items passed
        fail output_delay/shift: clk_ctl_out: [4.07, 14.07] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 10)
  OPEN  clocks       23 of 25 items passed
        fail slew/func/typ_1p20V_25C: 181.45 ps (at most 150), scan_lockup_2/GATE_N; 2 of 12260 pins over
  SIGNOFF FAIL mvc_top (not signed off): 22 passed; failed: macros, sdc; open: size, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t5
     - top-t6
   * - setup, func, slow / typ / fast
     - -1.145 ns (302 endpoints, 88.3 ns)
     - -1.584 ns (157 endpoints, 155.5 ns) / +1.895 / +2.793 ns
   * - hold, func, slow / typ / fast
     - -0.061 / -0.016 / -0.032 ns
     - +0.091 / +0.060 / +0.038 ns
   * - hold, shift, slow / typ / fast
     - -0.578 / -0.381 / -0.289 ns
     - +0.091 / +0.044 / +0.018 ns
   * - clk_ctl_out in shift
     - output hold -1.092 ns
     - hold met; the port budget check fails (sdc)
   * - clock-pin slew at typical
     - 254.5 ps, 5 pins
     - 181.5 ps, 2 pins
   * - slew, capacitance pins over (slow)
     - 134, 7
     - 4, 6
   * - clock latency, skew, port skew
     -
     - 4.38 ns, 3.62 ns, 0.61 ns
   * - macros (the partition's abstract)
     - fail: placed on eco-8's
     - the partition's final abstract; only the stale pending row fails
   * - cells (the command's count), placed, cell area
     - 41,856, 1,401,192 um2
     - 41,856, 73,246, 1,420,183 um2 (53.5%)
   * - wire length, vias
     - 7.117 M um
     - 7.169 M um, 508,470
   * - IR drop, power
     - 0.122%, 134.9 mW
     - 0.109%, 137.6 mW
   * - LVS, antennas, gatesim, rtl, mutants, crossings
     - clean, clean, pass, pass, pass, pass
     - clean, clean, pass, pass, pass, pass
   * - DRC
     - not judged (a deck stopped for memory)
     - not judged: the drc run of its own had not ended after 70 minutes at this landing; of its KLayout decks that had ended, one reported five marks of rule M4.d and the others none

Hold is met at every corner in both modes, for the first time at the top,
and slew and capacitance fell from 141 pins to 10. Setup got worse. Its
worst path runs through two sg13g2_dlygate4sd3_1 cells named fanout23492
and fanout23491 (1.257 and 1.390 ns)::

     6  148.0484    0.9377    1.2565    6.4649 ^ fanout23492/X (sg13g2_dlygate4sd3_1)
     8   97.4736    0.6251    1.3903    7.8551 ^ fanout23491/X (sg13g2_dlygate4sd3_1)

With sg13g2_buf_1 and sg13g2_buf_2 barred (ECO_DONT_USE), repair_design
took the delay cells as its smallest buffers: the final top holds 29 of
them under repair names, the partition of eco-10 (no bar) none. The bar
must keep the delay cells out of repair_design and setup repair, or go;
that is the next run's change, not made here. The shift constraint on
clk_ctl_out (fe294eb) met its hold but breaks the shift port budget, which
is measured from the mean clock arrival; it stays open in signoff/pending.
The top is still FAIL on the macros check only through its pending row,
which is removed with this record.
