Top of the repaired RTL, ECO and sign-off (top-t25)
===================================================

top-t25 is the top of the repaired RTL (commit ca824c5, the RTL of main
since) on window-r4's final views, at 8 threads. Its placement, clock tree
and routes up to the ECO's first session are in runs/top_t23.rst. The
machine kept the build folder from the last session, so the ECO went on
from the first session's edit (eco_edit.odb): its route and five rounds
were run by hand with the commands of ``make eco-top``, and the final stage
after them. This record covers the ECO's rounds, the full sign-off run of
the ECO's database, and a last repair stage (flow/eco_fix.tcl) added for
what that run found.

ECO rounds
----------

The first session had repaired setup from -1.28 ns to -0.253 ns by sizing
(runs/top_t23.rst). Its route took three antenna passes and ended with 0
violations. The rounds then edit one after another and are routed before
the last one, which works on wires extracted again:

.. list-table::
   :header-rows: 1

   * - round
     - mode, corner
     - read at its start
     - what it did
   * - 1
     - func, fast
     - hold -1.16 ns
     - 29 hold buffers and 13 branch cells; 1,649 nets changed
   * - 2
     - func, slow
     - setup -7.18 ns, hold -1.40 ns
     - 40 buffers for slew and capacitance, 43 drivers over 0.5 ns of
       slew buffered, 84 cells sized; 6 hold buffers
   * - 3
     - shift, fast
     - hold -0.41 ns
     - 963 hold buffers
   * - 4
     - shift, slow
     - hold +0.06 ns
     - 3 buffers; routed, 0 violations
   * - 5
     - func, slow, extracted again
     - setup -0.82 ns (TNS -1.87 ns), hold -0.05 ns
     - setup repaired to 0.2 ns of margin less 0.003 ns, hold to +0.12 ns,
       22 clock pins over 0.15 ns of slew moved to new buffers; routed, 0
       violations and no antenna violation

Round 2's -7.18 ns is not a path of the design: the nets that round 1
changed have no wires in the session, and the timer gave them wire-load
models (EST-0027). Round 5 reads the extracted wires again.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/mvc_top.toml --record -j 10`` on the final database
written from the ECO (with the window-r4 sign-off report copied beside it),
about 1 h 50 min::

  FAIL  slack        35 of 42 items passed, 249 s
          fail setup/func/slow_1p08V_125C: -0.4547 ns (at least 0), u_window3/cfg_ready to u_sequencer.data[10]$_DFFE_PN0P_/D; 2 of 26373 endpoints miss, by 0.6564 ns in all
          fail hold/func/slow_1p08V_125C: -0.14111 ns (at least 0), u_registers.g_window[0].g_slot[10].g_lanes.g_lane[1].g_stored.u_lane.q[1]$_DFF_PN0_/Q to u_registers.g_window[1].g_slot[8].g_lanes.g_lane[1].g_stored.u_lane.q[1]$_DFF_PN0_/SCD; 1 of 26225 endpoints miss, by 0.1411 ns in all
  FAIL  clocks       20 of 25 items passed, 604 s
          fail port_skew/func/slow_1p08V_125C/clk_ctl: 0.61859 ns (at most 0.5), u_registers.u_count_seen.q[11]$_DFF_PN0_/CLK at 4.597, mean 3.979; 4 of 146 port registers over
          fail port_skew/func/slow_1p08V_125C/clk_mem: 0.61384 ns (at most 0.5), u_arbiter.u_axi_master.mem_wdata[127]$_DFF_PN0_/CLK at 4.47, mean 3.856; 7 of 1344 port registers over
          fail port_skew/shift/slow_1p08V_125C/clk_core: 3.2348 ns (at most 1.2), u_registers.g_window[0].g_slot[6].g_lanes.g_lane[1].g_stored.u_lane.q[5]$_DFF_PN0_/CLK at 6.491, mean 3.256; 67 of 10624 port registers over
  FAIL  crossings    14 of 18 items passed, 617 s
  PASS  drc          3 of 3 items passed, 6000 s
  PASS  lvs          11 of 11 items passed, 1578 s
  PASS  mutants      2 of 2 items passed, 2107 s
  OPEN  levels       0 of 1 items passed
  OPEN  goals        0 of 3 items passed
  figures: ... synth_cells=52719 die_area_um2=9.5754e+06 cell_area_um2=1.4852e+06 wire_length_um=7.4512e+06 power_mw=155.8 period_ns=8.333 setup_slack_ns=-0.4547 hold_slack_ns=-0.14112 timed_endpoints=74046
  SIGNOFF FAIL mvc_top (not signed off): 25 passed; failed: crossings, slack, clocks; open: levels, goals

