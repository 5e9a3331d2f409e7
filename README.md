# Butwalo-MVC

Butwalo-MVC is a quad-window multiviewer compositor with motion-adaptive
deinterlacing for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Four
copies of the window partition `mvc_window` each deinterlace and scale one
1080i source read from DRAM; the top level `mvc_top` arbitrates the AXI4
memory port, holds the AXI4-Lite registers and composes the four windows
into one 1080p60 output.

![routed partition](runs/mvc_window_routed.png)

The routed partition (run eco-19), drawn from its GDS: field and motion
lines in the north corners, the scaler line at the west edge, pins on the
south edge. The routed top (run top-t17c) is in runs/mvc_top_routed.png.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the plan's review is doc/design_review.rst and the
integration notes are doc/integration.rst. The runs are recorded in runs/.

## Status

First full pass: the partition is signed off, the top is not. The
partition is signed off as eco-19 by the whole command: SIGNOFF PASS
mvc_window, 29 checks passed, setup +0.482 ns and hold +0.080 ns, on the
shorter clock tree of probe-2 (runs/window_eco_19.rst). Its ECO now
buffers weak drivers before the setup repair, reroutes the nets that its
last route left in violation, and ends with a functional round that keeps
the wires it does not change.

The top's latest run, top-t17c, is top-t16's routed database (the shorter
top trunk of probe-3) carried through the ECO of this landing and signed
with eco-19's views and GDS (runs/top_t17.rst). Signed with every check but
drc: setup and hold are met at every corner in both modes (setup +0.000,
hold +0.026 ns at the fast corner), clocks, macros, LVS, routing, IR and
the bench pass; it fails on electrical, one SRAM output pin of the line
buffers at 70.94 fF where 64 fF is allowed, and is open on size. Its
stages up to detailed routing were placed on eco-18's abstract; the final
database reads eco-19's, whose obstructions lie inside eco-18's
(scripts/abstract_within.py). No top drc count comes from this landing:
the runs beside the other jobs were killed for want of memory. Every miss
of the signed runs stands in signoff/pending.

