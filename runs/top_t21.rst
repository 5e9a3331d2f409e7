Top with far clock sinks buffered before routing (top-t20's ECO, top-t21)
==========================================================================

top-t20's ECO on window-r2's final views
----------------------------------------

top-t20's routed database (runs/top_t19.rst) went into the ECO at 06:52,
8 threads, on window-r2's final views. Its first session read::

  worst slack max -1.74
  worst slack min -0.65
  tns max -354.06
  [INFO RSZ-0034] Found 381 slew violations.
  [INFO RSZ-0036] Found 179 capacitance violations.
  [INFO RSZ-0038] Inserted 427 buffers in 471 nets.
  eco: 1555 far clock sinks moved to 606 buffers
  eco: clk_ctl flops from 4.320 to 4.320 ns through 0 cells, clk_core flops at 3.190 ns
  eco: 343 drivers over 0.5 ns of slew on 525 paths short of setup buffered
  eco: 14881 nets changed, the wires of 15768 nets taken up and of 54188 kept

Its setup repair stopped at -1.373 ns with 28 endpoints short, all behind
one partition output: u_window2/cfg_ready, driven inside the partition by
a sg13g2_buf_1 (output195), carried 0.46 pF of the top's wire, with 2.91
ns of slew and 4.56 ns from the partition's clock pin, into
u_sequencer.data[10] (a probe on the routed database with the ECO's
extracted wires). The partition's Liberty view gave that output no
capacitance limit, so no repair at the top buffered it, and the ECO's
buffering of slow drivers passes over macro pins. The run was stopped
after the first session (07:27), since its setup could not close, and
three causes were taken into the flow:

- the partition's views give each output pin its driver's max_capacitance
  (0.3 pF for all 235 outputs; commit 3b2de27);
- the far clock sinks are moved at the clock-tree stage, before any route,
  by the ECO's own procedure (MVC_CTS_CLOCK_WIRE = 150 at the top; commit
  0e1bb1f). On top-t20's clock-tree database 1,531 sinks on 504 clock nets
  lay over 150 um from their driver, most under the sequencer's record
  clocks (425), the fetch entries' clocks (388), the register lanes' clocks
  (176) and the builder's leaves of clk_core (203): the builder's tree had
  left them there, not a later stage;
- the global-route repair keeps 25% of slew and capacitance in hand, as the
  ECO does (GR_ELECTRICAL_MARGIN; commit 0e1bb1f).

top-t21
-------

