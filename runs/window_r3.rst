Partition with SRAM outputs buffered in the ECO (window-r3)
===========================================================

window-r3 is window-r2 with one change to the partition's ECO: SRAM
outputs that drive more than 48 fF (their 64 fF limit at the slow corner
less the ECO's 25% electrical margin) get a sg13g2_buf_4 beside the pin in
the functional rounds, as the top's ECO already did (ECO_MACRO_OUTPUT_* in
flow/mvc_window/route.mk, commit e539c2f). window-r2's sign-off had failed
on one such output, u_field_line.u_macro/A_DOUT[19], at 64.95 fF.

It started from window-r2's routed database (a copy of its build folder up
to route.odb, whose stage hashes are those of main) and ran the ECO, the
final stage and the views by hand with the command lines that make gives,
at 4 threads, from 06:52 to 09:16 (2 hours 24 minutes). The views were
written with the output limits of commit 3b2de27 (each output pin carries
its driver's max_capacitance, 0.3 pF for all 235). The ECO ran with
flow/eco.tcl and flow/eco_clock.tcl as they stood before commit 0e1bb1f,
which moved the far-sink loop into a procedure without changing what it
does at this level.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - window-r2
     - window-r3
   * - routed database before the ECO, setup / hold
     - -0.58 / -0.03 ns
     - -0.58 / -0.03 ns (the same database)
   * - SRAM outputs buffered by the ECO
     - none
     - 5: A_DOUT[18] (50.63 fF) and A_DOUT[19] (59.06 fF) of u_field_line,
       A_DOUT[8] of u_scaler_line (57.03 fF) in round 1, two more in round 3
   * - ECO rounds, last round's reading before its repair
     - 3, +0.25 / +0.10 ns
     - 3, +0.22 / +0.10 ns
   * - ECO routes
     - all ended with no violation
     - all ended with no violation (12, 10, 11 and 6 passes)
   * - clk_core sinks from the pin on the final database, first / 2% / 98% / last
     - 1.362 / 1.383 / 1.624 / 1.684 ns
     - 1.371 / 1.393 / 1.637 / 1.678 ns
   * - sinks beyond 150 um of their driver (final)
     - 0
     - 0
   * - hold buffers (scripts/hold_area.py)
     - 1.46%
     - 1.44% (11,855 um2, 726 cells)
   * - cell area (final)
     - 824,873 um2
     - 824,794 um2

The clock figures are from ``make clock-tree-window STAGE=final`` and the
hold figure from scripts/hold_area.py, both on window-r3's final database.
As in window-r2, 2% of the sinks lie past 1.6 ns, the last 0.08 ns past
it, with the spread at 0.31 ns (0.24 ns between 2% and 98%).

Sign-off
--------

``signoff run signoff/mvc_window.toml -j 4 --record`` on the final database,
from a checkout of commit 0e1bb1f whose build folder held window-r3 (09:17
to 10:11)::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS mvc_window: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, written to runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func
     - +0.262 ns
     - +2.426 ns
     - +3.303 ns
   * - hold, func and shift
     - +0.278 ns
     - +0.170 ns
     - +0.097 ns
   * - clock-pin slew at typical
     -
     - 46.4 ps (at most 150)
     -
   * - clk_core port-register skew
     - 0.171 ns
     - 0.127 ns
     - 0.095 ns

Power 26.59 mW, cell area 824,794 um2, 42,068 timed endpoints, the same
three exceptions. The worst setup path runs from u_scaler.u_stage2.q[27] to
u_writeback.hist_addr[23]; window-r1's was +0.068 ns. The mutants check
passes with the same seven survivors that window-r1's sign-off listed.

window-r3 is the signed-off partition from this record on; window-r1 and
window-r2 stay in their records.
