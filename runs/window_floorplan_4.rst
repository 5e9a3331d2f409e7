Window floorplan after the clock tree (floorplan-4)
===================================================

Global routing after the clock tree (flow/global_route.tcl, 50 rounds of
rip-up, no congestion allowed) failed on the planned arrangement of the
window's SRAMs: the three macros stacked at the west edge of the lower half
(field line R0, scaler line MX, motion line MX, 40 um channels), at an aspect
of 3.0. Almost every overflow lay in global-routing cells of no capacity over
the macros (Metal2 and Metal4 are blocked there and Metal5 runs across), on a
few dozen nets that the placer had put on both sides of a macro. Two such nets
from that run::

  net1307: u_field_line.u_macro/A_DIN[5] @5.22,464.94  wire1338/X @71.52,869.4
  _03817_: _21635_/X @72.48,449.82  _21679_/A @76.32,1054.62

The field line's write data came from a buffer in the scaler's pin channel,
and the edge logic was split across the stack. Each arrangement below was
placed, given its clock tree and globally routed on the same RTL (1a16f70)
and settings; only the macro placement and the aspect changed.

.. list-table::
   :header-rows: 1

   * - arrangement
     - aspect
     - core (um)
     - overflows
     - where
   * - plan: stack at the west of the lower half, 40 um channels (RTL f94f67f)
     - 3.0
     - 674 x 2,022
     - 602
     - over the stack, between the three pin edges
   * - motion R0, field MX, shared 60 um channel, scaler R0
     - 3.0
     - 676 x 2,026
     - 9,212
     - across the whole width at the scaler
   * - field MX, shared 60 um channel, scaler R0, motion MX
     - 3.0
     - 676 x 2,026
     - 6,326
     - over the pair, both sides of the shared channel
   * - field R0 at the north edge, 60 um channel, scaler R0 below, motion R0
       at the north-east corner
     - 3.0
     - 676 x 2,026
     - 729
     - field-line read data crossing the scaler line
   * - field R0 and motion R0 in the two north corners, scaler R0 at the
       west edge a third of the way up
     - 3.0
     - 676 x 2,026
     - 759
     - over the scaler line (edge and blend nets)
   * - the same
     - 2.6
     - 726 x 1,886
     - 1,107
     - over the scaler line
   * - the same
     - 2.2
     - 789 x 1,735
     - 0
     -

A face-to-face pair drew the pipeline into its shared channel from both
sides and was the worst. With no macro facing another, what is left is the
corridor beside the 416 um scaler line, which carries every wire between the
logic above and below it; at 2.2 it is 368 um wide and routes. The field and
motion lines stand against the north edge, so nothing passes them. The
outline grows from 684 x 2,030 um to 799 x 1,743 um for the same 52%
starting utilization, and the die widens with the partitions' row.

The specification's floorplan section was changed to this arrangement.
