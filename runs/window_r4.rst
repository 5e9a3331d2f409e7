Partition of the repaired RTL (window-r4)
=========================================

window-r4 builds the partition from an empty build folder on the repaired
RTL, whose field stream buffers hold 12 words instead of eight and the
history's six (commit 13da9af; specification, Fetch and write back). The
flow is that of window-r3 unchanged. ``make NUM_CORES=4 final-window
views-window`` ran every stage at 4 threads, from synthesis at 22:42 to
the final views at 01:15, beside other runs on the machine.

Synthesis and floorplan
-----------------------

::

                           with_buffers    without
  cells                         28004      25988
  flops                          8648       8648
  area                         598108     582760
  floorplan: core 820.80 x 1806.84 um, 770327 um2 of cells and macros

The deeper buffers add 1,024 flops (24,646 cells and 7,616 flops before,
window-r1) and about 58,000 um2 of cells. The outline follows the 52%
starting utilization, so the partition grows from 798.7 x 1,742.6 um to
830.4 x 1,814.4 um. Its 16 scan chains hold 541 flops each.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - TNS (ns)
     - hold (ns)
     - note
   * - placement
     - +0.02
     -
     - +0.05
     -
   * - global route
     - -0.12
     - -0.15
     - +0.06
     - no overflow (Metal2 71.42%, Metal3 57.88%)
   * - detailed route
     -
     -
     -
     - 0 violations (37 minutes)
   * - routed database, extracted
     - -0.66
     - -5.51
     - +0.03
     - the ECO's first session, 14 far clock sinks buffered
   * - ECO round 1 (func), before its repair
     - -0.26
     - -12.47
     - +0.08
     -
   * - ECO round 3 (the last, func), before its repair
     - -0.08
     - -0.13
     - +0.10
     - every ECO route ended clean

The clk_core tree on the final database (``make clock-tree-window
STAGE=final``, slow corner, from the pin)::

  class      pins   first    mean    last      2%     98% late_span
  direct     1360   1.572   1.635   1.744   1.579   1.728   0.180
  gated      7288   1.542   1.679   1.923   1.597   1.776   0.400
  all        8651   1.542   1.672   1.923   1.586   1.766   0.400

The sinks sit 0.10 to 0.24 ns later than window-r3's (1.371 to 1.678 ns) on
the taller outline, and most of them lie past the specification's 1.6 ns
for this tree; the spread stays 0.40 ns. Hold buffers are 0.98% of the
cell area (scripts/hold_area.py: 9,013.9 of 915,747.6 um2, 552
sg13g2_dlygate4sd3_1).

Sign-off
--------

``signoff run signoff/mvc_window.toml -j 6 --record`` on the final
database, with the bench and RTL of commit ca824c5 (unchanged to fbac9b2), took 40 minutes beside
other runs::

  PASS  slack        42 of 42 items passed, 214 s
  PASS  electrical   19 of 19 items passed, 213 s
  PASS  clocks       10 of 10 items passed, 414 s
  PASS  drc          3 of 3 items passed, 1712 s
  PASS  gatesim      24 of 24 items passed, 1790 s
  OPEN  mutants      1 of 2 items passed, 2391 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  SIGNOFF OPEN mvc_window (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - window-r3 (earlier RTL)
     - window-r4
   * - setup, slow / typ / fast
     - +0.262 / +2.426 / +3.303 ns
     - +0.520 / +2.252 / +3.198 ns
   * - hold, slow / typ / fast (both modes)
     - +0.278 / +0.170 / +0.097 ns
     - +0.300 / +0.173 / +0.097 ns
   * - clock-pin slew at typical
     - 46.4 ps
     - 50.3 ps
   * - worst SRAM output
     - 45.93 fF of 64
     - 39.62 fF of 64
   * - power on test=workload
     - 26.59 mW
     - 28.21 mW
   * - static IR drop, VDD / VSS
     -
     - 0.077% / 0.080%
   * - die, placed cells, cell area
     - 798.7 x 1,742.6 um
     - 830.4 x 1,814.4 um, 44,615 cells, 915,748 um2
   * - hold buffers (scripts/hold_area.py)
     - 1.44%
     - 0.98%

Every check but the mutants passes: setup and hold at three corners in both
modes, the electrical limits, clock slew, DRC with no marker, LVS, antennas,
gate-level runs, equivalence and IR drop. The mutant draw of the repaired
RTL catches 25 of 30 (runs/mutants_3.rst), so the verdict is SIGNOFF OPEN,
and the partition is not signed off. runs/signoff.csv holds this run's
figures.

Not run
-------

No top has been signed off on window-r4, so the levels check, flat timing
and scripts/clock_tree.py across the levels were not run. The four-state
reset check (scripts/xcheck_reset.py) was not run on its final netlist.
