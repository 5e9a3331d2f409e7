# Butwalo-MVC

Butwalo-MVC is a quad-window multiviewer compositor with motion-adaptive
deinterlacing for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Four
copies of the window partition `mvc_window` each deinterlace and scale one
1080i source read from DRAM; the top level `mvc_top` arbitrates the AXI4
memory port, holds the AXI4-Lite registers and composes the four windows
into one 1080p60 output.

![placed top level](runs/mvc_top_placed.png)

The placed top (run place-3): four partitions in a row at the north-west,
the strip with the line buffers at the south, the keep-out at the north-east.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the plan's review is doc/design_review.rst and the
integration notes are doc/integration.rst. The runs are recorded in runs/.

## Status

Trial netlist stage: the full-size RTL of both levels passes its bench, and
both levels are placed. Nothing is routed, no clock tree is built, and the
design is not signed off.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| bench, both levels | every run passes | 12 of 12 runs pass | signoff design,bench, f94f67f |
| window line cycles (960 pixels, least pace) | at most 2,000 | 1,931 | bench test=line_cycles, f94f67f |
| compose line cycles (1,920 pixels) | at most 1,000 | 960 | bench test=workload, f94f67f |
| mutants, window | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants, CI rehearsal of f94f67f |
| mutants, top | 26 of 30, 14 of 20 | passed (26 of 30 and 15 of 20 in the run before the last bench change) | signoff mutants, final commit of this stage |
| coverage, both levels | 90% lines and branches | passed | signoff coverage, ba192ba |
| partition cells | 17,000 (estimate), 34,000 locked | 24,433 at EDGE_DIRECTIONS 3 | place-3, f94f67f |
| top cells | 12,000 (estimate), 24,000 locked, size check 36,000 | 42,151 (open, signoff/pending) | place-3, f94f67f |
| partition starting utilization | 52% | 52%, outline 684.0 x 2,029.9 um | place-3, f94f67f |
| placed setup, slow corner, func | within 0.42 ns | window -0.008 ns; top +0.003 ns | place-3, f94f67f |
| placed setup, slow corner, shift | met | window +21.49 ns; top -19.74 ns on clk_ctl_out (open) | place-3, f94f67f |
| placed hold, fast corner | met | window +0.056 ns; top +0.058 ns | place-3, f94f67f |
| die | near square | 3,346.6 x 3,345.3 um | place-3, f94f67f |
| skew, insertion, IR drop, DRC, LVS, routing | specification | not run | |

The compositor sits in the strip, not in the east column of the planned
floorplan: fenced there it missed by 3.47 ns with 255,327 global-route
overflows (runs/placement_3.rst).

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check of the design; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building

    make place-window        # synthesis to placement of the partition
    make place-top           # the top, with the partition's abstract
    make test                # what CI runs (.ci/run calls it)

`make test` runs the model's self-test, checks that the committed bench
cases equal the generated ones, the floorplan check on a bad input,
`signoff run --only lock,design,bench,mutants` at both levels, the partition
flow through global placement with its constraint, macro and supply checks
and the floorplan check, `signoff run --early` on the placed partition and
on the synthesised top, and prints the number of steps passed and failed.