RTL freeze: the RTL is frozen at commit 5eb98d3, the last RTL change (the
top's rtl check asked for it and passes on it in top-t5 and top-t6). Coverage runs in CI
at both levels from this landing on. Later RTL changes name the report,
review finding or failing test that calls for them.

## Targets and results

Figures are the sign-off command's, at the slow, typical and fast corners
with extracted wires, unless marked as a project script's.

| target | specification | measured | run |
|---|---|---|---|
| bench, both levels | every run passes | 15 of 15 items (partition), 17 of 17 (top) | eco-14, top-t15 |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | eco-14 |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | eco-14 |
| coverage, lines and branches | 90% | partition 98.6%, 96.6%; top 99.3%, 98.3% | eco-14, top-t15 |
| mutants (all, control) | 26 of 30, 14 of 20 | partition 90%, 75%; top 90%, 85% | eco-14, top-t15 |
| partition cells | 17,000 (estimate), 34,000 locked | 24,644 logic cells at synthesis, 40,625 placed with buffers | eco-17 |
| top cells | 12,000 (estimate), 24,000 locked, size check 36,000 | 41,856 (open, signoff/pending); 76,065 placed | top-t15 |
| partition starting utilization | 52% | 51.97% (scripts/floorplan_targets.py) | eco-10 |
| channels between partitions | at most 30 um | 30.00 um (scripts/floorplan_targets.py) | top-t15 |
| partition setup, slow, func | met | +0.332 ns on eco-17; the shorter tree of eco-18 misses by 0.102 ns at 4 endpoints (signoff/pending) | eco-17, eco-18 |
| partition hold, every corner, both modes | met | +0.203 / +0.139 / +0.077 ns slow / typ / fast | eco-17 |
| partition clock-pin slew at typical | at most 150 ps | 145.6 ps (eco-18: 103.1 ps) | eco-17 |
| partition slew, capacitance, fanout | Liberty's and the SDC's limits | eco-14: 1 capacitance pin in shift, 304.7 fF (300 allowed); eco-17: none over | eco-14, eco-17 |
| top setup, slow, func | met | not met: -0.413 ns into u_sequencer.data from the clk_ctl reset stage, 10 endpoints; flat the same (scripts/flat_timing.py, FAIL). top-t14: -1.351 ns | top-t15 |
| top hold, every corner, both modes | met | not met: func +0.096 / +0.046 / -0.025 ns, shift +0.065 / +0.021 / -0.001 ns slow / typ / fast, output hold func fast -0.016 ns (ctl_rdata); flat func -0.398 / -0.212 / -0.148 ns, shift -0.375 / -0.199 / -0.140 ns at scan data pins of top flops | top-t15 |
| top clock-pin slew at typical | at most 150 ps | 117.5 ps (top-t14: 383.5 ps) | top-t15 |
| top slew, capacitance, fanout | Liberty's and the SDC's limits | none over | top-t15 |
| hold buffers, each level | under 10% of cell area | partition 2.03%, top 5.64% (scripts/hold_area.py) | eco-17, top-t15 |
| scan chains | at most 600 flops, lockups between domains | 16 chains of 476 (partition), 24 of at most 511 (top), all 88 shift (scripts/scan_shift.py) | eco-10, top-t6; eco-17 with top-t15 |
| control outputs after reset (Icarus, four-state) | no X or Z | none at either level (scripts/xcheck_reset.py) | eco-10, top-t6; eco-17 with top-t15 |
| skew and insertion | 0.6 ns, 5.1 and 3.0 ns | not met: partition flops up to 5.210 ns and top clk_core flops up to 5.945 ns from the pin, clk_core skew 3.765 ns (from the divider flop at 2.179 ns), clk_ctl flops up to 5.599 ns, clk_mem and clk_vout up to 6.134 and 6.046 ns, at the slow corner (scripts/clock_tree.py) | eco-17, top-t15 |
| static IR drop | 3% over both levels | VDD 0.105% + 0.153% = 0.258%, VSS 0.109% + 0.151% = 0.260% (scripts/ir_budget.py) | eco-17, top-t15 |
| partition DRC, LVS, antennas | clean | 0, clean, clean | eco-14, eco-17 |
| top DRC, LVS, antennas | clean | DRC on top-t12: 0 violations (run of its own, 7,109 s); the runs on top-t14 and top-t15 had not ended at their landings. LVS clean with the partition judged at its level; antennas clean | top-t12, top-t15 |
| die | near square | 3,805 x 3,806 um (the partitions' row at aspect 2.2); partition 798.7 x 1,742.6 um | top-t6, eco-10 |

## Open items

- The partition's ECO routes take up every wire; each reroute loses part of
  the repair (runs/window_eco_12.rst). A partition ECO with the top's
  kept-wire routes (eco-15) met setup by less and left one hold miss, so
  the partition keeps the full reroute (runs/window_eco_14.rst).
- Top setup into u_sequencer.data: the hold delay cells that the clk_ctl
  registers' paths need at the fast corner sit on the setup path from the
  clk_ctl reset stage. clk_ctl is balanced to clk_core at the slow corner
  and comes 0.23 ns early at the fast one. The delay belongs on the
  registers' own branches; not done.
- The shorter trees of probe-2 and probe-3 have not been carried through
  a routed pair of levels: top-t16 (eco-18's views) had not finished at
  this landing. The top's trunk still runs from the south edge to the
  partitions' pins 2 mm away; a dedicated trunk, and a clock buffer at the
  partition's clk_core pin, were not tried. clk_mem and clk_vout now follow
  clk_core's insertion, so they meet 3.0 ns only when clk_core does.
- The placement-parasitics estimate of clock wires read the top's trunk
  0.16 to 0.52 ns late on Metal3 to Metal5; the top now estimates on Metal4
  and Metal5 (probe-3). Some partition leaves were routed partly on Metal2,
  outside the clock layer setting; the cause was not found.
- top-t15 took over top-t14's stages up to detailed routing: its changes
  touch the ECO and the scan data inputs only. A clean rebuild places and
  routes with the new constraints.
- Top size: 41,856 cells against 36,000 (signoff/pending).
- The partition's abstract obstructs the box of its shapes on each layer,
  which its ECO widened by 1.44 um, so the top cannot start on the routed
  views and keep its placement (top-t6a). An abstract that obstructs the
  whole outline would not change with the ECO; not made.
- Skew and insertion across the levels (DR-11) and flat timing are not
  met; see the table and runs/top_t15.rst.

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
