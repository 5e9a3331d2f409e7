# Butwalo-MVC

Butwalo-MVC is a quad-window multiviewer compositor with motion-adaptive
deinterlacing for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Four
copies of the window partition `mvc_window` each deinterlace and scale one
1080i source read from DRAM; the top level `mvc_top` arbitrates the AXI4
memory port, holds the AXI4-Lite registers and composes the four windows
into one 1080p60 output.

![routed partition](runs/mvc_window_routed.png)

The routed partition (run cts-c10), drawn from its GDS: field and motion
lines in the north corners, the scaler line at the west edge, pins on the
south edge. The routed top (run top-t5) is in runs/mvc_top_routed.png.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the plan's review is doc/design_review.rst and the
integration notes are doc/integration.rst. The runs are recorded in runs/.

## Status

First full pass, not signed off. Both levels are routed to GDS and have had
`signoff run`: the partition in full (cts-c10), the top with every check
but drc (top-t5). Its drc run of its own ended in error after 98 minutes: one deck's KLayout
was stopped by the kernel for memory (16 GB) while other runs shared the
machine, and two of three items passed. The partition meets hold at every corner
in both modes and misses setup by 0.89 ns at the slow corner, clock-pin slew
on 47 pins and a few slew and capacitance limits. The top's figures are in
the table below. Every miss stands in signoff/pending.

RTL freeze: the RTL is frozen at commit 5eb98d3, the last RTL change (the
top's rtl check asked for it and passes on it in top-t5). Coverage runs in CI
at both levels from this landing on. Later RTL changes name the report,
review finding or failing test that calls for them.

## Targets and results

Figures are the sign-off command's, at the slow, typical and fast corners
with extracted wires, unless marked as a project script's.

| target | specification | measured | run |
|---|---|---|---|
| bench, both levels | every run passes | 12 of 12 (partition), 17 of 17 (top) | cts-c10, top-t5 |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | cts-c10 |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | cts-c10 |
| coverage, lines and branches | 90% | partition 98.6%, 96.6%; top 99.3%, 98.3% | CI rehearsal of dacd1e6 |
| mutants (all, control) | 26 of 30, 14 of 20 | partition 90%, 75%; top 90%, 85% | CI rehearsal of dacd1e6 |
| partition cells | 17,000 (estimate), 34,000 locked | 24,644 logic cells at synthesis, 40,347 placed with buffers | cts-c10 |
| top cells | 12,000 (estimate), 24,000 locked, size check 36,000 | 41,856 (open, signoff/pending) | top-t5 |
| partition starting utilization | 52% | 51.97% (scripts/floorplan_targets.py) | floorplan-4 |
| channels between partitions | at most 30 um | 30.00 um (scripts/floorplan_targets.py) | top-t5 |
| partition setup, slow, func | met | -0.891 ns (193 endpoints) | cts-c10 (open) |
| partition hold, every corner, both modes | met | +0.264 / +0.131 / +0.033 ns slow / typ / fast | cts-c10 |
| partition clock-pin slew at typical | at most 150 ps | 341.4 ps on 47 pins; 155.1 ps on 1 pin in cts-c11 | cts-c10 (open) |
| top setup, slow, func | met | -1.145 ns (302 endpoints); flat -2.253 ns at W FIFO clock-gate enables (scripts/flat_timing.py) | top-t5 |
| top hold, every corner, both modes | met | func -0.061 / -0.016 / -0.032 ns, shift -0.578 / -0.381 / -0.289 ns slow / typ / fast; flat func -0.061 / -0.020 / -0.108, shift -1.642 / -1.133 / -0.837 ns | top-t5 |
| hold buffers, each level | under 10% of cell area | partition 1.78%, top 2.71% (scripts/hold_area.py) | cts-c10, top-t5 |
| scan chains | at most 600 flops, lockups between domains | 16 chains of 476 (partition), 24 of at most 511 (top), all 88 shift (scripts/scan_shift.py) | cts-c10, top-t5 |
| control outputs after reset (Icarus, four-state) | no X or Z | none at either level (scripts/xcheck_reset.py) | cts-c10, top-t5 |
| skew and insertion | 0.6 ns, 5.1 and 3.0 ns | not met: partition flops up to 5.143 ns and top clk_core flops up to 4.080 ns from the pin, clk_core skew 4.500 ns (the divider's lockup latch at 0.643 ns), clk_ctl 4.279 ns with 0.433 ns of skew, at the slow corner (scripts/clock_tree.py) | top-t5 |
| static IR drop | 3% over both levels | VDD 0.108% + 0.122% = 0.231%, VSS 0.080% + 0.094% = 0.174% (scripts/ir_budget.py) | cts-c10, top-t5 |
| partition DRC, LVS, antennas | clean | 0, clean, clean | cts-c10 |
| top DRC, LVS, antennas | clean | DRC not judged: one deck stopped for memory beside other runs, 2 of 3 items passed; LVS clean with the partition judged at its level; antennas clean | top-t5 |
| die | near square | 3,805 x 3,809 um (the partitions' row at aspect 2.2) | top-t5 |

## Open items

- Partition setup: each ECO round repairs on the wires it has and then routes
  every net again, which undoes part of the repair (cts-c11). A route that
  keeps unchanged wires stopped on DRT-1010 at the block's edge and SRAM
  pins.
- Partition clock-pin slew is fixed by the ECO clock rule of 1136d99
  (cts-c11: one pin 5 ps over), which the partition that the top reads
  (cts-c10) predates.
- Top: setup -1.145 ns in the memory arbiter's W FIFO, small functional hold misses at compositor scan inputs, shift hold into u_arbiter.win_rd_valid, 134 slew pins, and no ECO stage at the top yet. The top kept the placement made on the partition's eco-8 LEF (macros check). The shift constraints hold clk_ctl_out as data (-1.092 ns of output hold); a generated clock there kept the command's shift timing from ending.
- Skew and insertion across the levels (DR-11) are not met; see the table.
- The top's DRC wants a run alone on the machine. The shift-mode output
  hold of clk_ctl_out: see runs/top_cts_t4.rst.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check of the design; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building

    make final-window views-window   # the partition to GDS and its views
    make final-top                   # the top, on the partition's routed views
    make views                       # hand-off views of both levels in build/handoff
    make signoff                     # both levels to GDS, signoff run on each, then the project's own checks
    make gate-checks signoff-scripts # the project's own checks alone, after signoff run
    make test                        # what CI runs (.ci/run calls it)

Stages save a database each (build/LEVEL/STAGE.odb) and rerun when the
content of their inputs changes. `WINDOW_VIEWS=place`, `cts` or `route` lets
the top start on the partition's placed, clock-tree or routed views (`route`:
before the partition's ECO) for an early look. The abstract's obstructions
follow the box of the shapes, which the ECO can widen, so a top to be signed
off is placed on the partition's final views, which it reads by default.

`make test` runs the model's self-test, checks that the committed bench
cases equal the generated ones, the floorplan check on a bad input,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition
flow through global placement with its constraint, macro and supply checks
and the floorplan check, `signoff run --early` on the placed partition and
on the synthesised top, and prints the number of steps passed and failed.
