Placement of both levels (place-2)
==================================

RTL commit ba192ba (EDGE_DIRECTIONS = 5), the project's floorplan, power grid,
scan replacement and placement stages, timing repair at the slow and fast
corners with 5% OCV and the specification's uncertainty, ideal clocks. The
top was placed with the partition's abstract (LEF and one Liberty view per
corner, each written in a session of its own) from the placed partition.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - WNS slow
     - TNS slow
     - WNS fast
     - hold slow
     - hold fast
   * - mvc_window
     - func
     - +0.004
     - 0.000
     - +2.814
     - +0.105
     - +0.059
   * - mvc_window
     - shift
     - +22.812
     - 0.000
     - +26.308
     - +0.105
     - +0.059
   * - mvc_top
     - func
     - -3.468
     - -597.3
     - +1.947
     - +0.190
     - +0.069
   * - mvc_top
     - shift
     - -19.517
     - -19.5
     - -3.594
     - +0.190
     - +0.071

Outlines: the partition is 691.2 x 2,052.5 um (1.42 mm2) from 52% starting
utilization at an aspect of 3; at 3.4 the corridor beside the SRAMs
overflowed global routing. The die is 3,375.4 x 3,375.5 um: four partitions
with 30 um channels, the east column with the 250 x 250 um keep-out, and the
strip below.

The partition meets placed timing at both corners. The top misses setup at
the slow corner by 3.47 ns. Its worst paths, from the flow's report:

::

  u_compositor.comp_rd_req_addr[30]$_DFFE_PP_/D   7.63   10.63   -3.00 (VIOLATED)
  u_compositor.row_sum[25]$_DFFE_PP_/D            7.44   10.43   -2.99 (VIOLATED)
  u_registers.u_read_data.q[17]$_SDFF_PN0_/D     15.71   19.18   -3.47 (VIOLATED)
  u_arbiter.u_axi_master.mem_wstrb[4]$_DFFE_PN0P_/D  9.29  9.55   -0.25 (VIOLATED)
  clk_ctl_out (output)  (shift mode)             28.80   48.32  -19.52 (VIOLATED)

The compositor's row-address adders and the register read mux are single
26-bit adds and a wide mux behind muxes, and need RTL pipelining; the
shift-mode miss is the forwarded clock timed as data against the scan port
budget, a constraint fault. Neither is fixed in this run.

Pictures: mvc_window_placed.png, mvc_top_placed.png. Routing, clock trees and
DRC were not run.
