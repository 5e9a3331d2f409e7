# Butwalo-MVC

Butwalo-MVC is a quad-window multiviewer compositor with motion-adaptive
deinterlacing for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Four
copies of the window partition `mvc_window` each deinterlace and scale one
1080i source read from DRAM; the top level `mvc_top` arbitrates the AXI4
memory port, holds the AXI4-Lite registers and composes the four windows
into one 1080p60 output.

![routed partition](runs/mvc_window_routed.png)

The routed partition (run window-r3), drawn from its GDS: field and motion
lines in the north corners, the scaler line at the west edge, pins on the
south edge. The routed top (run top-t18, on its earlier 14.49 mm2 die) is in
runs/mvc_top_routed.png.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the plan's review is doc/design_review.rst and the
integration notes are doc/integration.rst. The runs are recorded in runs/.

## Status

The design is not signed off. The partition is signed off as window-r3
(SIGNOFF PASS mvc_window, 29 checks passed, setup +0.262 ns and hold
+0.097 ns; runs/window_r3.rst): its clock pin in the middle of its south
edge, each clock gate copied for every cluster of its leaves with a chain of
buffers from the pin to each top buffer (runs cts2-a and cts2-b,
runs/window_cts_s2.rst), and SRAM outputs over 48 fF buffered by its ECO.
Its clk_core sinks sit 1.371 to 1.678 ns from the pin on the final
database, against the specification's 1.3 to 1.6 ns for this tree (2% of
them past 1.6 ns). A clean build of the partition from an empty build
folder reproduced window-r1's databases byte for byte up to detailed
routing (runs/window_r1.rst). The last top that was signed off, top-t18,
stood on eco-19's views and is open on its die area (14.49 mm2 against the
9.0 mm2 that 52% gives the block; SIGNOFF OPEN mvc_top,
runs/top_t18.rst). Skew and insertion across the levels (DR-11) stay
unmet.

The top is laid out again on a 3,324.48 x 2,702.70 um die (8.985 mm2): the
four partitions in one row across the die, the fourth below the keep-out,
and the line buffers in one row along the south edge (run floorplan-t6,
runs/top_floorplan_t1.rst; design review FR-1 to FR-18 in
doc/design_review.rst). top-t19 and top-t20 routed it with no global-route
overflow and no detailed-routing violation (runs/top_t19.rst). top-t21
buffers far clock sinks at the clock-tree stage and reads partition
outputs limited to their drivers' capacitance; its ECO's first route
converged, and its ECO rounds were still running at this landing. top-t22
also weights the global route's estimate of long wires by what top-t21's
extraction showed: it reached -0.09 ns at global route, and its routed
database read -0.96 ns (TNS -73.5 ns) where top-t21's read -1.66 ns (TNS
-369.7 ns) (runs/top_t21.rst). No top on the 8.985 mm2 die has a sign-off figure yet.

