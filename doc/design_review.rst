Butwalo-MVC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan
against the requirements. Each row gives the failing case, its severity, the
fix (or the reason for none) and the bench run or flow run that covers it.
Bench runs are named by their plusargs (tb/README.rst gives the test plan);
flow runs are recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Four unpaced windows read 0.813 words a cycle and the compositor adds
       0.250, against 0.833 on the R channel.
     - high
     - Line-start pace register in each window (default 3,400 cycles, see
       DR-1 in the second review).
     - bench run test=workload (four windows at the default pace with the
       compositor; frames exact, so no output line late); the pace by
       test=line_cycles (field length within 500 cycles of the paced length
       at W_PACE 5,000 and 9,000). Each line start is not asserted on its
       own.
   * - DR-2
     - Compositor reads wait behind accepted window bursts, about 346 cycles
       against a fetch buffer of 32.
     - high
     - Window read beats outstanding capped at 32; compositor fetch FIFOs
       sized from latency and cap (specification, Compositor).
     - bench run test=stress (latency 32, no late line); figure
       compose_line_cycles of test=workload, at most 1,000
   * - DR-3
     - With two output buffers the window overwrites the buffer that the
       compositor is still reading, so field n+2 shows above field n.
     - medium
     - Three output buffers; the compositor latches the newest completed one
       at its frame start and the window writes the one that is neither.
     - bench run test=drift
   * - DR-4
     - Clearing a crossing FIFO on either reset breaks AXI: withdrawn VALID,
       owed W beats supplied by the next burst, stale R beats.
     - high
     - The side not in reset drains; a memory-side reset completes
       outstanding reads as errors (specification, Resets).
     - bench runs test=reset_core and test=reset_mem with the memory
       model's AXI assertions
   * - DR-5
     - A divider released by the clk_ctl reset synchronizer never restarts;
       released by the raw reset it gives a runt pulse.
     - high
     - rst_ctl_n synchronized into clk_core, clk_ctl registers reset on
       clk_ctl edges before the divider stops; the divider has no reset.
     - bench run test=reset_ctl (clk_ctl_out high and low times, restart,
       first access after release)
   * - DR-6
     - rst_core_n during a configuration copy drops words, and the window
       writes from address 0.
     - medium
     - cfg_ready on the window; the copy at every field start by a clk_core
       sequencer on rst_core_n; COMMIT refused while the core is in reset.
     - bench run test=reset_core with the out-of-buffer write check
   * - DR-7
     - Pairing field lines k-1 and k gives a top field 1,079 lines.
     - medium
     - 541 steps for a top field and 540 for a bottom field.
     - bench run test=model (both parities against the model)
   * - DR-8
     - Odd edge directions mix Cb and Cr.
     - low
     - Direction on luma; chroma takes the nearest even offset towards zero.
     - bench run test=model (diagonal colour edge in each direction); model self-test
   * - DR-9
     - SRAM access rates misstated in the plan.
     - low
     - Pixel schedule stated once in the specification.
     - the SRAM wrappers assert the schedule's spacing (reads and writes of
       the line SRAMs at least 4 cycles apart, 8 for the motion line, no
       line-buffer word read and written within a cycle) in every bench run
   * - DR-10
     - Buffers against the cell estimates, the outline and the chains.
     - high
     - Four-beat bursts, derived depths, chain counts and planned sizes
       from the first synthesis.
     - first synthesis of each level, runs/
   * - DR-11
     - Insertion targets of 5.1 and 3.0 ns conflict with a 0.6 ns skew.
     - medium
     - Both are maxima; clk_core is balanced across the levels.
     - scripts/clock_tree.py and scripts/flat_timing.tcl (make
       signoff-skew, signoff-flat), seen to fail on a bad input. Not met.
       On the pair eco-19 and top-t18, with the shorter trees of probe-2
       and probe-3, at the slow corner: partition flops up to 3.742 ns from
       the top's pin (within 5.1 ns), top clk_core flops up to 4.070 ns
       (over 3.0 ns) and 3.208 ns of clk_core skew, from a scan lockup
       latch at 0.862 ns (1.42 ns among the flops alone); clk_ctl, clk_mem
       and clk_vout flops up to 4.179, 4.124 and 3.840 ns, each domain's
       own skew within 0.6 ns. With eco-17 and top-t15 it was 5.210, 5.945
       and 3.765 ns, with top-t14 5.244, 5.993 and 4.068 ns. The top's
       flops are delayed by the tree builder to meet the partitions' flops,
       so the 3.0 ns target and the balance across the levels pull apart.
       Flat timing passes with top-t18: setup and hold met in both modes
       at every corner (setup +0.140 ns, hold +0.015 ns), every driver
       without parasitics reaching no load (runs/top_t18.rst); with top-t15
       it missed setup by 0.413 ns and hold by 0.398 ns.
   * - DR-12
     - Two-port SRAM pairs do not fit a 540 um strip, and SRAM pin edges
       face other macros in a narrow partition.
     - medium
     - Strip at least 600 um tall. In the partition no SRAM faces another:
       field and motion lines in the north corners, scaler line at the west
       edge, all R0, at an aspect of 2.2.
     - floorplan check in CI (scripts/check_floorplan.py); global-route
       congestion after the clock tree in run floorplan-4

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Four windows stacked on the same 960 pixels need 480 compositor words
       a line, twice the planned budget, and a compositor that fetches only
       the top window loses the windows below it.
     - high
     - The compositor fetches every covering window and composes more slowly
       when stacked windows need it; the default pace was raised to 3,400
       cycles so that the stacked line fits before its display.
     - bench run test=overlap
   * - SR-2
     - A core reset alone cut a clk_ctl pulse short through the divider.
     - high
     - The divider and the clk_ctl reset sequence are not reached by
       rst_core_n; clk_core registers read by clk_ctl logic take the core
       reset synchronously.
     - bench run test=reset_ctl (core reset alone, clk_ctl_out pulse widths)
   * - SR-3
     - Compositor and video output had no agreed line after a reset or a
       late line.
     - medium
     - The raster is the master: it requests each line by number; a late
       line is black and skipped.
     - bench run test=reset_vout
   * - SR-4
     - The compositor read a new buffer with the old geometry.
     - medium
     - Geometry is recorded with each output buffer at its field start and
       latched with it.
     - bench run test=overlap (geometry change)
   * - SR-5
     - Capture cycles were timed in neither mode.
     - medium
     - The shift mode leaves scan_en free, so shift and capture paths are
       both timed at 25 MHz; one clock is pulsed per capture.
     - signoff timing in mode shift (constraints/mvc_top_shift.sdc)
   * - SR-6
     - The copy at field start could take a half-written register set.
     - medium
     - COMMIT defines the field; the block is locked (writes refused) until
       its copy ends.
     - bench run test=overlap (commit during a field)
