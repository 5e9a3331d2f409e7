# Butwalo-MVC

Butwalo-MVC is a quad-window multiviewer compositor with motion-adaptive
deinterlacing for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Four
copies of the window partition `mvc_window` each deinterlace and scale one
1080i source from DRAM; the top level `mvc_top` arbitrates the AXI4 memory
port, holds the AXI4-Lite registers and composes the four windows into one
1080p60 output.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst and the plan's review is doc/design_review.rst.

## Status

Work in progress: this is the trial netlist stage. See "Targets and results"
and runs/ for what has been run.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| partition starting utilization | 52% | not yet measured | |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check of the design), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

## Test

    make test

runs what CI runs (`.ci/run` calls it).
