# Butwalo-MVC

Butwalo-MVC is a quad-window multiviewer compositor with motion-adaptive
deinterlacing for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Four
copies of the window partition `mvc_window` each deinterlace and scale one
1080i source read from DRAM; the top level `mvc_top` arbitrates the AXI4
memory port, holds the AXI4-Lite registers and composes the four windows
into one 1080p60 output.

![routed partition](runs/mvc_window_routed.png)

The routed partition (run eco-14), drawn from its GDS: field and motion
lines in the north corners, the scaler line at the west edge, pins on the
south edge. The routed top (run top-t14) is in runs/mvc_top_routed.png.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the plan's review is doc/design_review.rst and the
integration notes are doc/integration.rst. The runs are recorded in runs/.

## Status

First full pass: the partition is signed off, the top is not. The
partition's flow gives eco-17, signed off by the whole command: SIGNOFF PASS
mvc_window, 29 checks passed (runs/window_eco_14.rst).

The partition's Liberty views were found to leave out its wires: the timer
sees the extracted wires only once they are read back from a SPEF, which the
view session never did. The clock-to-output arcs were 0.8 to 2.3 ns short at
the slow corner and clk_core's input capacitance was 16 fF of 356 fF, so
every top closed on those views (up to top-t12) passed by the views and
missed flat (runs/view_accuracy.rst). The flow of this landing writes the
views with the wires and the derates. The top built on them, top-t14, was
signed with every check but drc and fails slack and clocks, open on size
(runs/top_t14.rst). The tree builder now balances the top's flops against
the partitions' 2.7 ns of insertion, so they sit at 5.7 ns, and the misses
follow from that: scan data inputs budgeted from the mean arrival, shift
hold from clk_mem words into clk_core flops, clk_ctl_out in shift, and the
clk_ctl tap chain's slew. The top's drc passes on top-t12's GDS (0
violations, runs/top_t12.rst); top-t14's drc had not ended at this landing.
Every miss stands in signoff/pending.

