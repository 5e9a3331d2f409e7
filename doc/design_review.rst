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
       (over 3.0 ns) and 1.420 ns of clk_core skew over flops and SRAM
       clock pins, the lockup latches and the divider's flop listed apart
       (3.208 ns when the script still counted scan_lockup_2 at 0.862 ns);
       clk_ctl, clk_mem and clk_vout flops up to 4.179, 4.124 and 3.840 ns,
       each domain's own skew within 0.6 ns. With eco-17 and top-t15 it was 5.210, 5.945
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

Floorplan review at RTL freeze
------------------------------

The floorplan and clock-tree sections of the specification were rewritten
for the 9.0 mm2 die and reviewed by a reviewer who had no part in them and
was given only the requirements, those two sections and a sheet of pin,
macro and clock-delay figures. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The partition's clock pin lies at the west end of its south edge,
       2.52 mm from its farthest sink, so its tree cannot stay within 1.3
       to 1.6 ns of the pin (estimate 1.7 to 1.8 ns; 2.18 ns measured in
       eco-19).
     - high
     - Clock pin in the middle of the south edge (the partition's pin
       constraints), and the tree built below the clock gates from a buffer
       beside the pin (run cts-s1: 0.31 ns of spread at the clock-tree stage,
       0.34 ns at global route, on eco-19's placement). The partition
       rebuilt with both (window-r1, signed off) sits 1.83 to 2.28 ns below
       its pin. Each clock gate is then copied for every cluster of its
       leaves, with a buffer chain from the pin to each top buffer of the
       tree (run cts2-b: 1.343 to 1.616 ns at global route; window-r2: 1.349
       to 1.584 ns). window-r3, signed off, sits 1.371 to 1.678 ns below its
       pin on the final database (2% of the sinks past 1.6 ns).
     - partition clock-tree report from the pin (make clock-tree-window);
       scripts/clock_tree.py on window-r3 with its top. Open until a top on
       window-r3 has a sign-off run; the tail past 1.6 ns stays listed.
   * - FR-2
     - Budget rows of 1.0 ns (trunk) and 1.3 ns (partition) give 2.3 ns,
       0.7 ns before a top flop at 3.0 ns.
     - medium
     - Split re-derived: trunk 1.1 to 1.2 ns, partition 1.3 to 1.6 ns, all
       clk_core registers 2.4 to 3.0 ns, with the derates applied.
     - scripts/clock_tree.py at the slow corner, with the typical and fast
       figures beside it. Open (DR-11).
   * - FR-3
     - No point of the trunk arrives late enough for the top's own
       subtrees; the plan did not say where their balance goes.
     - medium
     - The top's registers take about 0.8 ns of balance in the trunk above
       their subtrees, inside the 3.0 ns.
     - the top's clock-tree stage report (tree arrivals) and
       scripts/clock_tree.py. Open (DR-11).
   * - FR-4
     - The divider's flop is a clk_core register clocked near the root, far
       outside the 2.4 to 3.0 ns window.
     - medium
     - The divider's flop and its lockup latches are named as early sinks
       with their reason; sign-off takes the flop apart as a timing offset
       (signoff/mvc_top.toml).
     - scripts/clock_tree.py lists them apart with their arrivals and
       reasons (top-t18: the divider's flop at 1.082 ns, scan_lockup_2 at
       0.862 ns, slow corner).
   * - FR-5
     - SRAM inputs need 0.2 to 1.1 ns of hold against their own clock pin
       (Liberty), so balanced clocks leave every SRAM input short of hold.
     - medium
     - Hold repair at the fast and slow corners in every level's flow and
       ECO, within the 10% hold-buffer budget; the requirements name the
       risk.
     - signoff slack at three corners in both modes (eco-19, top-t18: hold
       met) and scripts/hold_area.py (2.52% and 3.38%).
   * - FR-6
     - The area table did not add up to the die, and the strip's real
       density was not stated.
     - low
     - The specification gives the strip's area, the line buffers' share
       and the starting density of 58%.
     - global placement of runs floorplan-t1 and floorplan-t2c.
   * - FR-7
     - The stated heights added to 30.12 um less than the die.
     - high
     - Wrong figures in the text: the strips are 892.56 and 642.56 um with
       a 29.76 um channel above each; corrected.
     - the floorplan check in CI (scripts/check_floorplan.py) and the log
       line of the floorplan stage.
   * - FR-8
     - With the line buffers below it, the fourth partition's 430 pins face
       112 um of rows.
     - high
     - Line buffers in one row along the south edge, pins to the strip,
       which leaves every pin edge at least 400 um of strip. Two stacked
       pairs were tried below the third and fourth partitions, lowered, and
       with the band below the pins kept free (floorplan-t1, -t3, -t5), and
       below the first two partitions (floorplan-t2c).
     - global route: 1,777, 1,751, 101 and 14,308 overflows in those runs;
       none in floorplan-t6.
   * - FR-9
     - The read-data broadcast to four pin edges at two heights shares the
       strip's upper band with the pins' own wires, and the plan gave no
       port budgets for the partition.
     - medium
     - The partition's port budgets are in its constraints (Clocks and
       modes); the band is judged at global route.
     - global route of floorplan-t6 (no overflow); flat timing across the
       levels (scripts/flat_timing.py) once the top is routed.
   * - FR-10
     - Trunk branch points and the 0.1 ns match of the four pins under 5%
       OCV were not given.
     - medium
     - Branches from the strip's upper rows; the match is read with the
       derates applied.
     - the four clock-pin arrivals in scripts/clock_tree.py. Open.
   * - FR-11
     - 30 um channels put two partitions' pins half a Metal2 track off the
       top's grid; cells in the channels lie up to 1.7 mm from the strip and
       their rails need straps.
     - medium
     - Channels of 29.76 um (62 Metal2 pitches). No cells in the channels
       where partitions wall them: left open, they drew the arbiter's
       counters 1.5 mm above the strip (floorplan-t2).
     - the floorplan check and scripts/floorplan_targets.py; signoff grid,
       LVS and IR.
   * - FR-12
     - Top TopMetal1 straps over the partitions' pins, the supply entry of
       the IR run and the partitions' current at the top were not stated.
     - medium
     - The core grid's straps stop at the partitions, which bring their own
       TopMetal1 pins; sign-off's grid and IR checks set the sources and
       currents.
     - signoff grid and ir groups and scripts/ir_budget.py (top-t18: 0.242%
       VDD across the levels).
   * - FR-13
     - The keep-out that holds the temperature monitor borders an empty
       pocket and the north end of the fourth partition, far from the
       strip's dense logic.
     - medium
     - None in this landing. The requirements place the keep-out; where the
       block's hottest area lies is not yet measured.
     - a power-density map from the workload's activity. Not run.
   * - FR-14
     - The line buffers' shared channel held their 1,504 pins, video_output
       and the video pins' band.
     - low
     - No shared channel: in one row the buffers' pins face the strip, and
       the video pins stand on the east edge below the fourth partition.
     - global route of floorplan-t6, no overflow.
   * - FR-15
     - Hold repaired at two corners only, and the typical corner and the
       shift mode not named.
     - low
     - Sign-off times hold at three corners in both modes; the flow repairs
       at the fast and slow corners, and each repair is followed by the
       other corners' timing in sign-off.
     - signoff slack (six sessions a level).
   * - FR-16
     - Only clk_core had a budget.
     - low
     - The 3.0 ns insertion and 0.6 ns skew hold for every domain.
     - scripts/clock_tree.py (top-t18: clk_ctl, clk_mem and clk_vout within
       0.6 ns of skew, but 3.84 to 4.18 ns of insertion). Open.
   * - FR-17
     - Port layers and the side of test_mode were not stated.
     - low
     - test_mode with the south-edge ports.
     - the floorplan check in CI (pin sides).
   * - FR-18
     - The die is 1.23 times as wide as tall.
     - low
     - The row of four signed-off partitions sets the width; taller
       partitions narrow the scaler-line corridor (floorplan-4).
     - none; the aspect is stated in the specification.

