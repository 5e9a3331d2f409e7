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

First full pass, not signed off. Both levels were rebuilt from an empty
build folder on the flow of this landing and have had `signoff run`: the
partition in full (eco-10: OPEN), the top with every check but drc (top-t6:
FAIL on the sdc port budget of clk_ctl_out in shift and a pending row that
no longer fails), and the top's drc in a run of its own (not ended at this landing). Hold
is met at every corner in both modes at both levels. The partition misses
setup by 0.30 ns on 8 endpoints, the top by 1.58 ns; clock-pin slew is over
on one and two pins, and a few slew and capacitance limits are over. The
figures are in the table below. Every miss stands in signoff/pending.

RTL freeze: the RTL is frozen at commit 5eb98d3, the last RTL change (the
top's rtl check asked for it and passes on it in top-t5 and top-t6). Coverage runs in CI
at both levels from this landing on. Later RTL changes name the report,
review finding or failing test that calls for them.

## Targets and results

Figures are the sign-off command's, at the slow, typical and fast corners
with extracted wires, unless marked as a project script's.

| target | specification | measured | run |
|---|---|---|---|
| bench, both levels | every run passes | 15 of 15 items (partition), 17 of 17 (top) | eco-10, top-t6 |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | eco-10 |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | eco-10 |
| coverage, lines and branches | 90% | partition 98.6%, 96.6%; top 99.3%, 98.3% | eco-10, top-t6 |
| mutants (all, control) | 26 of 30, 14 of 20 | partition 90%, 75%; top 90%, 85% | eco-10, top-t6 |
| partition cells | 17,000 (estimate), 34,000 locked | 24,644 logic cells at synthesis, 40,631 placed with buffers | eco-10 |
| top cells | 12,000 (estimate), 24,000 locked, size check 36,000 | 41,856 (open, signoff/pending); 73,246 placed | top-t6 |
| partition starting utilization | 52% | 51.97% (scripts/floorplan_targets.py) | eco-10 |
| channels between partitions | at most 30 um | 30.00 um (scripts/floorplan_targets.py) | top-t6 |
| partition setup, slow, func | met | -0.303 ns (8 endpoints, 1.006 ns in all) | eco-10 (open) |
| partition hold, every corner, both modes | met | +0.197 / +0.132 / +0.018 ns slow / typ / fast | eco-10 |
| partition clock-pin slew at typical | at most 150 ps | 170.5 ps on 1 pin | eco-10 (open) |
| top setup, slow, func | met | -1.584 ns (157 endpoints, 155.5 ns); flat -1.806 ns, TNS -180.5 ns, at u_sequencer.data[15] (scripts/flat_timing.py, FAIL) | top-t6 (open) |
| top hold, every corner, both modes | met | func +0.091 / +0.060 / +0.038 ns, shift +0.091 / +0.044 / +0.018 ns slow / typ / fast; flat func -0.191 / -0.118 / -0.106 ns, shift -0.191 / -0.118 / -0.136 ns, into arbiter write-slot scan inputs and a partition status register; 1,091 drivers, the ports and SRAM outputs, lacked full parasitics in every flat session | top-t6 |
| top clock-pin slew at typical | at most 150 ps | 181.5 ps on 2 pins (scan_lockup_2) | top-t6 (open) |
| hold buffers, each level | under 10% of cell area | partition 2.02%, top 3.02% (scripts/hold_area.py) | eco-10, top-t6 |
| scan chains | at most 600 flops, lockups between domains | 16 chains of 476 (partition), 24 of at most 511 (top), all 88 shift (scripts/scan_shift.py) | eco-10, top-t6 |
| control outputs after reset (Icarus, four-state) | no X or Z | none at either level (scripts/xcheck_reset.py) | eco-10, top-t6 |
| skew and insertion | 0.6 ns, 5.1 and 3.0 ns | not met: partition flops up to 5.499 ns and top clk_core flops up to 4.673 ns from the pin, clk_core skew 4.442 ns (from scan_lockup_2 at 1.057 ns), clk_ctl flops up to 4.645 ns with 0.402 ns of skew, at the slow corner (scripts/clock_tree.py) | eco-10, top-t6 |
| static IR drop | 3% over both levels | VDD 0.106% + 0.108% = 0.214%, VSS 0.110% + 0.095% = 0.205% (scripts/ir_budget.py) | eco-10, top-t6 |
| partition DRC, LVS, antennas | clean | 0, clean, clean | eco-10 |
| top DRC, LVS, antennas | clean | DRC not judged: the run of its own had not ended at this landing (of the KLayout decks that had, one reported five M4.d marks); LVS clean with the partition judged at its level; antennas clean | top-t6 |
| die | near square | 3,805 x 3,806 um (the partitions' row at aspect 2.2); partition 798.7 x 1,742.6 um | top-t6, eco-10 |

## Open items

- Every ECO route takes up every wire and reroutes along the first global
  route's guides: routes that kept the unchanged wires did not converge
  (runs/window_eco_10.rst). Each reroute loses part of the repair, and a
  repair round on the routed wires wins most of it back; the partition,
  routed after each of its three sessions, reached -0.303 ns.
- Top setup -1.584 ns: with sg13g2_buf_1 and _2 barred from the ECO,
  repair_design used sg13g2_dlygate4sd3_1 delay cells as buffers (29 in
  the final top, 2.65 ns on the worst path). The next run keeps the delay
  cells out of repair_design and setup repair, or lifts the bar; the top's
  hold rounds are chained and routed once, which also leaves no repair on
  the last route's wires.
- The top's shift constraint on clk_ctl_out meets its hold but breaks the
  shift port budget, measured from the mean clock arrival (sdc check);
  against the mean arrival the bypassed clock missed output hold by 1.09 ns
  (top-t5). Not settled.
- Partition slew: 13 pins around _30659_ (sg13g2_nand3_1) at 3.05 ns, which
  the ECO's repair_design left; not looked into.
- The partition's abstract obstructs the box of its shapes on each layer,
  which its ECO widened by 1.44 um, so the top cannot start on the routed
  views and keep its placement (top-t6a). An abstract that obstructs the
  whole outline would not change with the ECO; not made.
- Skew and insertion across the levels (DR-11) are not met; see the table.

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
