Top of the current RTL (top-t26)
================================

top-t26 builds the top from an empty build folder with ``make final-top
views-top NUM_CORES=8`` on window-r5's final views, with the RTL of commit
1ecb2b6: the earlier repairs, clk_ctl running through rst_ctl_n (design
review RR-7) and the two read-stall repairs of the compositor and raster
(RR-9, RR-10). The shift constraints hold rst_ctl_n high (RR-8). The flow
is top-t25's, whose last repair stage now runs as part of the ECO target.
Synthesis began at 17:46 and detailed routing ended at 18:58::

  synthesis: 43206 cells, 12523 flops, 904010 um2 without ABC buffers
  floorplan: die 3451.20 x 2774.52 um (9575423 um2), strip 892.56 um tall, 642.56 um below the keep-out, 904010 um2 of own cells
  cts: 1753 far clock sinks moved to 748 buffers
  cts: clk_core flops at 3.569 ns, clk_ctl flops at 4.600 ns from the root, tap wanted at -0.600 ns
  cts: divider behind clk_ctl_tap_root beside the port, 0.632 ns, tap wanted at -0.910 ns

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - TNS (ns)
     - hold (ns)
     - note
   * - placement
     - -0.02
     -
     - +0.05
     -
   * - clock tree, after both hold passes
     - -1.64
     -
     - +0.07
     - the fast corner's hold repair costs setup at the slow corner, as in top-t25
   * - global route
     - -0.52
     - -4.04
     - +0.02
     - no overflow (43.02% of the resources, Metal2 55.29%, Metal3 58.30%)
   * - detailed route
     -
     -
     -
     - 0 violations (46 minutes)
   * - routed database, extracted
     - -0.90
     - -52.10
     - +0.03
     - 107 slew and 243 capacitance violations; top-t25 read -1.28 ns
   * - ECO's first session, after its repair
     - -0.19 (estimate)
     - 
     - 
     - 52 far clock sinks moved to 48 buffers, 6,325 nets changed
   * - ECO round 5 (func, slow), before its repair
     - -0.31
     - -0.68
     - +0.04
     - +0.19 on the estimate after it
   * - last repair stage (eco_fix), before it
     - -0.19
     - -0.37
     - +0.10
     - 36 registers given a clock delay cell; +0.01 on the estimate after it

Every ECO route ended with 0 violations.

Port skew
---------

top-t25's sign-off found port skew over its bar in shift (clk_core, 3.2 ns
against 1.2) and in func (clk_ctl and clk_mem, 0.12 and 0.11 ns over 0.5).
A probe (an OpenROAD script outside the repository, not the command) took
the clock arrival at every register on a path from or to a port, at the
slow corner, on top-t26's databases and on an early top:

.. list-table::
   :header-rows: 1

   * - database
     - func clk_ctl
     - func clk_mem
     - shift clk_core
   * - an early top through its clock tree on window-r5's clock-tree views
       (RTL of 8beb0ca, placement parasitics)
     - 0.27
     - 0.26
     - 0.37
   * - routed, before the ECO (extracted)
     - 0.28
     - 0.21
     - 0.35
   * - after ECO round 1's route (extracted)
     - 0.21
     - 0.25
     - 1.92

The figures are the largest distance from the mean in ns, with the
partitions' clock pins and the divider's flop left out. In shift scan_en
reaches every flop, so every register counts, and holding rst_ctl_n high
changes nothing there. The shift spread after ECO round 1 comes
from the gated clock of u_registers g_window[0].g_slot[6] lane 1: the net
from its first buffer to two others within 120 um carries 476 fF and adds
0.80 ns (the same gate drove 246 fF at 1.55 ns of slew in top-t25). The
cause of that net's load was not found.

Sign-off in parts
-----------------

