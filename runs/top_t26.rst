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
