Top on the signed-off partition eco-19 (top-t17, top-t17b, top-t17c)
====================================================================

top-t16's routed database (synthesis to detailed route on eco-18's views,
with the shorter top trunk of probe-3; runs/top_t16.rst) carried through
the ECO of commit dfbeb0e, 7 threads, and signed off with eco-19's views
and GDS. The partition's views were changed under the run as eco-19 came:
the first ECO session read eco-18's Liberty, rounds 1 to 4 eco-19's before
its clean-up route, the last round eco-19's after the clean-up route and
before its own last round, and the final stage, the rounds of top-t17b and
top-t17c and every sign-off the views and GDS of the signed-off eco-19. eco-19's Liberty
differs from eco-18's by up to 0.80 ns on the constraints of two input
pins (rd_stream[1], rd_data[66]) at the slow corner.

Changes in the ECO (commits f5dfabe and dfbeb0e)
------------------------------------------------

- The first ECO session lists the nets of paths within 0.5 ns of setup at
  the slow corner, and the functional hold round at the fast corner keeps
  them; a hold path still short gets one sg13g2_dlygate4sd1_1 on its last
  free net, before its own load. top-t15 had missed setup by 0.413 ns
  through two delay cells that this round put on the shared end of the
  paths into u_sequencer.data.
- Functional hold repaired with 0.2 ns of uncertainty on clk_ctl_out.

The flow's lines::

  eco:          clk_ctl flops from 3.714 to 3.822 ns through 1 cell, clk_core flops at 3.734 ns
                clk_mem flops from 1.838 to 3.807 ns through 5 cells; clk_vout from 1.545 to 3.712 ns through 7 cells
                1786 nets on 334 paths within 0.5 ns of setup kept from the hold rounds
  eco_round_1:  func, fast: 1786 of 1786 setup nets kept; 1041 endpoints with hold violations, all repaired; 0 branch cells
  eco_round_2:  func, slow: worst slack max -1.92 ns at the start, -0.004 ns after the setup repair
  eco_round_3:  shift, fast: 404 hold buffers; clk_ctl_out -0.017 ns left, every net of its path kept
  eco_round_4:  shift, slow: no hold violations
  eco_round_5:  func, slow (last): setup +0.056 ns after the repair; 33 clock pins over 0.15 ns of slew buffered
  routes:       0 violations after each

The fast round still took 1.9 ns of setup at the slow corner, as in
top-t16: the paths it slowed were more than 0.5 ns clear of setup when the
list was made. The second round's repair won it back.

Sign-off of top-t17
-------------------

``signoff run signoff/mvc_top.toml --record -j 8`` with every group but
drc::

  OPEN  size         fail cells: 41856 cells (at most 36000)
  FAIL  electrical   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout7489/X 334.4 fF (at most 300)
  OPEN  slack        fail setup/func/slow_1p08V_125C: -0.019996 ns, u_sequencer.window[1]$_DFFE_PN0P_/Q to u_sequencer.data[28]$_DFFE_PN0P_/D; 1 of 25891 endpoints miss
  FAIL  macros       fail lef/mvc_window: 6 differences from the LEF that the layout was made with: the obstructions on Metal1 ...
  ERROR lvs          error inside/mvc_window: nothing shows that this macro is clean
  FAIL  levels       fail mvc_window: no run of its own has judged this GDS

Hold met at every corner in both modes for the first time at the top
(+0.091 / +0.045 / +0.024 ns slow / typical / fast), output hold with it.
lvs and levels failed because eco-19 had been signed off in another
checkout; its sign-off folder, for the same GDS (the same SHA-256), was
then put under this checkout's build/signoff. macros failed because the
top was placed and routed on eco-18's abstract.

top-t17b and top-t17c
---------------------

