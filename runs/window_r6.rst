Partition with diodes at its inputs and SRAM pins (window-r6)
=============================================================

window-r6 builds the partition from an empty build folder with the
partition antenna guard (flow/mvc_window/antenna_guard.tcl, commit
ae418e8). The partition's abstract carries no antenna figures, so the
top's metal on a net that enters the partition is summed in the GDS with
the gates inside it, which neither level's check_antennas sees; the SRAMs'
LEFs carry none for their input pins either. Before global routing the
guard puts an sg13g2_antennanp beside each input pin, beside each gate and
SRAM pin that an input port's net drives, and beside every SRAM input pin.
The RTL and every other stage are window-r5's.
``make cts-window`` and then ``make final-window views-window`` ran at 8
threads, from synthesis at 13:21 to the last view at 16:34, with the CI
rehearsal beside it for half an hour::

  synthesis: 25988 cells, 8648 flops (28004 with buffers)
  antenna_guard: 195 input ports, 195 diodes beside their loads, 402 more beside SRAM input pins, 792 in all
  eco_round: no round 4 at this level
  eco_fix: none at this level

Synthesis and placement give window-r5's figures (setup +0.02 ns and hold
+0.05 ns at placement); the clock tree's figures were not compared. Each input port drives one input buffer
at the clock-tree stage, so every port has two diodes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - TNS (ns)
     - hold (ns)
     - note
   * - global route, after its repair
     - -0.11
     - -0.23
     - +0.05
     - no overflow (Metal2 71.44%, Metal3 59.60%); repair_antennas went
       from 189 violations to 0 in five iterations
   * - detailed route
     -
     -
     -
     - 0 violations; one antenna violation left after three rounds of
       diodes (Metal3, cumulative ratio 239 against 200, an inverter's
       input), which the ECO's routes then cleared
   * - ECO round 3 (func), before its repair
     - -0.55
     - -4.06
     - +0.10
     - window-r5 read -0.08 ns; 0 endpoints left after its repair, 0
       violations and 0 antenna violations after its route

The stage figures are the flow's own estimates; the sign-off figures
follow.

Antennas with each diode counted from its metal
-----------------------------------------------

``make antenna-strict-window`` (scripts/antenna_strict.py, the kit's
antenna deck with a diode counted only from the metal layer that joins it,
4 threads, 883 s) on the final GDS::

  antenna_strict: 31 rules in the report
  ANTENNA PASS mvc_window: no marker

Sign-off
--------

``signoff run signoff/mvc_window.toml --record -j 3``, beside the probe
top's build and its antenna check, with the bench and RTL of commit
812f380::

  PASS  slack        42 of 42 items passed, 2700 s
  PASS  clocks       10 of 10 items passed, 3960 s
  PASS  drc          3 of 3 items passed, 4146 s
  PASS  lvs          11 of 11 items passed, 836 s
  PASS  gatesim      24 of 24 items passed, 6098 s
  OPEN  mutants      1 of 2 items passed, 7502 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  SIGNOFF OPEN mvc_window (not signed off): 28 passed; open: mutants

Setup +0.581 / +2.217 / +3.120 ns and hold +0.299 / +0.173 / +0.097 ns
(slow / typical / fast, both modes), clock skew 0.438 ns, port skew
0.313 ns, clock-pin slew 49.1 ps, IR drop 0.079%, power 28.24 mW, 0 DRC
markers, LVS clean, 922,503 um2 of cells (window-r5: 915,748). The record
in runs/signoff.csv holds these figures in place of window-r5's. The
mutants and coverage are those of mutants-3, since the RTL and bench are
unchanged: 25 of 30 of the draw over all modules and 16 of 20 of the
control draw, lines 98.6% and branches 96.7%.