RTL freeze: the RTL is frozen at commit 5eb98d3, the last RTL change (the
top's rtl check asked for it and passes on it in top-t5 and top-t6). Coverage runs in CI
at both levels from this landing on. Later RTL changes name the report,
review finding or failing test that calls for them.

## Targets and results

Figures are the sign-off command's, at the slow, typical and fast corners
with extracted wires, unless marked as a project script's.

| target | specification | measured | run |
|---|---|---|---|
| bench, both levels | every run passes | 15 of 15 items (partition), 17 of 17 (top) | eco-14, top-t14 |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | eco-14 |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | eco-14 |
| coverage, lines and branches | 90% | partition 98.6%, 96.6%; top 99.3%, 98.3% | eco-14, top-t14 |
| mutants (all, control) | 26 of 30, 14 of 20 | partition 90%, 75%; top 90%, 85% | eco-14, top-t14 |
| partition cells | 17,000 (estimate), 34,000 locked | 24,644 logic cells at synthesis, 40,625 placed with buffers | eco-17 |
| top cells | 12,000 (estimate), 24,000 locked, size check 36,000 | 41,856 (open, signoff/pending); 75,659 placed | top-t14 |
| partition starting utilization | 52% | 51.97% (scripts/floorplan_targets.py) | eco-10 |
| channels between partitions | at most 30 um | 30.00 um (scripts/floorplan_targets.py) | top-t14 |
| partition setup, slow, func | met | +0.332 ns (eco-14: +0.305 ns) | eco-17 |
| partition hold, every corner, both modes | met | +0.203 / +0.139 / +0.077 ns slow / typ / fast | eco-17 |
| partition clock-pin slew at typical | at most 150 ps | 145.6 ps | eco-17 |
| partition slew, capacitance, fanout | Liberty's and the SDC's limits | eco-14: 1 capacitance pin in shift, 304.7 fF (300 allowed); eco-17: none over | eco-14, eco-17 |
| top setup, slow, func | met | not met: -1.351 ns at three scan data inputs, -0.238 ns without them; flat -0.476 ns (scripts/flat_timing.py, FAIL). top-t12, on views without wires: -0.179 ns, flat -1.196 ns | top-t14, top-t12 |
| top hold, every corner, both modes | met | not met: func +0.062 / +0.015 / -0.081 ns, shift -1.242 / -0.824 / -0.633 ns slow / typ / fast; flat func -0.403 / -0.214 / -0.149 ns, shift -1.242 / -0.824 / -0.633 ns | top-t14 |
| top clock-pin slew at typical | at most 150 ps | not met: 383.5 ps on 10 clk_ctl flops (top-t11: 130.6 ps) | top-t14 |
| top slew, capacitance, fanout | Liberty's and the SDC's limits | none over | top-t14 |
| hold buffers, each level | under 10% of cell area | partition 2.03%, top 5.33% (scripts/hold_area.py) | eco-17, top-t14 |
| scan chains | at most 600 flops, lockups between domains | 16 chains of 476 (partition), 24 of at most 511 (top), all 88 shift (scripts/scan_shift.py) | eco-10, top-t6; eco-17 with top-t14 |
| control outputs after reset (Icarus, four-state) | no X or Z | none at either level (scripts/xcheck_reset.py) | eco-10, top-t6; eco-17 with top-t14 |
| skew and insertion | 0.6 ns, 5.1 and 3.0 ns | not met: partition flops up to 5.244 ns and top clk_core flops up to 5.993 ns from the pin, clk_core skew 4.068 ns (from scan_lockup_2 at 1.925 ns), clk_ctl flops up to 5.287 ns, at the slow corner (scripts/clock_tree.py) | eco-17, top-t14 |
| static IR drop | 3% over both levels | VDD 0.105% + 0.152% = 0.257%, VSS 0.109% + 0.151% = 0.259% (scripts/ir_budget.py) | eco-17, top-t14 |
| partition DRC, LVS, antennas | clean | 0, clean, clean | eco-14, eco-17 |
| top DRC, LVS, antennas | clean | DRC on top-t12: 0 violations (run of its own, 7,109 s); top-t14's had not ended. LVS clean with the partition judged at its level; antennas clean | top-t12, top-t14 |
| die | near square | 3,805 x 3,806 um (the partitions' row at aspect 2.2); partition 798.7 x 1,742.6 um | top-t6, eco-10 |

## Open items

- The partition's ECO routes take up every wire; each reroute loses part of
  the repair (runs/window_eco_12.rst). A partition ECO with the top's
  kept-wire routes (eco-15) met setup by less and left one hold miss, so
  the partition keeps the full reroute (runs/window_eco_14.rst).
- The partition's views now carry its wires, and the top built on them
  (top-t14) balances its clk_core flops 1.4 ns later than on the old
  views. That tree has not been brought nearer the root: a clock buffer
  at the partition's clk_core pin, and the pin in the middle of the
  partition's south edge (probe-1), would cut the partition's insertion
  and the 356 fF that the top sees at each pin. Neither was tried.
- The scan data inputs are budgeted from the mean clk_core arrival, which
  now takes more than the clk_core to clk_mem bound on three of them.
- The divider's tap can fall on the root (top-t12), and the flow then
  hangs the divider on the port's net; the 14-buffer tap chain of top-t14
  leaves 383 ps of slew at its far sinks.
- Top size: 41,856 cells against 36,000 (signoff/pending).
- The partition's abstract obstructs the box of its shapes on each layer,
  which its ECO widened by 1.44 um, so the top cannot start on the routed
  views and keep its placement (top-t6a). An abstract that obstructs the
  whole outline would not change with the ECO; not made.
- Skew and insertion across the levels (DR-11) and flat timing are not
  met; see the table and runs/top_t14.rst.
- drc on top-t14's GDS had not ended at this landing; top-t12's counts
  none.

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