RTL freeze: the RTL is frozen at commit 5eb98d3, the last RTL change (the
top's rtl check asked for it and passes on it in top-t5 and top-t6). Coverage runs in CI
at both levels from this landing on. Later RTL changes name the report,
review finding or failing test that calls for them.

## Targets and results

Figures are the sign-off command's, at the slow, typical and fast corners
with extracted wires, unless marked as a project script's.

| target | specification | measured | run |
|---|---|---|---|
| bench, both levels | every run passes | 15 of 15 items (partition), 17 of 17 (top) | window-r3, top-t18 |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | eco-14 |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | eco-14 |
| coverage, lines and branches | 90% | partition 98.6%, 96.6%; top 99.3%, 98.3% | window-r3, top-t18 |
| mutants (all, control) | 26 of 30, 14 of 20 | not met: partition 25 of 30 (83.3%) and 16 of 20 (80%); top 27 of 30 (90%) and 17 of 20 (85%) | mutants-3 |
| partition cells | 17,000 (estimate), 34,000 locked | 24,644 logic cells at synthesis, 41,155 placed with buffers | window-r1 |
| top cells | 84,000 locked at RTL freeze (the frozen RTL's count doubled) | 41,856 (size check passes); 73,563 placed | top-t18 (size check rerun on it at the new limit) |
| partition starting utilization | 52% | 51.97% (scripts/floorplan_targets.py) | eco-10 |
| channels between partitions | at most 30 um | 30.00 um (scripts/floorplan_targets.py) | top-t18 |
| partition setup, slow, func | met | +0.262 / +2.426 / +3.303 ns slow / typ / fast (window-r1: +0.068 ns) | window-r3 |
| partition hold, every corner, both modes | met | +0.278 / +0.170 / +0.097 ns slow / typ / fast | window-r3 |
| partition clock-pin slew at typical | at most 150 ps | 46.4 ps (eco-19: 101.3 ps) | window-r3 |
| partition slew, capacitance, fanout | Liberty's and the SDC's limits | none over; SRAM outputs at most 45.93 fF of 64 (window-r2: 64.95 fF) | window-r3 |
| top setup, slow, func | met | +0.140 / +2.074 / +2.688 ns slow / typ / fast (top-t17c: +0.0004 ns, top-t15: -0.413 ns) | top-t18 |
| top hold, every corner, both modes | met | func and shift +0.099 / +0.050 / +0.026 ns slow / typ / fast, output hold met (top-t15: -0.025 ns func fast) | top-t18 |
| flat timing across the levels | met | met: setup +0.140 / +2.074 / +2.688 ns func, hold +0.031 / +0.050 / +0.026 ns func and +0.015 / +0.042 / +0.026 ns shift, slow / typ / fast, TNS 0 everywhere; the 1,158 drivers without parasitics in each session all reach no load (scripts/flat_timing.py; top-t15: setup -0.413, hold -0.398 ns) | eco-19, top-t18 |
| top clock-pin slew at typical | at most 150 ps | 100.2 ps (top-t15: 117.5 ps) | top-t18 |
| top slew, capacitance, fanout | Liberty's and the SDC's limits | none over (top-t17c: u_line_buffer0.u_macro/B_DOUT[22] at 70.94 fF, 64 allowed) | top-t18 |
| hold buffers, each level | under 10% of cell area | partition 1.44%, top 3.38% (scripts/hold_area.py) | window-r3, top-t18 |
| scan chains | at most 600 flops, lockups between domains | 16 chains of 476 (partition), 24 of at most 511 (top), all 88 shift (scripts/scan_shift.py) | eco-10, top-t6; eco-19 with top-t18 |
| control outputs after reset (Icarus, four-state) | no X or Z from each reset's minimum length; ctl_bvalid, ctl_rvalid and ctl_irq low in rst_ctl_n | none at either level with the check of those runs, which sampled from 32 clk_core cycles after the power-on release and started with every register X (scripts/xcheck_reset.py); not rerun on final netlists since the check samples in reset and from random and set starts, and the synthesized top of the frozen RTL fails it (ctl_ outputs X in the power-on reset, and high from the set start) | eco-10, top-t6; eco-19 with top-t18 |
| skew and insertion | 0.6 ns, 5.1 and 3.0 ns | not met: partition flops up to 3.742 ns (met), top clk_core flops up to 4.070 ns, clk_core skew 1.420 ns over flops and SRAM clock pins (the divider's flop and four scan lockup latches listed apart, scan_lockup_2 at 0.862 ns), clk_ctl, clk_mem and clk_vout flops up to 4.179, 4.124 and 3.840 ns with skews of 0.587, 0.570 and 0.264 ns, at the slow corner (scripts/clock_tree.py; top-t15: 5.210, 5.945 and 3.765 ns). The partition's own tree, from its pin: 1.831 to 2.275 ns on window-r1's final database, 1.349 to 1.584 ns at global route with the tree of cts2-b (budget 1.3 to 1.6 ns) | eco-19, top-t18; window-r1, window-r2 |
| static IR drop | 3% over both levels | VDD 0.134% + 0.108% = 0.242%, VSS 0.092% + 0.095% = 0.187% (scripts/ir_budget.py) | eco-19, top-t18 |
| partition DRC, LVS, antennas | clean | 0, clean, clean | window-r3 |
| top DRC, LVS, antennas | clean | drc passes (no marker in eight of its nine decks; five M3.d and M4.d markers of the maximal rule set inside the partitions' band, each 0.1459 um2 in the full layout by scripts/drc_partition_edges.py), LVS clean with the partition judged at its level, antennas clean | top-t18 |
| die | near square, at most 9.0 mm2 | not signed off: 3,324.48 x 2,702.70 um (8.985 mm2, aspect 1.23) routed with no overflow and no router violation, ECO and sign-off not finished; the last signed top stood on 3,805 x 3,806 um, 14.49 mm2 (signoff/pending); partition 798.7 x 1,742.6 um | top-t19 to top-t21; top-t18 |

## Open items

- Die area: 14.49 mm2 on the last signed-off top against 9.0 mm2
  (signoff/pending). The 8.985 mm2 arrangement is routed with no overflow
  and no router violation (top-t19 to top-t21); no top on it has reached
  sign-off. top-t21's ECO and top-t22's detailed route stay in the build
  folder (runs/top_t21.rst).
- Top setup on the new die: the paths into u_sequencer.data read -1.66 ns
  on top-t21's routed database, and the ECO's setup repair stopped at
  -0.395 ns (first session) and -0.551 ns (round 2): on extracted wires it
  can size but not buffer (RSZ-0075), and long nets come out of routing
  1.4 to 1.6 times heavier than the global route's estimate (top-t22 now
  weights Metal4 and Metal5 for that).
- Skew and insertion across the levels (DR-11): top flops up to 4.070 ns
  against 3.0 ns, and 1.420 ns of clk_core skew over flops and SRAM clock
  pins on eco-19 with top-t18 (signoff/pending). window-r3's sinks sit
  1.37 to 1.68 ns below its pin and the partitions' pins about 1.0 ns from
  the root, but the top's own clk_core flops sit at a mean of 3.19 ns after
  its tree (top-t21) and its clk_ctl flops 1.2 ns after those: the trim of
  delay buffers counts the line buffers' early clock pins, and the clk_ctl
  tree runs 3.5 ns from the divider through 296 clock gates
  (runs/top_t19.rst, runs/top_t21.rst). Not measured on window-r3 with a
  top, since no top on it has a sign-off run.
- No clean `make signoff` stands behind the figures. A clean build from an
  empty build folder gave window-r1's databases byte for byte through
  detailed routing and was stopped there when the partition's tree
  changed. At four to five hours a level plus the top's drc, the whole
  rebuild is longer than one working session and must resume from its own
  stage databases.
- The functional hold round at the fast corner still costs up to 1.9 ns
  of setup at the slow corner on paths that were more than 0.5 ns clear
  when the protected list was made (top-t16, top-t17); the next round's
  setup repair wins it back, and the pre-ECO hold delay cells on the paths
  into u_sequencer.data stay.
- The partition's ECO routes take up every wire in its first two rounds;
  each reroute loses part of the repair (runs/window_eco_12.rst). The last
  round now keeps the wires it does not change (eco-19).
- The placement-parasitics estimate of clock wires read the top's trunk
  0.16 to 0.52 ns late on Metal3 to Metal5; the top now estimates on Metal4
  and Metal5 (probe-3). Some partition leaves were routed partly on Metal2,
  outside the clock layer setting; the cause was not found.
- The hand-off SDCs have been read by OpenSTA only. They keep the
  project's Tcl, and the top's functional SDC picks its scan data ports
  with OpenSTA's `get_full_name`, which another timer may lack.
- Mutants of the partition (mutants-3): its draw over all modules catches
  25 of 30, one short of the specification's 26, since the 12-word stream
  buffers moved the draw and brought in two survivors that change no
  output (the history read pointer's bit 3 and the column count's bit 7 at
  a field start). scripts/mutant_equiv.py proves four of the five survivors
  of that draw unobservable, and the claim of the fifth (`lane_slot`
  without a reset) is undecided. The command counts none of these proofs,
  and no bench case is known that could catch any of the five. The top
  catches 27 of 30 and 17 of 20. Of the 15 survivors of both levels, two are
  proved equivalent, five unobservable and three claims stay undecided.
  Five are open: two change only orders that the specification does not
  give, one a ready signal inside the top, one the first copy after a reset
  by a cycle, and one needs a field longer than the bench's budget (run
  mutants-3).

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check of the design; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building

    make final-window views-window   # the partition to GDS and its views
    make final-top                   # the top, on the partition's routed views
    make views WINDOW_RUN_NAME=eco-19 RUN_NAME=top-t18
                                     # hand-off of both levels in build/handoff, with manifest and notes
    make check-handoff-sdc           # the hand-off SDCs against the project's, slow and fast corners
    make signoff                     # both levels to GDS, signoff run on each, then the project's own checks
    make gate-checks signoff-scripts # the project's own checks alone, after signoff run
    make test                        # what CI runs (.ci/run calls it)

Stages save a database each (build/LEVEL/STAGE.odb) and rerun when the
content of their inputs changes. `WINDOW_VIEWS=place`, `cts` or `route` lets
the top start on the partition's placed, clock-tree or routed views (`route`:
before the partition's ECO) for an early look. The abstract's obstructions
follow the box of the shapes, which the ECO can widen, so a top to be signed
off is placed on the partition's final views, which it reads by default.

`make views` writes the views of each level's final database and an SDC
for each mode and corner with every port delay resolved (`make
handoff-sdc`, scripts/handoff_sdc.py). build/handoff/manifest.tsv gives
each file's run, commit and sha256, and build/handoff/notes.txt each
level's hold buffer area. The run names are required. The integration
notes (Hand-off constraints) describe the hand-off SDCs and their check.

`make test` runs the model's self-test, checks that the committed bench
cases equal the generated ones, the floorplan, drc-marker and abstract
checks on bad inputs,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition
flow through global placement with its constraint, macro and supply checks
and the floorplan check, `signoff run --early` on the placed partition and
on the synthesised top, and prints the number of steps passed and failed,
each with its wall and cpu seconds. Its thread counts follow NUM_CORES (the
machine's core count unless set): both levels' function checks run side by side with
`-j NUM_CORES` each, and the flow, the top's synthesis and the early runs
beside them with half as many. Rehearsals on four cores took 1,645 s and
1,803 s (ci-2 and ci-3), nearly all of it the two levels' mutants
(runs/ci_time.rst).