The final database was ready at 21:10, too late in the session for a whole
sign-off run with drc (100 minutes on top-t25). Three runs of
``signoff run signoff/mvc_top.toml --only ...`` took the checks that read
the final database without drc, beside each other::

  PASS  equiv        6 of 6 items passed, 114 s
  FAIL  crossings    17 of 18 items passed, 124 s
          fail other/rst_core_n: rst_ctl_n: matches no crossing that an earlier entry has not taken
  PASS  electrical   19 of 19 items passed, 170 s
  FAIL  slack        41 of 42 items passed, 172 s
          fail hold/shift/fast_1p32V_m40C: -0.016397 ns (at least 0), scan_in[0] to u_arbiter.u_axi_master.mem_arid[4]$_DFF_PN0_/SCD
  PASS  power        5 of 5 items passed, 418 s
  FAIL  clocks       23 of 27 items passed, 433 s
          fail pending/port_skew/func/slow_1p08V_125C/clk_ctl: nothing fails under the pending row ...: remove the row
          fail pending/port_skew/func/slow_1p08V_125C/clk_mem: nothing fails under the pending row ...: remove the row
          fail port_skew/shift/slow_1p08V_125C/clk_core: 1.8593 ns (at most 1.2), u_registers.g_window[0].g_slot[6].g_lanes.g_lane[1].g_stored.u_lane.q[7]$_DFF_PN0_/CLK at 5.206, mean 3.347; 25 of 10638 port registers over
          fail port_skew/shift/typ_1p20V_25C/clk_core: 1.2143 ns (at most 1.2), ...; 3 of 10638 port registers over
  PASS  ir           2 of 2 items passed, 575 s
  PASS  gatesim      24 of 24 items passed, 970 s
  PASS  lvs          11 of 11 items passed, 1034 s

lock, design, size, placement, structure, antenna, grid, parasitics,
corners, macros, exceptions, constrained, sdc and routing passed as well.
The shift entry of the reset ports in the crossings configuration still
named rst_ctl_n, which the shift constraints now hold high; with it taken
out, and the two rows of func port skew taken out of signoff/pending and
the shift hold miss put in, ``--only crossings,clocks,slack`` gave
crossings PASS 18 of 18 and slack and clocks OPEN on the pending rows
alone.

.. list-table::
   :header-rows: 1

   * - figure
     - top-t25, ECO database
     - top-t25, eco-fix-2
     - top-t26
   * - setup slow / typ / fast (ns)
     - -0.455 / +1.781 / +2.758
     - +0.042 / +1.769 / +2.757
     - +0.125 / +1.898 / +2.878
   * - hold func slow / typ / fast (ns)
     - -0.141 / -0.115 / -0.104
     - +0.129 / +0.080 / +0.028
     - +0.156 / +0.081 / +0.041
   * - hold shift slow / typ / fast (ns)
     - -0.141 / -0.115 / -0.104
     - +0.065 / +0.067 / +0.008
     - +0.156 / +0.074 / -0.016
   * - port skew over its bar
     - clk_ctl, clk_mem, shift clk_core
     - clk_ctl, clk_mem, shift clk_core
     - shift clk_core (1.859 ns slow)
   * - power, IR drop
     - 155.8 mW, 0.148%
     - 155.9 mW, 0.148%
     - 155.8 mW, 0.150%
   * - cell area
     - 1,485,152 um2
     - 1,486,436 um2 (scripts/hold_area.py)
     - 1,471,531 um2

The project's own checks on the final netlists: ``make scan-shift-top``
SCAN PASS, 88 of 88 chains; ``make xcheck-reset-top`` XCHECK PASS, 15
control outputs from 4 start states, ctl_bvalid, ctl_rvalid and ctl_irq low
in rst_ctl_n; ``make signoff-hold`` 3.94% of the top's cell area in hold
buffers (58,015.4 um2, 3,551 sg13g2_dlygate4sd3_1).

Not run
-------

drc, the record, a whole sign-off run, flat timing and the clock-tree
figures across the levels (scripts/flat_timing.py, scripts/clock_tree.py),
the IR budget and drc-edge scripts, and the hand-off views (``make views``)
of window-r5 and top-t26.
