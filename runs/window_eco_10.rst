Partition rebuilt, with an ECO that reroutes along the old guides (eco-10)
=========================================================================

The partition built from an empty build folder on a new machine, with the
frozen RTL (5eb98d3) and the flow of this landing, 8 threads: synthesis to
the routed database in 24 minutes (24,646 logic cells at synthesis, where
cts-c10 had 24,644). Then the ECO stage, the final database, the views and
`signoff run signoff/mvc_window.toml --record` in full.

The routed database, extracted in the ECO's own session (slow and fast
corners, capacitance scaled as sign-off scales it)::

  worst slack max -0.60
  worst slack min -0.06
  tns max -16.07

The first ECO session (repair_design, the clock rule, setup and hold)::

  [INFO RSZ-0039] Resized 74 instances.
  [INFO RSZ-0038] Inserted 85 buffers in 161 nets.
  eco: 183 far clock sinks moved to 138 buffers
  [INFO RSZ-0051] Resized 91 instances: 91 up, 0 up match, 0 down, 0 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 484 hold buffers.

Routing the edit
----------------

The aim was a route that keeps the wires of every unchanged net, since
each full reroute had undone part of the repair (cts-c11). Four ways were
tried on this one edit, each from the same repaired database:

.. list-table::
   :header-rows: 1

   * - route of the edit
     - result
   * - wires of the 1,092 changed nets and of the 875 nets at ports and
       SRAM pins taken up; the kept nets' guides cleared, so that the
       detailed router leaves them alone
     - stalled: 382 violations after eight passes (358 Metal2 shorts, 25
       spacing); stopped. New cells' pins lay under kept Metal2 wires,
       which the router cannot move without guides.
   * - as above, and also the 2,393 nets with a Metal1 or Metal2 wire or
       via over one of the 877 new, resized or moved cells (a micron
       around them)
     - 0 violations after the antenna rounds (51 nets, 99 diodes), but 150
       kept nets had lost their wires (``[WARNING ODB-0232] Net _01136_ is
       not routed.``): the router took their wires up and had no guides to
       route them again
   * - those 150 nets given one guide box over their pins on every layer,
       in another pass
     - stalled at 95 to 108 violations (Metal4 shorts); stopped
   * - every wire taken up, every net keeping the guides of the first
       global route (new and changed nets get theirs from the incremental
       global route)
     - 0 violations, antenna rounds with 117 and then 4 diodes, routed:
       the form that the flow keeps

Two other faults came up on the way: placement estimates loaded ahead of
the extracted SPEF stop the repair (``[ERROR EST-0104] inconsistent
parasitics state``), so the ECO sessions read the SPEF alone; and editing a
Tcl stage script while OpenROAD runs it breaks that run (``invalid command
name "same"``), which lost one attempt.

Rounds
------

The second session (functional mode, both corners) read the rerouted
wires::

  eco_round_1: func mode, corners slow fast
  worst slack max -0.87
  worst slack min -0.09
  tns max -50.44
  [INFO RSZ-0038] Inserted 17 buffers in 106 nets.
  [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 170 hold buffers.

and the third (shift mode) added 12 hold buffers. Setup was 0.27 ns worse
after the reroute than before the repair. Its worst path runs through
fanout12204, a sg13g2_buf_1 that the first session's repair_design made,
which drives 253 fF once routed (1.258 ns, slew 1.59 ns)::

     8    0.253    1.592    1.258    5.686 ^ fanout12204/X (sg13g2_buf_1)

A net that the repair makes has no wire in the session (the SPEF does not
name it, and ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``), so new buffers are sized for pin loads alone. The flow can bar
the weakest buffers from the ECO (ECO_DONT_USE, set at the top).

Run eco-11 took the same routed database through the three sessions with
sg13g2_buf_1 and sg13g2_buf_2 barred and one route at the end only
(MVC_ECO_CHAIN). Read in one session of the flow's own with both corners
(extracted, capacitance scaled), against eco-10's final database read the
same way:

.. list-table::
   :header-rows: 1

   * - flow's extraction, slow and fast
     - eco-10 (routed after each session)
     - eco-11 (routed once, weak buffers barred)
   * - setup WNS, TNS
     - -0.30 ns, -1.01 ns
     - -1.04 ns, -29.55 ns
   * - hold WNS
     - +0.03 ns
     - -0.07 ns

A repair on the routed wires after each route is what closes the gap: the
reroute itself costs the repair (-0.87 ns after the first one), and the
round on those wires brings it back. The partition keeps a route after each
session. The two changes of eco-11 were not tried apart, so what barring
the weak buffers alone gains is not known. eco-11 was not taken to sign-off.

Sign-off
--------

``signoff run signoff/mvc_window.toml --record`` in full, 8 threads for the
flow and 6 for the command::

  OPEN  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.30272 ns (at least 0), u_scaler.u_stage2.q[27]$_DFF_P_/Q to u_motion_line.u_macro/A_MEN; 8 of 15443 endpoints miss, by 1.006 ns in all
  OPEN  clocks       8 of 10 items passed
        fail slew/func/typ_1p20V_25C: 170.51 ps (at most 150), u_blend.u_side.q[26]$_DFF_P_/CLK; 1 of 7616 pins over
  OPEN  electrical   14 of 19 items passed
        fail slew/func/slow_1p08V_125C: 13 pins over; worst _30679_/B 3.053 ns (at most 2.507), _30659_/Y 3.05 ns (at most 2.507)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout4807/X 410.9 fF (at most 300)
  SIGNOFF OPEN mvc_window (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - cts-c10
     - eco-10
   * - setup slow / typ / fast (func)
     - -0.891 / +1.980 / +3.016 ns
     - -0.303 / +2.123 / +3.119 ns
   * - setup endpoints missed, slow
     - 193 (72.9 ns)
     - 8 (1.006 ns)
   * - hold slow / typ / fast (both modes)
     - +0.264 / +0.131 / +0.033 ns
     - +0.197 / +0.132 / +0.018 ns
   * - clock-pin slew at typical
     - 341.4 ps, 47 pins
     - 170.5 ps, 1 pin
   * - clock latency, skew, port skew
     - 2.32 ns, 0.98 ns
     - 2.48 ns, 0.79 ns, 0.58 ns
   * - slew, capacitance pins over (slow)
     - 2, 3
     - 13, 1 (shift)
   * - cells, cell area, utilization
     - 40,347, 798,017 um2
     - 40,631, 803,852 um2, 72.4%
   * - wire length, vias
     - 2.520 M um
     - 2.535 M um, 291,110
   * - IR drop, power
     - 0.108%, 23.61 mW
     - 0.110%, 23.95 mW
   * - DRC, LVS, antennas, gatesim, rtl, mutants
     - 0, clean, clean, pass, pass, pass
     - 0, clean, clean, pass, pass, pass (90%, 75% control)

Setup is a third of cts-c10's miss on 8 endpoints, all into the motion
line SRAM's A_MEN from the scaler; hold is met everywhere. The slew misses
are new: 13 pins around _30659_ and _30679_ at 3.05 ns, which the ECO's
repair_design did not take (not looked into in this run). eco-10 is the
partition that top-t6 reads, and its row in runs/signoff.csv.
