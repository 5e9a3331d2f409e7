Partition signed off on the shorter tree (eco-19)
=================================================

eco-18's routed database (its clock tree, placement and detailed route,
runs/window_eco_18.rst) with the partition ECO of this landing, 8 threads.
The route stage was taken over: its inputs differ from eco-18's only in
comments and in settings that the ECO alone reads. The ECO ran in three
steps, each recorded below: the flow of commit 4282b68 with the
weak-driver buffering, then the clean-up route of commit 258c0a5, then the
last functional round of commit 35ff360. The committed flow runs them in
that order save that the clean-up comes after the last round; there it
found nothing to do.

Causes and fixes
----------------

- eco-18 missed setup by 0.102 ns through a sg13g2_o21ai_1 on 102 fF
  (1.54 ns of slew). The partition's ECO now buffers drivers over 0.5 ns of
  slew on paths short of setup before its setup repair, as the top's does
  (``ECO_SETUP_BUFFER_SLEW``): 63 drivers in the first session, 3 in the
  functional round.
- The ECO's last route, that of the shift round, ended with 15 violations,
  all shorts of net128 (input128 to wire4988, a port buffer and a repeater
  at the west edge) to VDD and VSS on Metal4 and Metal5, and the sign-off
  routing and LVS checks failed on them. In eco-18 the global router had
  sent that net straight up the channel west of the scaler line's SRAM; in
  eco-19 the channel was full and its guides ran round the SRAM's east
  corner and over it, where the straps are. A reroute of the net alone kept
  its guides ("rerouting 0 nets"), since the global router reroutes only
  nets that it sees made or changed. flow/eco_clean.tcl makes each net of
  the last route's report anew under its own name, routes it globally
  (799 um along the west edge) and routes it with every other wire kept:
  0 violations.
- Then setup missed by 0.071 ns at one clock gate, from rd_stream[1] through
  two hold delay cells, on the wires of the shift round's route; the
  functional round before it had left at least 0.49 ns. A last functional
  round now repairs setup and hold on those wires and keeps the wires of
  the nets it leaves alone (``MVC_ECO_LAST_ROUND = func``,
  ``ECO_LAST_KEEP_WIRES``): 123 nets changed, 39,487 wires kept, the route
  ended with 0 violations.

The flow's lines::

  eco:            worst slack max -1.21 ns on the extracted wires; 63 drivers buffered
  eco_round_1:    func: 3 drivers over 0.5 ns of slew on 8 paths short of setup buffered; setup 0.488 ns after the repair
  eco_round_2:    shift: 55 nets changed, the wires of 40473 nets taken up; route: 15 violations
  eco_clean:      eco_round_2_route_drc.rpt holds 15 violations on 3 nets; net128 taken up; route: 0 violations
  eco_round_3:    func (last): setup 0.473 ns after the repair; 123 nets changed, 1013 wires taken up, 39487 kept; route: 0 violations
  eco_clean:      eco_round_3_route_drc.rpt holds 0 violations on 0 nets

Sign-off
--------

After the weak-driver buffering alone, ``signoff run`` failed on routing
and LVS (the shorts) with setup open at -0.071 ns; after the clean-up
route, routing and LVS passed and setup stayed at -0.071 ns. After the
last round, ``signoff run signoff/mvc_window.toml --record -j 6``, every
check, with the pending row mvc_window:slack removed::

  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS mvc_window: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - eco-17
     - eco-18
     - eco-19
   * - setup, func, slow / typ / fast
     - +0.332 / +2.377 / +3.242 ns
     - -0.102 / +1.891 / +2.910 ns
     - +0.482 / +2.158 / +3.084 ns
   * - hold, slow / typ / fast (both modes)
     - +0.203 / +0.139 / +0.077 ns
     - +0.241 / +0.137 / +0.075 ns
     - +0.240 / +0.138 / +0.080 ns
   * - clk_core mean arrival, slow / typ / fast
     - 2.515 / 1.570 / 1.041 ns
     - 2.062 / 1.315 / 0.893 ns
     - 2.069 / 1.321 / 0.898 ns
   * - clock skew, port skew
     - 0.845, 0.639 ns
     - 0.901, 0.569 ns
     - 0.902, 0.571 ns
   * - clock-pin slew at typical
     - 145.6 ps
     - 103.1 ps
     - 101.3 ps
   * - the slow view's max / min clock tree path at clk_core
     - 2.742 / 1.897 ns
     - 2.233 / 1.332 ns
     - 2.245 / 1.343 ns
   * - placed cells, cell area
     - 40,625, 805,136 um2
     - 40,745, 806,963 um2
     - 40,803, 808,901 um2
   * - IR drop, power
     - 0.109%, 24.0 mW
     - 0.134%, 23.8 mW
     - 0.134%, 23.9 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

eco-19 is the signed-off partition from this landing and the one that
top-t17 uses. Its abstract obstructs from 0.815 um at the west edge
against eco-18's 0.335 um; the pins are the same.
