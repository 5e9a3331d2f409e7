Top on the partition of cts-c10 (top-t5)
========================================

The placement of top-t4 taken again through the clock tree, routing and the
final database with the partition's views of cts-c10 and the flow of
commit 1136d99 (tap buffers with net names of their own, 10 um apart).
Then `signoff run signoff/mvc_top.toml` with every check but drc, and drc
in a run of its own. That run ended in error after 5,857 s, with two of
three items passed: the kernel stopped one deck's KLayout for memory
(16 GB resident) while other runs shared the machine::

  ERROR drc          2 of 3 items passed, 5857 s
          error run: klayout exited with -9: no output

The partition's flops now sit 2.32 ns after its clock pin, against 3.05 ns
in eco-8, so the top's tree came out shorter::

  cts: clk_core flops at 4.504 ns, clk_ctl flops at 4.367 ns from the root, tap wanted at 0.870 ns
  cts: 2 tap buffers, divider at 0.927 ns against 0.870 ns wanted
  clock-tree stage, slow corner:  setup +0.009 ns after repair
  hold, fast corner:              [INFO RSZ-0032] Inserted 438 hold buffers.
  hold, slow corner:              [INFO RSZ-0032] Inserted 1 hold buffers.
  shift:                          [INFO RSZ-0032] Inserted 1496 hold buffers.  (-0.992 ns left at clk_ctl_out)

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - top-t4
     - top-t5
   * - setup, func, slow
     - -1.065 ns (442 endpoints)
     - -1.145 ns (302 endpoints, 88.3 ns in all)
   * - hold, func, slow / typ / fast
     - -0.075 / -0.021 / -0.052 ns
     - -0.061 / -0.016 / -0.032 ns (6, 3 and 8 endpoints)
   * - hold, shift, slow / typ / fast
     - -0.754 / -0.502 / ... ns
     - -0.578 / -0.381 / -0.289 ns (21, 30 and 53 endpoints)
   * - output hold, shift, clk_ctl_out (slow)
     - -1.512 ns
     - -1.092 ns
   * - clock-pin slew at typical
     - 256.9 ps, 4 pins
     - 254.5 ps, 5 pins
   * - port skew in shift (the divider's flop)
     - 3.30 ns over 1.2
     - met (listed under [[timing.offset]])
   * - slew, capacitance pins over (slow)
     - 142, 6
     - 134, 7
   * - rtl, structure, equiv, crossings, gatesim
     - could not read the netlist
     - pass
   * - cells (the command's count)
     - 41,856
     - 41,856
   * - hold buffers (scripts/hold_area.py)
     -
     - 2.71% of the cell area

The rtl check passes on the RTL of 5eb98d3, which closes the last finding
that called for an RTL change. The worst setup path runs from
u_arbiter.pass_window[1] into an entry of the W FIFO; the worst functional
hold misses are compositor scan inputs at 0.06 ns, and the shift misses run
into u_arbiter.win_rd_valid from the R FIFO's entries.

The macros check fails: the top keeps the placement of top-t4, which was
made with the partition's eco-8 LEF, and its obstructions differ from those
of cts-c10. A top placed on the views it is signed with has not run.
The shift-mode output hold of clk_ctl_out stays a constraint miss
(runs/top_cts_t4.rst).

Own checks on this pair (cts-c10 and top-t5): scan shift passes on all 88
chains, the four-state reset check passes at both levels, hold buffers are
1.78% and 2.71% of cell area, the partition starts at 51.97% and the
channels are 30.00 um. Flat timing, skew and insertion and the IR sum are
in the closing figures of the README.
