Top with its detoured clock nets routed again (top-t27)
=======================================================

top-t27 is top-t26's ECO database (runs/top_t26.rst) through a new stage
of the flow, the mend (flow/mend.tcl, flow/mend_route.tcl, commit d65c7bd),
and the final stage, with ``make final-top NUM_CORES=6`` on top-t26's build
folder. The RTL, the partition (window-r5) and every stage before the mend
are top-t26's. The partition's final stage now reads its ECO database by
name (final_source_mvc_window) and was run again: its database and views
came out byte for byte the same as window-r5's, its GDS only in its date.

Whole sign-off of top-t26
-------------------------

``signoff run signoff/mvc_top.toml --record -j 8`` on top-t26, the first
whole run on the current RTL, ended SIGNOFF OPEN mvc_top, 26 checks passed,
open only on pending rows: slack (shift hold at the fast corner, -0.016
ns), clocks (shift port skew of clk_core, 1.859 ns), levels (the
partition's mutant bar) and goals (die area and the two rate goals). drc
passed in 4,864 s (3 of 3), mutants 2 of 2 (27 of 30, 17 of 20), lvs,
gatesim (24 of 24), ir and the bench (17 of 17) passed. Its record was
replaced by top-t27's.

Why the gated clocks came late
------------------------------

A probe (OpenROAD and Python scripts outside the repository, not the
command) measured every clock net's routed length on top-t26's routed
database and on its final one, from their DEF files:

- u_registers g_window[0].g_slot[6] lane 1: the ECO's legalization moved
  the first buffer after the clock gate by 6.24 um; the incremental global
  route of the ECO's first session then gave the net from it to the next
  two buffers guides over 7 to 842 um in x and 310 to 698 um in y, for 156
  um between its pins, and the detailed router followed them: 2,286 um of
  wire (155.9 um on the routed database), 0.426 pF at the slow corner.
- Twelve more gated clock nets of the register file came out of the ECO
  1.6 to 3.9 times as long as on the routed database, for example the net
  behind the clock gate of g_window[3].g_slot[11] lane 3, 88 um to 319 um.
  An sg13g2_slgcp_1 drives each of those first nets.
- Destroying a net's wire and running the incremental global route again
  left its guides as they were (the router keeps a net's route while its
  pins stay in their global-routing cells). With wire and guides removed,
  ``global_route`` routed only the five unwired nets, in 7 s, and gave the
  slot 6 net guides over 382 to 475 um in x.

The mend takes up wire and guides of every clock net behind a clock gate
whose wire is longer than 1.5 times its pins' span plus 100 um, leaving the
divided clock's nets alone (the ECO balances clk_ctl_out against them),
repairs hold in shift at the fast corner with the ECO's margin, and routes
in a session of its own.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - mend: detoured gated clock nets
     - 15 of 4,337 (13 of the register file, one compositor entry clock,
       one of the ECO's fanout splits)
   * - mend: shift hold at the fast corner
     - 4 endpoints under the 0.05 ns margin, 4 hold buffers; +0.05 ns on
       the flow's view after it
   * - mend route
     - 0 violations, 0 antenna violations
   * - the 15 nets after the route (from the final DEF)
     - slot 6 lane 1: 2,285.7 to 160.8 um; the register file's nets 0.98 to
       1.25 times their length on the routed database; the compositor entry
       clock 862 um (1,389 on the routed database) to 578 um

Sign-off
--------

``signoff run signoff/mvc_top.toml --record -j 12`` on top-t27 ended
SIGNOFF FAIL mvc_top, 24 checks passed, failed: drc and lvs, open on
pending rows: slack, clocks, levels and goals. Neither failure is a
finding on the layout:

- drc: one of its klayout runs (extra0) was killed by the kernel for
  memory (exit -9, no output), with the CI rehearsal running beside it;
  the other two items passed.
- lvs: 11 of 12 items passed; the twelfth found nothing to show that the
  partition is clean. top-t27's build folder had run the partition's final
  stage again, whose GDS differs from window-r5's only in its date, and
  the command took the partition's sign-off run as evidence only for the
  GDS that run had read. For the same reason the power check counted no
  partition power: the record's 42.97 mW leaves out the four partitions
  (top-t26's whole run: 155.8 mW, with 28.21 mW for each partition).

The partition's GDS was then put back to window-r5's, byte for byte, and
drc and lvs were run again with ``--only lvs,drc -j 5``, and power and
ir with ``--only``: lvs passed, 11 of 11 items (634 s); power passed,
155.8 mW with 28.21 mW for each partition; ir passed, 0.150% (1.80 mV).
drc passed, 3 of 3 items (3,931 s), in the same ``--only`` run.

bench 17 of 17, coverage, mutants 2 of 2 (27 of 30, 17 of 20), equiv,
crossings 18 of 18, electrical 19 of 19, gatesim 24 of 24, routing and
antenna passed in the whole run. The record in runs/signoff.csv is this
run's.

Setup and func hold are top-t26's to the picosecond; shift hold moved at
the typical and fast corners (-0.0169 against -0.0164 ns at the fast one).
The mend changed clock nets of the clk_ctl domain and added four hold
buffers in shift.

.. list-table::
   :header-rows: 1

   * - figure
     - top-t26
     - top-t27
   * - setup slow / typ / fast (ns)
     - +0.125 / +1.898 / +2.878
     - +0.125 / +1.898 / +2.878
   * - hold func slow / typ / fast (ns)
     - +0.156 / +0.081 / +0.041
     - +0.156 / +0.081 / +0.041
   * - hold shift slow / typ / fast (ns)
     - +0.156 / +0.074 / -0.016
     - +0.156 / +0.073 / -0.017
   * - shift port skew of clk_core, slow / typ (ns, at most 1.2)
     - 1.859 / 1.214 (25 and 3 registers over)
     - 1.345 / met (4 registers over at the slow corner)
   * - hold buffers (scripts/hold_area.py)
     - 3.94% (3,551 cells)
     - 3.95% (3,555 sg13g2_dlygate4sd3_1 and 2 sg13g2_buf_4)

What is left
------------

Port skew in shift. The four registers over the bar are lane 3 of
u_registers g_window[2].g_slot[11], at 4.691 ns against a mean of 3.346 ns.
Its clock gate drives 195 um of wire for 61 um of span, under the mend's
bar. In shift the clk_ctl registers take clk_core through the divider's
bypass, where the ECO's two delay cells add 0.84 ns at the slow corner, and
the register file's latest lanes sit 1.15 to 1.35 ns after the mean, so the
bar leaves little room on that tree.

Shift hold at the fast corner. Sign-off times scan_in[0] from the clk_core
register nearest the mean clock arrival, u_compositor.setup_pitch[28] at
1.311 ns. The flow's session reads the constraints before the extracted
wires, takes another register (a clk_core pin at 1.513 ns) and read the
path at +0.187 ns, so its repair did not take it. Reading the constraints
again after the extraction, in a probe on the mend's database, had not
ended after 50 minutes on four threads and was stopped.

The project's own checks on top-t27's final netlists and database: SCAN
PASS, 88 of 88 chains (16 of 16 in the partition); XCHECK PASS, 15 control
outputs from 4 start states (6 partition outputs from 3); hold buffers
3.95% (scripts/hold_area.py); floorplan targets PASS, 51.94% and 29.76 um
channels. Flat timing, the clock-tree figures across the levels, the IR
budget and the drc-edge script were not run on top-t27.