top-t21 is main's flow at commit 0e1bb1f, from the floorplan, on window-r2's
final database with views written by commit 3b2de27 (the same LEF, and
Liberty files that differ only by the output limits); the ECO rounds from
round 1 on read window-r3's views, whose obstruction is 0.48 um narrower
(scripts/abstract_within.py: 432 pins the same, 6 obstructions inside the
old ones). 8 threads, stages run by hand with the command lines that make
gives (floorplan 07:27, clock tree 07:42, global route 07:49, detailed
route 07:53 to 08:47, ECO from 08:47).

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - top-t20
     - top-t21
   * - far clock sinks moved at the clock-tree stage
     - none
     - 1,542 sinks to 589 buffers
   * - clk_core flops / clk_ctl flops, mean from the root after the tree
     - 3.159 / 4.171 ns
     - 3.190 / 4.188 ns
   * - hold buffers at the clock-tree stage
     -
     - 654
   * - global route: setup before / after repair, hold, overflow
     - -0.41 ns after repair, hold -0.26 ns, 0
     - -2.22 / -0.10 ns (TNS -0.11), hold -0.22 ns, 0; 8.38 m of wire
   * - detailed route
     - 0 violations (54 min)
     - 0 violations (54 min)
   * - routed database: setup, TNS, hold
     - -1.74 ns, -354.06 ns, -0.65 ns
     - -1.66 ns, -369.69 ns, -0.08 ns
   * - ECO first session: slew / capacitance violations, buffers
     - 381 / 179, 427
     - 280 / 391, 399
   * - ECO first session: far clock sinks moved
     - 1,555 to 606 buffers
     - 87 to 76 buffers
   * - ECO first session: setup after its repair
     - -1.373 ns (28 endpoints)
     - -0.395 ns (6 endpoints)
   * - ECO first session: nets changed, wires taken up
     - 14,881, 15,768
     - 11,139, 12,730
   * - ECO first route
     - not run (top-t19's did not converge: 690 violations after 12 passes)
     - 0 violations after 42 passes (50 min), then antenna rounds

The global-route repair's 25% margin did not bring the routed database's
electrical violations down: the wires of long nets come out of detailed
routing far heavier than their estimate. On top-t21's routed database the
extracted capacitance of nets over 20 fF is 1.10 times their placement
estimate at the median and 1.38 times at the 90th percentile, but the nets
of the worst slews read 1.4 to 2.1 times (0.106 pF estimated against
0.217 pF extracted at _58844_/Y, which then reached 3.84 ns of slew); a
probe on the routed database. The worst setup path of the routed database
runs from u_sequencer.cfg_valid[1] through a rebuffer and a fanout buffer
each driving 0.21 pF into u_sequencer.data[16] (-1.66 ns). The clk_ctl
flops still sit 1.2 ns after the clk_core flops, which the ECO can only
delay further.

The ECO rounds, chained as before (the edits of rounds 1 to 4 routed once,
then the last functional round at the slow corner on new extractions):

.. list-table::
   :header-rows: 1

   * - round
     - reading before its repair (setup / hold)
     - what it did
   * - 1, func fast
     - +2.85 / -0.23 ns
     - 4 hold buffers; one path 0.052 ns short; 1,679 nets changed
   * - 2, func slow
     - -2.78 / -0.02 ns
     - 14 line-buffer outputs over 48 fF buffered (u_line_buffer2 B_DOUT[18]
       at 71.39 fF), slow drivers buffered; setup repair stopped at -0.551
       ns with 12 endpoints short, all into u_sequencer.data; 657 nets
       changed
   * - 3, shift fast
     - +8.36 / -0.26 ns
     - 491 hold buffers; 980 nets changed
   * - 4, shift slow
     - +7.72 / +0.11 ns
     - 14 nets changed

Round 2 read -2.78 ns because round 1's hold buffers at the fast corner
cost setup at the slow corner on paths that were not near setup when the
protected list was made (an open item since top-t16). The route of rounds
1 to 4 ended with no violation after its antenna rounds (10:55 to 12:02).
The last round is in the section below; the clean-up, the final database
and sign-off had not run when this record was written, so no sign-off
figure of top-t21 exists.

top-t22
-------

top-t22 is top-t21 with estimates on global-route wires taking 1.6 times
the platform's capacitance on Metal4 and Metal5 (MVC_WIRE_CAP_SCALE,
commit c538e66). That scale leaves the placement and clock-tree stages as
they were, so top-t22 took over top-t21's clock-tree database (window-r2's
views with output limits) and ran from the global route on, on window-r3's
views, 8 threads, from 11:28.

.. list-table::
   :header-rows: 1

   * - global route, slow corner
     - top-t21
     - top-t22
   * - setup before the repair
     - -2.22 ns
     - -3.55 ns
   * - electrical repair: slew / capacitance violations, buffers
     - 17 / 7, 20
     - 154 / 171, 332
   * - setup repair: buffers, result (TNS)
     - 47, -0.10 ns (-0.11 ns)
     - 151, -0.09 ns (-0.24 ns)
   * - hold
     - -0.22 ns
     - -0.06 ns
   * - overflow, wire
     - 0, 8.38 m
     - 0, 8.38 m (Metal2 55.16%, Metal3 57.47%)

So the global-route repairs now buffer the long nets that the ECO had to
buffer on top-t21, at the same wire length and with no overflow. top-t22's
detailed route ended with no violation after its antenna rounds (11:35 to
12:29), and its ECO's first session read the routed database closer to
sign-off than top-t21's:

.. list-table::
   :header-rows: 1

   * - routed database, slow corner (ECO's extraction)
     - top-t21
     - top-t22
   * - setup, TNS
     - -1.66 ns, -369.69 ns
     - -0.96 ns, -73.48 ns
   * - hold
     - -0.08 ns
     - -0.05 ns
   * - ECO first session: slew / capacitance violations, buffers
     - 280 / 391, 399
     - 115 / 267, 200
   * - ECO first session: far clock sinks moved
     - 87 to 76 buffers
     - 87 to 76 buffers

Its ECO had just begun at this record.
A first try of the scale on every layer and on the placement wire model
(1.4 times) held the placement repair at -0.673 ns with 1,911 endpoints
short on paths that top-t21 had closed there, and was stopped after 20
minutes.

Where the builds stand
----------------------

Both builds stay in the build folder for the next session. top-t21's last
round (round 5, at the slow corner on the extraction of round 4's routed
database) read -0.42 ns and repaired setup to +0.099 ns against its 0.2 ns
margin, 232 nets changed; its route, the clean-up and the final database
had not run to the end at this record. top-t22 has its routed database
(route.odb) and its ECO's first session under way; its ECO starts again
from route.odb.