The hold miss is at the same three corners in both modes (-0.141, -0.115
and -0.104 ns slow, typical and fast). Every other check passed: lock,
design, size, placement, bench (17 of 17), antenna, grid, macros,
structure, parasitics, electrical, corners, coverage, equiv, exceptions,
constrained, sdc, power (155.8 mW, each partition at its own 28.21 mW),
routing, gatesim (24 of 24), ir (1.772 mV, 0.148%), rtl, lvs, mutants
(27 of 30 and 17 of 20) and drc (no marker in eight decks, five in the
maximal rule set's, as in top-t18). Typical clock slew is 97.5 ps.

Causes
------

- Crossings. The entries for the raster's VIDEO copy named the toggle and
  the release by their RTL names (``video_toggle``,
  ``u_ctl_sync.stage2``), while synthesis names the flops
  ``u_registers.video_written`` and ``u_ctl_sync.sync_out``; the qualified
  entry then found no listed synchroniser. With the names corrected
  (commit 606ce12), ``signoff run --only crossings`` on the same netlist
  passes 18 of 18.
- Setup. The path leaves u_window3 at 4.54 ns (2.90 ns of the partition's
  clock-to-output on cfg_ready) and ends in a chain of cells with no larger
  size (sg13g2_nand4_1, sg13g2_nand3b_1, two sg13g2_nor4_2). Round 5 saw
  it 0.197 ns clear on nets that it had just changed, which had no wires.
- Hold. A clk_ctl scan path with no logic, Q to SCD, where the capturing
  flop's clock arrives 0.97 ns after the launching one's through the
  clk_ctl tree and a buffer of the ECO's clock split.
- Port skew in shift. The repaired clk_ctl reset (commit 42cc2de) puts
  rst_ctl_n on every clk_ctl register's reset pin through the bypass mux
  in shift, so those registers count as port registers of clk_core. Their
  clock comes through the divider's bypass delay and the clk_ctl tree, up
  to 3.2 ns after clk_core's mean. Port skew in func at clk_ctl and
  clk_mem, 0.12 and 0.11 ns over, was not looked into.

Project scripts on the ECO's database
-------------------------------------

::

  SCAN PASS mvc_top: 88 of 88 chains shift with their lengths from scan_chains.txt
  XCHECK PASS mvc_top: no X or Z on 15 control outputs after power-on and each reset, ctl_bvalid, ctl_rvalid, ctl_irq low in rst_ctl_n, from 4 start states
  hold_area: mvc_top: 73535.8 of 1485151.7 um2 cell area in hold buffers (4.95%), 4487 sg13g2_dlygate4sd3_1, 13 sg13g2_dlygate4sd1_1, 3 sg13g2_buf_4, 1 sg13g2_buf_2, 1 sg13g2_buf_8
  floorplan_targets: PASS; utilization 51.94%, channels 29.76 to 29.76 um

The four-state check first stopped on the final netlist ("no register found
behind net23061"): the ECO had put a hold delay cell between a ``ctl_`` output
register and its port, and the script walked only buffers and inverters.
It now walks the kit's delay cells as buffers (commit 606ce12), and
``make check-xreset-fails`` still rejects its bad input. The same scripts
on window-r4's final netlist: SCAN PASS, 16 of 16 chains, and XCHECK PASS
from 3 start states. Flat timing and scripts/clock_tree.py across the
levels were not run on this pair.

Last repair stage (eco-fix-1, eco-fix-2)
----------------------------------------

flow/eco_fix.tcl runs after the ECO on its routed database, at the slow
corner and then the fast corner, each a session of its own, and is routed
once. It sizes cells without buffering, so that every data net keeps its
extracted wire, repairs hold with delay cells beside their loads, and
keeps the nets near setup out of the fast corner's hold repair.

eco-fix-1 (sizing and hold only) sized 3 cells and swapped 11 pins, and its
session read -0.221 ns after them; 42 hold buffers went in at the fast
corner. Routed with 0 violations, ``signoff run --only
slack,clocks,electrical,parasitics,corners,routing,antenna`` on it::

  FAIL  slack        41 of 42 items passed, 340 s
          fail setup/func/slow_1p08V_125C: -0.51512 ns (at least 0), u_window3/cfg_ready to u_sequencer.data[10]$_DFFE_PN0P_/D; 2 of 26373 endpoints miss, by 0.7889 ns in all

Hold was met everywhere, setup was 0.06 ns worse than before: the sized
cells were on another branch of the same cone. A timing session on
eco-fix-1's database found 1.38 ns of hold at u_sequencer.data[10] and
1.63 ns at data[7], and 3.98 and 2.48 ns of setup on the paths that they
launch. eco-fix-2 therefore adds a sg13g2_dlygate4sd3_1 (about 0.75 ns at
the slow corner) before the clock pin of each flip-flop within 0.3 ns of
setup after the sizing whose hold and launched setup both leave 1.2 ns.

eco-fix-2 started again from the ECO's database. The slow session sized
the same 3 cells and gave 21 flip-flops the delay cell: u_sequencer.data[7]
and data[10] (the latter at -0.221 ns after the sizing), data[8], data[9]
and data[25], eight words of the AR FIFO and six of the W FIFO in the
arbiter, u_compositor.block[5] and u_compositor.u_blend2.blended[22].
Eleven more within 0.3 ns were left alone for want of hold or of setup
after them (u_compositor.block[1] to [3] among them, with 1.18 to 1.27 ns
after them). The fast session added 44 hold buffers and kept the 1,056
nets near setup. The route ended with 0 violations and no antenna
violation. ``signoff run --only
slack,clocks,electrical,parasitics,corners,routing,antenna,placement``::

  PASS  slack        42 of 42 items passed, 202 s
  OPEN  clocks       20 of 25 items passed, 463 s
          fail port_skew/func/slow_1p08V_125C/clk_ctl: 0.6191 ns (at most 0.5), u_registers.u_count_seen.q[11]$_DFF_PN0_/CLK at 4.596, mean 3.977; 4 of 146 port registers over
          fail port_skew/func/slow_1p08V_125C/clk_mem: 0.61472 ns (at most 0.5), u_arbiter.u_axi_master.mem_wdata[127]$_DFF_PN0_/CLK at 4.464, mean 3.85; 7 of 1344 port registers over
          fail port_skew/shift/slow_1p08V_125C/clk_core: 3.2365 ns (at most 1.2), ...; 67 of 10624 port registers over
  figures: die_area_um2=9.5754e+06 core_area_um2=9.3346e+06 cell_area_um2=1.4864e+06 wire_length_um=7.4543e+06 period_ns=8.333 setup_slack_ns=0.041896 hold_slack_ns=0.007732

.. list-table::
   :header-rows: 1

   * - figure
     - top-t25 (ECO's database)
     - eco-fix-1
     - eco-fix-2
   * - setup, func, slow / typ / fast (ns)
     - -0.455 / +1.781 / +2.758
     - -0.515 at the slow corner
     - +0.042 / +1.769 / +2.757
   * - hold, func, slow / typ / fast (ns)
     - -0.141 / -0.115 / -0.104
     - met
     - +0.129 / +0.080 / +0.028
   * - hold, shift, slow / typ / fast (ns)
     - -0.141 / -0.115 / -0.104
     - met
     - +0.065 / +0.067 / +0.008
   * - clock-pin slew at typical (ps)
     - 97.5
     -
     - 106.3
   * - port skew over its bar
     - clk_ctl, clk_mem, shift clk_core
     - clk_ctl, clk_mem, shift clk_core
     - clk_ctl, clk_mem, shift clk_core
   * - cell area (um2)
     - 1,485,152
     -
     - 1,486,436

The delay cells move those registers' clocks by about 0.75 ns at the slow
corner, which adds to the clock skew that scripts/clock_tree.py reports;
the skew was already over the specification's 0.6 ns without them.

Other checks on eco-fix-2
-------------------------

``signoff run --only
lock,design,size,grid,macros,structure,equiv,exceptions,constrained,sdc,crossings,power,gatesim,ir,rtl,lvs,levels,goals``
on eco-fix-2 passed 16 groups, with levels and goals open on their pending
rows: lvs 11 of 11, equiv 6 of 6, gatesim 24 of 24, crossings 18 of 18,
power 155.9 mW, ir 1.778 mV (0.148%). The project's scripts on it::

  hold_area: mvc_top: 74401.3 of 1486436.3 um2 cell area in hold buffers (5.01%), 4540 sg13g2_dlygate4sd3_1, 13 sg13g2_dlygate4sd1_1, 3 sg13g2_buf_4, 1 sg13g2_buf_2, 1 sg13g2_buf_8
  flat_timing: FAIL, 6 of 6 sessions read; worst setup -0.029 ns (func slow_1p08V_125C), worst hold -0.043 ns (shift slow_1p08V_125C)
  SCAN PASS mvc_top: 88 of 88 chains shift with their lengths from scan_chains.txt
  XCHECK PASS mvc_top: no X or Z on 15 control outputs after power-on and each reset, ctl_bvalid, ctl_rvalid, ctl_irq low in rst_ctl_n, from 4 start states

Flat timing misses at two endpoints that the top's sign-off, which times
the partition by its Liberty view, does not see: scan_out[34] in func at
the slow corner (-0.029 ns against the scan ports' budget) and the SCD pin
of u_arbiter.u_fifo_r.g_entry[7].entry[122] in shift (-0.043 / -0.013 /
-0.005 ns). Both were there on the ECO's database too (-0.011 and -0.053
ns). scripts/clock_tree.py on the same sessions: clk_core flops of the top
up to 3.815 ns with 2.855 ns of skew (the delay cells and the divider's
flop), clk_ctl 6.740 ns and 3.140 ns, clk_mem 4.464 and 0.859 ns, clk_vout
3.707 and 0.345 ns at the slow corner.

Not run on eco-fix-2
--------------------

drc (100 minutes on the ECO's database) was not run on eco-fix-2's GDS, nor
were bench, coverage and mutants, which read the RTL alone and passed on
the same RTL in the full run above. scripts/ir_budget.py needs one whole
run of the command and was run on the ECO's database only. The final
views of the hand-off (``make views``) were not written for top-t25.
