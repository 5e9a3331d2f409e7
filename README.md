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
drc: setup and hold are met at every corner in both modes (setup
+0.0004 ns at the slow corner, hold +0.026 ns at the fast corner), clocks, macros, LVS, routing, IR and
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
| bench, both levels | every run passes | 15 of 15 items (partition), 17 of 17 (top) | eco-19, top-t17c |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | eco-14 |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | eco-14 |
| coverage, lines and branches | 90% | partition 98.6%, 96.6%; top 99.3%, 98.3% | eco-19, top-t17c |
| mutants (all, control) | 26 of 30, 14 of 20 | partition 90%, 75%; top 90%, 85% | eco-19, top-t17c |
| partition cells | 17,000 (estimate), 34,000 locked | 24,644 logic cells at synthesis, 40,803 placed with buffers | eco-19 |
| top cells | 12,000 (estimate), 24,000 locked, size check 36,000 | 41,856 (open, signoff/pending); 73,537 placed | top-t17c |
| partition starting utilization | 52% | 51.97% (scripts/floorplan_targets.py) | eco-10 |
| channels between partitions | at most 30 um | 30.00 um (scripts/floorplan_targets.py) | top-t17c |
| partition setup, slow, func | met | +0.482 ns (eco-18: -0.102 ns, eco-17: +0.332 ns) | eco-19 |
| partition hold, every corner, both modes | met | +0.240 / +0.138 / +0.080 ns slow / typ / fast | eco-19 |
| partition clock-pin slew at typical | at most 150 ps | 101.3 ps (eco-17: 145.6 ps) | eco-19 |
| partition slew, capacitance, fanout | Liberty's and the SDC's limits | none over | eco-19 |
| top setup, slow, func | met | +0.0004 / +2.055 / +2.688 ns slow / typ / fast (top-t15: -0.413 ns) | top-t17c |
| top hold, every corner, both modes | met | func and shift +0.099 / +0.050 / +0.026 ns slow / typ / fast, output hold met (top-t15: -0.025 ns func fast) | top-t17c |
| flat timing across the levels | met | setup +0.000 / +2.055 / +2.688 ns func, hold +0.031 / +0.050 / +0.026 ns func and +0.016 / +0.042 / +0.026 ns shift, slow / typ / fast; the script fails because 1,158 drivers (ports and SRAM outputs) lack full parasitics (scripts/flat_timing.py; top-t15: setup -0.413, hold -0.398 ns) | eco-19, top-t17c |
| top clock-pin slew at typical | at most 150 ps | 100.2 ps (top-t15: 117.5 ps) | top-t17c |
| top slew, capacitance, fanout | Liberty's and the SDC's limits | not met: u_line_buffer0.u_macro/B_DOUT[22] at 70.94 fF, 64 allowed (signoff/pending) | top-t17c |
| hold buffers, each level | under 10% of cell area | partition 2.52%, top 3.38% (scripts/hold_area.py) | eco-19, top-t17c |
| scan chains | at most 600 flops, lockups between domains | 16 chains of 476 (partition), 24 of at most 511 (top), all 88 shift (scripts/scan_shift.py) | eco-10, top-t6; eco-19 with top-t17c |
| control outputs after reset (Icarus, four-state) | no X or Z | none at either level (scripts/xcheck_reset.py) | eco-10, top-t6; eco-19 with top-t17c |
| skew and insertion | 0.6 ns, 5.1 and 3.0 ns | not met: partition flops up to 3.743 ns (met), top clk_core flops up to 4.075 ns, clk_core skew 3.213 ns (from a scan lockup latch at 0.862 ns), clk_ctl, clk_mem and clk_vout flops up to 4.179, 4.124 and 3.819 ns with skews of 0.587, 0.571 and 0.233 ns, at the slow corner (scripts/clock_tree.py; top-t15: 5.210, 5.945 and 3.765 ns) | eco-19, top-t17c |
| static IR drop | 3% over both levels | VDD 0.134% + 0.108% = 0.242%, VSS 0.092% + 0.095% = 0.187% (scripts/ir_budget.py) | eco-19, top-t17c |
| partition DRC, LVS, antennas | clean | 0, clean, clean | eco-19 |
| top DRC, LVS, antennas | clean | DRC not measured on top-t17c: the runs beside other jobs were killed for want of memory (runs/top_t17.rst); the last count is top-t12's, 0 violations, and top-t15's unfinished run left five M4.d marks inside the partitions that scripts/drc_partition_edges.py explains. LVS clean with the partition judged at its level; antennas clean | top-t12, top-t15, top-t17c |
| die | near square | 3,805 x 3,806 um (the partitions' row at aspect 2.2); partition 798.7 x 1,742.6 um | top-t6, eco-10 |

## Open items

- Top electrical: the line buffers' SRAM outputs sit close to their 64 fF
  limit and each last route lengthened one of them past it (top-t17c:
  B_DOUT[22] at 70.94 fF). The ECO buffers SRAM outputs only where they are
  over the limit on the wires it extracted; holding them to the cells'
  electrical margin was not done (signoff/pending).
- Top drc was not measured on top-t17c: two runs beside other jobs were
  killed by the kernel for want of memory (12 GB a deck). It needs the
  machine to itself, for about two and a half hours.
- top-t17 to top-t17c took over top-t16's stages up to detailed routing,
  placed on eco-18's abstract; the final database reads eco-19's abstract,
  whose obstructions lie inside eco-18's (scripts/abstract_within.py,
  flow/reread_abstract.tcl). A clean rebuild places the top on eco-19's
  views and needs neither.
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
- Top size: 41,856 cells against 36,000 (signoff/pending).
- Skew and insertion across the levels (DR-11) and flat timing: see the
  table and signoff/pending.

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
