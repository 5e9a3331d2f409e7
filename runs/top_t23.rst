Top of the repaired RTL (top-t23 to top-t25)
============================================

The repairs of the frozen RTL deepen the partition's field stream buffers
from eight to 12 words (runs/window_r4.rst), so the partition's outline and
the top's die grow. Two tops were built to see the die and the routes of the
repaired design before the partition's final views existed. Both read the
views that ``make build/mvc_window/cts/views.done`` wrote from window-r4's
clock-tree database, copied into the top's own build folder, and ran the
committed flow with ``make WINDOW_VIEWS=cts -o build/mvc_window/cts/views.done``
so that the partition was not rebuilt in that folder.

- top-t23: the top RTL before its repairs (commit cac162f), 6 threads,
  through global route.
- top-t24: the top RTL with the repairs of the clk_ctl reset, the layer latch
  and the raster copy (commit b0c3871; the sequencer's repair of commit
  2f79565 came later), 8 threads, through detailed route.

Die
---

The floorplan stage derives the die from the partition's outline::

  floorplan: die 3451.20 x 2774.52 um (9575423 um2), strip 892.56 um tall, 642.56 um below the keep-out, 900496 um2 of own cells

against 3,324.48 x 2,702.70 um (8,985,072 um2) with the earlier partition
of 798.7 x 1,742.6 um. The row of four partitions is 127 um wider and the
die 72 um taller. The die misses the specification's 9.0 mm2 (listed in
signoff/pending). A taller, narrower partition gives a squarer die but not
a smaller one enough: at an aspect of 3.0 the estimate is 2,979 x 3,077 um
(9.17 mm2), since the strip under the row and the keep-out stay as they are.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-t23
     - top-t24
   * - cells and flops at synthesis, buffers left out
     - 41,858, 12,256
     - 43,086, 12,452
   * - setup at placement
     - -0.26 ns
     - -0.26 ns
   * - clk_core and clk_ctl flops from the root after the tree
     - 3.329, 4.501 ns
     - 3.262, 4.386 ns
   * - far clock sinks moved at the clock-tree stage
     - 1,672 to 655 buffers
     - 2,111 to 792 buffers
   * - global route: overflow, setup, TNS, hold
     - 0, -0.18 ns, -0.24 ns, -0.00 ns
     - 0, -0.13 ns, -1.08 ns, -0.06 ns
   * - detailed route
     - not run
     - 0 violations (44 minutes)
   * - routed database on extracted wires, setup, TNS, hold
     - not run
     - -2.06 ns, -77.24 ns, -0.13 ns

Global route used 42.46% of its resources in top-t24, with no overflow on
any layer (Metal2 54.28%, Metal3 56.13%). The routed database's worst paths
run from the compositor's block counter to its first blend stage, through
single-drive cells on long wires (a probe on the routed database with the
ECO's extracted wires)::

  1    0.196    3.466    2.761   11.499 v _71631_/Y (sg13g2_nand4_1)
  1    0.013    0.199    0.950   12.449 v _71632_/X (sg13g2_mux2_2)
                   0.199    0.001   12.450 v u_compositor.stage1_pixels[0][15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -2.060   slack (VIOLATED)

These are the nets that the ECO's slew and capacitance repair buffers on
the extracted wires (top-t22's routed database read -0.96 ns and its
first ECO session found 115 slew and 267 capacitance violations). The clk_ctl
flops still sit 1.1 ns after the clk_core flops.

top-t25 on window-r4's final views
----------------------------------

top-t25 builds the top of the repaired RTL (commit ca824c5, the sequencer's
repair included) on window-r4's final views, at 8 threads and a lower
priority than the other runs on the machine::

  floorplan: die 3451.20 x 2774.52 um (9575423 um2), strip 892.56 um tall, 642.56 um below the keep-out, 902873 um2 of own cells
  cts: 1832 far clock sinks moved to 724 buffers
  cts: clk_core flops at 3.529 ns, clk_ctl flops at 4.476 ns from the root, tap wanted at -0.518 ns

Synthesis gave 43,073 cells and 12,496 flops (buffers left out). Placement
ended at -0.00 ns of setup, and global route at -0.38 ns (TNS -3.51 ns)
with hold at 0.00 ns and no overflow (42.85% of the resources). Detailed
routing ended with 0 violations at 02:25, and the ECO began on window-r4's
final views. Its first session read the routed database and repaired it::

  worst slack max -1.28
  worst slack min 0.08
  tns max -48.25
  [INFO RSZ-0034] Found 83 slew violations.
  [INFO RSZ-0036] Found 260 capacitance violations.
  eco: 71 far clock sinks moved to 61 buffers
     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.185 |      -98.4 |      -30.2 |    137 | u_compositor.stage1_pixels\[0\]\[26\]$_DFF_P_/D
     final |       0 |     194 |        0 |      0 |    56 |    +0.0% |   -0.253 |      -84.3 |       -0.3 |      1 | u_compositor.stage1_pixels\[0\]\[26\]$_DFF_P_/D
  eco: 6946 nets changed, the wires of 9150 nets taken up and of 62424 kept
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The routed database of the final views reads -1.28 ns (top-t24's, on the
clock-tree views, -2.06 ns), and the setup repair ends at -0.253 ns on the
same compositor path, sizing cells only (no buffer inserted on the
extracted wires). The incremental global route of the ECO warns of
congestion. The ECO's first route nevertheless ended with 0 violations
about 20 minutes after it began, and its antenna rounds and the ECO rounds
after it were running at this record.

Not run
-------

Neither top-t23 nor top-t24 went into the ECO, and neither reads the partition's final
views, so neither is a candidate for sign-off. No sign-off check was run on
them or on top-t25. The picture runs/mvc_top_placed.png is drawn from top-t24's routed
database (cells and macros only).