- top-t17b: the shift round at the slow corner and the last functional
  round run again on top-t17's ECO database, chained and routed once, the
  shift round now repairing slew and capacitance of shift-only nets (commit
  b98c7e2; ``ECO_SHIFT_ELECTRICAL``): 5 buffers, 12 nets changed; setup
  +0.065 ns after the repair. Running a round again found its own cells'
  names taken (ODB-0440); new names are now made free first.
  The final database was then read again from its DEF with eco-19's
  abstract (flow/reread_abstract.tcl), after scripts/abstract_within.py
  found the 432 pins the same and the 6 new obstructions inside the old
  (eco-19's start 0.48 um further from the west edge)::

    abstract_within: PASS, 432 pins the same, 6 obstructions inside the old ones
    reread_abstract: 562038 instances, 72195 nets, 72004 with wires

  the same counts as the database it was read from. Signed with
  slack, electrical and macros: macros passed; setup -0.013 ns at the same
  endpoint; one SRAM output, u_line_buffer0.u_macro/B_DOUT[20], at 65.93 fF
  (64 allowed). The full run of top-t17b was killed by the kernel for want
  of memory, with a drc run of its own beside it (see below).
- top-t17c: the last round once more, aiming at 0.2 ns of setup margin
  (``ECO_LAST_SETUP_MARGIN``; the last route had taken 0.076 and 0.078 ns
  in top-t17 and top-t17b): setup +0.128 ns after the repair, the SRAM
  output buffered, 59 nets changed; the route ended with 0 violations.

Sign-off of top-t17c
--------------------

``signoff run signoff/mvc_top.toml --record -j 8`` with every group but
drc (``--only``, so the run is no sign-off); a run of slack, electrical and
macros before it found nothing under the pending row mvc_top:slack, which
was removed for it::

  OPEN  size         fail cells: 41856 cells (at most 36000), buffers and ties aside; 24000 planned
  FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer0.u_macro/B_DOUT[22] 70.94 fF (at most 64)
                     fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_line_buffer0.u_macro/B_DOUT[22] 70.94 fF (at most 64)
  PASS  slack        42 of 42 items passed
  PASS  clocks       25 of 25 items passed
  PASS  macros       11 of 11 items passed
  PASS  lvs          11 of 11 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL mvc_top (not signed off): 27 passed; failed: electrical; open: size; not applicable: frozen, rebuilt, faults, record; not run: drc

The line buffers' SRAM outputs sit close to their 64 fF limit: the route
after each last round lengthened another of them (B_DOUT[20] in top-t17b,
B_DOUT[22] here). The last round buffers those over the limit on the wires
that it extracted; it does not hold them to the electrical margin that the
cells get. The miss stands in signoff/pending as mvc_top:electrical.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t15
     - top-t17
     - top-t17c
   * - setup, func, slow / typ / fast
     - -0.413 / +1.847 / +2.774 ns
     - -0.020 / +1.997 / +2.691 ns
     - +0.0004 / +2.055 / +2.688 ns
   * - hold, func, slow / typ / fast
     - +0.096 / +0.046 / -0.025 ns
     - +0.091 / +0.045 / +0.024 ns
     - +0.099 / +0.050 / +0.026 ns
   * - hold, shift, slow / typ / fast
     - +0.065 / +0.021 / -0.001 ns
     - +0.091 / +0.045 / +0.024 ns
     - +0.099 / +0.050 / +0.026 ns
   * - mean clock arrival, slow: clk_core, clk_ctl, clk_mem, clk_vout
     - 5.48, 5.13, 5.75, 5.59 ns
     - 3.57, 3.86, 3.90, 3.64 ns
     - 3.57, 3.86, 3.90, 3.64 ns
   * - clock skew, port skew (the command's, top registers)
     - not recorded here
     - 3.210, 0.517 ns
     - 3.213, 0.520 ns
   * - clock-pin slew at typical
     - 117.5 ps
     - 100.7 ps
     - 100.2 ps
   * - placed cells, cell area, utilization
     - 76,065, 1,465,224 um2, 53.8%
     - 73,518, 1,424,825 um2, 53.5%
     - 73,537, 1,425,150 um2, 53.5%
   * - IR drop, power (with the partitions)
     - 0.153%, 139.0 mW
     - 0.090%, 41.5 mW (partitions not counted: no run of theirs in that checkout)
     - 0.108%, 136.9 mW
   * - coverage lines / branches, mutants all / control
     - 99.3%, 98.3%; 90%, 85%
     - passed (figures not kept)
     - 99.3%, 98.3%; 90%, 85%

drc, not measured
-----------------

A drc run of its own on top-t17's GDS (``--only drc -j 3``) lost two of
its KLayout decks to the kernel's out-of-memory killer (11.5 and 12.9 GB
resident each, beside the partition's sign-off and the top's ECO), and
was stopped. The full run of top-t17b, started without ``--only``, ran
the drc decks too, and its own process (9.9 GB) was killed the same way.
No drc count of the top comes from this landing: the last complete one is
top-t12's (0 violations), and top-t15's unfinished run left five M4.d
marks that scripts/drc_partition_edges.py explains (runs/top_t15.rst).
On this machine (47 GB) a top drc run needs the machine to itself.

The project's scripts on eco-19 and top-t17c
--------------------------------------------

``make -k signoff-flat signoff-skew signoff-hold signoff-ir
signoff-floorplan gate-checks`` on the two sign-off runs::

  flat_timing: FAIL, 6 of 6 sessions read; worst setup 0.000 ns (func slow_1p08V_125C), worst hold 0.016 ns (shift slow_1p08V_125C)
               1158 drivers without full parasitics in each session
  clock_tree:  func slow: clk_core insertion, partition 3.743 ns; top 4.075 ns; skew 3.213 ns
               clk_ctl 4.179 ns (skew 0.587), clk_mem 4.124 ns (0.571), clk_vout 3.819 ns (0.233)
               FAIL; worst skew 3.213 ns (clk_core, func slow_1p08V_125C)
  hold_area:   PASS; mvc_top 3.38%, mvc_window 2.52%
  ir_budget:   PASS; VDD 0.134% + 0.108% = 0.242%, VSS 0.092% + 0.095% = 0.187%
  floorplan:   PASS; utilization 51.97%, channels 30.00 to 30.00 um
  SCAN PASS mvc_window: 16 of 16 chains; SCAN PASS mvc_top: 88 of 88 chains
  XCHECK PASS mvc_window: 6 control outputs; XCHECK PASS mvc_top: 15 control outputs

Flat timing meets setup and hold in every session for the first time; the
script fails because the drivers at ports and SRAM outputs have no full
parasitics, which it counts as a miss. The partition's flops now meet
5.1 ns; the top's flops are delayed by the tree builder to meet them and
stay about 1 ns over 3.0 ns, and a scan lockup latch clocked near the root
sets the 3.2 ns of clk_core skew.
