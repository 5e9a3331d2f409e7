Partition rebuilt from an empty build folder (window-r5)
========================================================

window-r5 builds the partition again from the committed flow and an empty
build folder, since the earlier build folder was gone. The partition's RTL
is that of window-r4 (the repairs of the top's clk_ctl reset and compositor
touch only the top), so the run also shows whether the flow repeats.
``make final-window views-window NUM_CORES=8`` ran every stage at 8 threads,
from synthesis at 16:09 to the last view at 17:42. The ECO ended after its
third round, as no violation was left for rounds 4 and 5::

  synthesis: 25988 cells, 8648 flops, 582760 um2 without ABC buffers
  cts: 534 groups below gates, ..., now from 1.469 to 1.661 ns
  eco: 14 far clock sinks moved to 14 buffers
  eco_round: no round 4 at this level
  eco_fix: none at this level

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
     - 0 violations (17 minutes)
   * - routed database, extracted
     - -0.66
     - -5.51
     - +0.03
     - 
   * - ECO round 3 (func), before its repair
     - -0.08
     - -0.13
     - +0.10
     - 0 violations after its route

Every figure of the stages equals window-r4's, which ran at 4 threads.

Sign-off
--------

``signoff run signoff/mvc_window.toml --record -j 3``, beside the top's
run, with the bench and RTL of commit 1ecb2b6::

  PASS  slack        42 of 42 items passed, 1643 s
  PASS  clocks       10 of 10 items passed, 3151 s
  PASS  drc          3 of 3 items passed, 2991 s
  PASS  gatesim      24 of 24 items passed, 4570 s
  OPEN  mutants      1 of 2 items passed, 5476 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  SIGNOFF OPEN mvc_window (not signed off): 28 passed; open: mutants

Setup +0.520 / +2.252 / +3.198 ns and hold +0.300 / +0.173 / +0.097 ns
(slow / typical / fast, both modes), clock skew 0.381 ns, port skew
0.251 ns, clock-pin slew 50.3 ps at the typical corner, IR drop 0.080%,
power 28.21 mW, 0 DRC markers, LVS clean: the figures of window-r4. The
bench runs all 15 runs of the partition's configuration, which the
repaired clk_ctl reset lets pass from the zeros start, so coverage (98.6%
of lines, 96.7% of branches) and mutants are measured again. The mutants
are those of mutants-3: 25 of 30 of the draw over all modules (survivors 1,
21, 22, 23 and 24) and 16 of 20 of the control draw.
