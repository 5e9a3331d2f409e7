Top ECO with the divider's bypass balanced (top-t9)
==================================================

In shift the divider's bypass input skipped the divider flop's
clock-to-output and its wire, so the clk_ctl registers were clocked
0.45 ns ahead of the clk_core registers at the fast corner (runs/top_t8.rst),
and the shift rounds' hold repair put delay on clk_ctl to clk_core paths that
functional setup could not afford. The ECO now puts an sg13g2_dlygate4sd3_1
and an sg13g2_dlygate4sd1_1 ahead of the mux's bypass input, beside the mux
(ECO_BYPASS_PIN, ECO_BYPASS_DELAY): about 0.32 ns at the fast corner and
0.72 ns at the slow one, the gap that top-t8 showed. The bypass is timed
only in shift, where test_mode selects it. clk_ctl_out keeps one delay cell
of its two (top-t8's pair broke functional output hold at ctl_rdata). The
ECO ran again from top-t6's routed database (partition views of eco-10,
8 threads).

The flow's lines::

  eco: u_clock_reset.u_ctl_divider.u_clock_mux/A1 reached through 2 delay cells
  eco: clk_ctl_out leaves through 1 delay cells
  eco_round_1: [INFO RSZ-0032] Inserted 12 hold buffers.
  eco_round_2: worst slack max -0.32
  eco_round_3: [INFO RSZ-0032] Inserted 30 hold buffers.     (top-t8: 295)
  eco_round_4: worst slack min 0.12

Sign-off
--------

``signoff run signoff/mvc_top.toml --record`` with every check but drc,
8 threads::

  OPEN  slack        40 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.37988 ns (at least 0), u_sequencer.window[1]$_DFFE_PN0P_/Q to u_sequencer.data[14]$_DFFE_PN0P_/D; 40 of 25892 endpoints miss, by 5.132 ns in all
        fail output_hold/func/fast_1p32V_m40C: -0.040015 ns (at least 0), u_registers.u_read_data.q[31]$_SDFF_PN0_/Q to ctl_rdata[29]; 5 of 370 endpoints miss, by 0.1608 ns in all
  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row mvc_top:electrical: remove the row
  FAIL  clocks       25 of 26 items passed
        fail pending/*: nothing fails under the pending row mvc_top:clocks: remove the row
  FAIL  sdc          22 of 23 items passed
        fail pending/*: nothing fails under the pending row mvc_top:sdc: remove the row
  SIGNOFF FAIL mvc_top (not signed off): 23 passed; failed: clocks, electrical, sdc; open: size, slack, levels; not applicable: frozen, rebuilt, faults, record; not run: drc

The three failures are pending rows that no longer fail (the run read the
pending list of top-t8); they are removed with this record, which leaves
size, slack and levels open. LVS is clean, and bench, coverage (99.3% and
98.3%), gatesim, rtl, equiv and crossings pass.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t6
     - top-t8
     - top-t9
   * - setup, func, slow
     - -1.584 ns (157 endpoints, 155.5 ns)
     - -1.414 ns (82 endpoints, 41.3 ns)
     - -0.380 ns (40 endpoints, 5.13 ns)
   * - setup, func, typ / fast
     - +1.895 / +2.793 ns
     - +1.900 / +2.702 ns
     - +1.900 / +2.707 ns
   * - hold, func, slow / typ / fast
     - +0.091 / +0.060 / +0.038 ns
     - +0.046 / -0.002 / -0.059 ns
     - +0.123 / +0.020 / -0.040 ns (ctl_rdata outputs)
   * - hold, shift, slow / typ / fast
     - +0.091 / +0.044 / +0.018 ns
     - +0.110 / +0.045 / -0.021 ns
     - +0.123 / +0.076 / +0.027 ns
   * - clock-pin slew at typical; slew and capacitance
     - 181.5 ps on 2 pins; 4 and 6 pins over
     - 134.3 ps; none over
     - 129.7 ps; none over
   * - clock latency, skew, port skew
     - 4.38, 3.62, 0.61 ns
     - 4.16, 3.71, 0.76 ns
     - 4.19, 3.73, 0.73 ns
   * - placed cells, cell area, hold cells in the ECO's shift rounds
     - 73,246, 1,420,183 um2, 141
     - 73,628, 1,426,458 um2, 295
     - 73,324, 1,421,601 um2, 30
   * - IR drop, power, mutants
     - 0.109%, 137.6 mW, 90% and 85%
     - 0.108%, 137.6 mW, 90% and 85%
     - 0.108%, 137.6 mW, 90% and 85%

The worst setup path has no hold cell on it. It ends on a sg13g2_nor4_2 that
drives 109 fF of wire to the a21oi beside the flop (1.29 ns)::

     1  108.8599    1.4598    1.2870   11.8965 ^ _69831_/Y (sg13g2_nor4_2)

Its slew is under the Liberty limit, so the violator repair leaves it; a
setup repair on the last route's wires would size or buffer it. The
functional output hold at ctl_rdata comes from the delay cell on
clk_ctl_out; top-t7, without one, met it and missed the shift output hold.
Neither was changed in this landing.

drc was not run on this GDS. On top-t8's, in a run of its own, every deck
that ended was clean except four marks of rules M3.d and M4.d, all within
2.4 um of a partition's south edge; the latch-up deck of the extra rules
had not ended after 2 hours. The marks are Metal3 and Metal4 patches of
0.114 um2 on via stacks inside the partition: the command checks a band of
each partition's metal at its edge, and drops the via cells in it, whose
pads make each patch 0.1459 um2 in the full layout (the partition's own
drc passes). scripts/drc_partition_edges.py measures each mark again on
the full GDS::

  drc_partition_edges: pass M3.d at (529.350, 2046.980) in extra5.lyrdb: 0.1459 um2 in the full layout (at least 0.144)
  drc_partition_edges: pass M4.d at (2283.260, 2047.350) in extra5.lyrdb: 0.1459 um2 in the full layout (at least 0.144)
  drc_partition_edges: pass M4.d at (625.820, 2047.350) in extra5.lyrdb: 0.1459 um2 in the full layout (at least 0.144)
  drc_partition_edges: pass M4.d at (1363.820, 2045.250) in extra5.lyrdb: 0.1459 um2 in the full layout (at least 0.144)
  drc_partition_edges: 4 markers in 8 files, 0 not explained

The same check passed top-t6's five marks and top-t7's one, whose number
changes from run to run while the partition's layout does not. This is
listed as a fault of the command (signoff/pending, mvc_top:drc).

The scan shift and the four-state reset check ran on top-t9's netlist with
eco-10's partition netlist::

  SCAN PASS mvc_top: 88 of 88 chains shift with their lengths from scan_chains.txt
  XCHECK PASS mvc_top: no X or Z on 15 control outputs after power-on and each reset