Review of the RTL repairs
-------------------------

Four repairs of the frozen RTL (stream buffers of 12 words, the clk_ctl
registers reset asynchronously, every layer's settings taken at the frame
start, and a clk_vout copy of the VIDEO registers for the raster) were
reviewed by a reviewer who had no part in them and was given the
requirements, the documents and the commits. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The bench's memory model still allowed two read bursts outstanding on
       a stream's ID, and eight of the twelve bench runs failed on the
       12-word buffers (3 read bursts outstanding on window ID 0).
     - high
     - Three bursts allowed on a field stream's ID and two on the history's,
       as the depth less four words allows.
     - every bench run (the memory model's check).
   * - RR-2
     - 582,760 um2 of cells and 187,560 um2 of SRAM give the partition an
       outline of 830.4 x 1,814.4 um at 52% starting utilization, and the
       top a die of 3,451.2 x 2,774.5 um (9.575 mm2 against 9.0).
     - high
     - None in the design: the depth is what the read latency at 32
       clk_mem cycles needs, and 52% is the specification's starting
       utilization. Listed in signoff/pending.
     - floorplans of window-r4 and top-t23. Open.
   * - RR-3
     - The stream depth's derivation counted the window cap as 27 cycles
       (38.4 at one beat per clk_mem cycle) and the compositor's priority
       as 12 words (a 32-word refill at a line start). Beside three other
       windows at the default pace a least-pace window steps at over 2,000
       cycles at either depth.
     - medium
     - Derivation corrected (specification, Fetch and write back and
       Memory traffic). The four-window case is held by the 32-beat cap,
       listed in signoff/pending.
     - bench run test=line_cycles (parts 4 to 6). Open for the four-window
       case.
   * - RR-4
     - A copy whose last word is taken in the clk_core cycle after the
       register reset reads field enable, geometry and out pitch as zero
       from the reset registers: the window runs its field, but its buffer
       never becomes the newest.
     - medium
     - The sequencer keeps the enable, geometry and out pitch bits of the
       words that the window took, and uses those at the last word.
     - bench run test=reset_ctl (part 7, rst_ctl_n swept over the copy).
   * - RR-5
     - The asynchronous reset of the ``ctl_`` outputs is a reset arc that the
       timer leaves out, and through the reset tree it can reach the ports
       near the second clk_ctl_out rise after rst_ctl_n falls, where the
       documents said no transfer could be taken.
     - medium
     - The documents now say that the host takes no transfer at the
       clk_ctl_out rises after rst_ctl_n falls. The outputs' own timing at
       those rises is not checked.
     - none. Open.
   * - RR-6
     - The layer latch's repair had no bench test of a window at several
       layers with its settings written across the frame start.
     - low
     - Added.
     - bench run test=overlap (W_BORDER and W_POSITION written one clk_core
       cycle later at each of 16 frame starts, LAYER_ORDER 0xDF).
   * - RR-7
     - Found after the review, when the power-up run held rst_ctl_n for
       60 us. From a start with the reset sequence's flops at 0,
       ctl_reset_n is low from time zero and never falls, and clk_ctl does
       not run. In RTL simulation the clk_ctl registers then keep their
       start values through rst_ctl_n, and from the zeros start the raster
       runs on V_TOTAL 0 and sends nothing.
     - medium
     - The divider runs on through rst_ctl_n once the core reset's
       synchronizer is high, and is held low in the first clk_core cycle of
       the release, so the clk_ctl registers take the reset at clock edges
       from any start state. While rst_core_n is low too the divider stops,
       which gives its flop a known value from the all-X start.
     - bench run test=reset_min in both configurations (zeros start and a
       random start); scripts/xcheck_reset.py on the final netlist.
   * - RR-8
     - Found by the top's sign-off (top-t25). In shift the bypass mux puts
       rst_ctl_n on the reset pin of every clk_ctl register, so they count
       as port registers of clk_core, and their clock arrives through the
       divider's bypass delay and the clk_ctl tree up to 3.2 ns after
       clk_core's mean, against 1.2 ns of port skew.
     - medium
     - The tester holds every reset high in test mode, and the shift
       constraints set rst_ctl_n high, so its bypass paths are not timed.
       scan_en reaches every flop in shift as well, so the spread of the
       clk_ctl tree against clk_core's still counts (signoff/pending).
     - signoff clocks check (port_skew, shift) on the next top. Open.
   * - RR-9
     - Found after the review. A read stall that holds the compositor past
       the request for line 0 moved its frame start, where it took H_ACTIVE
       from the register: after a change of VIDEO_H in the stall a frame
       shown at 64 pairs was composed at 32, and the other 32 pairs showed
       line-buffer words of an earlier frame.
     - low
     - The raster sends its copy's H_ACTIVE with the request for line 0,
       and the compositor composes the frame at that width.
     - bench run test=reset_vout (part 5).
   * - RR-10
     - Found after the review. A line whose composition a stall held across
       frames was reported after the request for the same line of a later
       frame, and the raster showed it as that frame's line.
     - low
     - A line still in progress when a request for line 0 arrives is not
       reported, and request and report carry a frame bit, so the raster
       drops a report of an older frame than its last request.
     - bench run test=reset_vout (part 6).
