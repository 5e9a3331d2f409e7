# Butwalo-MVC

Butwalo-MVC is a quad-window multiviewer compositor with motion-adaptive
deinterlacing for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Four
copies of the window partition `mvc_window` each deinterlace and scale one
1080i source read from DRAM; the top level `mvc_top` arbitrates the AXI4
memory port, holds the AXI4-Lite registers and composes the four windows
into one 1080p60 output.

![routed partition](runs/mvc_window_routed.png)

The routed partition (run route-6; the ECO of eco-8 kept its layout): field and motion lines in the north
corners, the scaler line at the west edge, pins on the south edge. The
routed top is in runs/mvc_top_routed.png.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the plan's review is doc/design_review.rst and the
integration notes are doc/integration.rst. The runs are recorded in runs/.

## Status

First full pass. Both levels are routed to GDS and have had a full
`signoff run`. The design is not signed off: the partition misses setup,
hold, clock-pin slew and a few slew and capacitance limits after its ECO
(eco-8), and the top is routed without hold repair (route-t1). A top rebuilt
on the partition's eco-8 views was taken to global route (no overflow,
setup -1.509 ns) with hold repair at its buffer cap after the clock tree
(cts-t3). Every miss
stands in signoff/pending. The RTL is not frozen.

## Targets and results

Figures from route-5 on are the sign-off command's, at the slow, typical and
fast corners with extracted wires.

| target | specification | measured | run, commit |
|---|---|---|---|
| bench, both levels | every run passes | 12 of 12 runs pass | signoff design,bench, 2ae4f2e |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | bench test=line_cycles, route-6 |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | bench test=workload, route-6 |
| mutants, window | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 (90%, 75%) | route-6 |
| mutants, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff mutants, 2ae4f2e |
| coverage, window | 90% lines and branches | 98.6% lines, 96.6% branches | route-6 |
| partition cells | 17,000 (estimate), 34,000 locked | 24,644 logic cells (26,540 with buffers) | route-6 |
| top cells | 12,000 (estimate), 24,000 locked, size check 36,000 | 42,149 (open, signoff/pending) | route-t1 |
| partition starting utilization | 52% | 52%, core 789.1 x 1,735.0 um | floorplan-4 |
| partition setup, slow corner, func | met | -0.485 ns (35 endpoints) | eco-8 (open) |
| partition hold, every corner, both modes | met | slow -0.126, typical -0.146, fast -0.160 ns | eco-8 (open) |
| partition clock-pin slew at typical | at most 150 ps | 341.9 ps on 46 pins | eco-8 (open) |
| partition DRC, LVS, antennas, router | clean | 0, clean, clean, 0 | eco-8 |
| partition static IR drop | 1.5% of the 3% | 0.108% | eco-8 |
| partition power (workload) | reported | 25.0 mW | eco-8 |
| skew and insertion across the levels | 0.6 ns, 5.1 and 3.0 ns | not met: window flops 3.05 ns after their pin, top clk_core flops 5.21 ns mean; the project's script not yet run on the final databases | eco-8, cts-t3 |
| top timing, DRC, LVS | met, clean | see runs/top_route_t1.rst | route-t1 |
| die | near square | 3,805 x 3,809 um (the partitions' row at aspect 2.2) | route-t1 |

## Open items

- Top clock tree: the tree builder cloned the clk_ctl mux towards a far
  lockup latch (cts-t2). With lockups beside the launching domain's last
  flop it clones nothing, but hold repair still stops at its 3% cap with
  -1.554 ns left (cts-t3): the divider's flop, clocked from the root, sits
  in a scan chain without a lockup after it, and no tap of the clk_core
  tree near the divider arrives when clk_ctl needs it. The routed top is
  still route-t1, laid out on the partition's clock-tree views.
- Partition: the narrowed clock-leaf rule of the ECO stage has not run yet.
  The partition's own stage stamps were held at eco-8 while the top ran,
  since a change to top-only RTL also changes the partition's synthesis
  stamp.
- The project's own make-signoff scripts (flat timing, skew and insertion,
  hold-buffer area, IR budget, floorplan targets, scan shift and reset X
  check) exist and have each been seen to fail on a bad input. Scan shift
  and the reset X check pass on the routed partition; the others have not
  yet run on both levels' final data.
- RTL freeze and coverage in CI are not declared.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check of the design; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building

    make final-window views-window   # the partition to GDS and its views
    make final-top                   # the top, on the partition's routed views
    make gate-checks signoff-scripts # the project's own checks after signoff run
    make test                        # what CI runs (.ci/run calls it)

Stages save a database each (build/LEVEL/STAGE.odb) and rerun when the
content of their inputs changes. `WINDOW_VIEWS=place` or `cts` lets the top
start on the partition's placed or clock-tree views.

`make test` runs the model's self-test, checks that the committed bench
cases equal the generated ones, the floorplan check on a bad input,
`signoff run --only lock,design,bench,mutants` at both levels, the partition
flow through global placement with its constraint, macro and supply checks
and the floorplan check, `signoff run --early` on the placed partition and
on the synthesised top, and prints the number of steps passed and failed.
