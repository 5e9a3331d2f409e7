Partition ECO with violator repair (eco-12)
==========================================

The partition's ECO ran again from eco-10's routed database, in a build
folder of its own, 4 threads, with the ECO changes made for the top (run
top-t7) and three settings of the partition's own:

- Drivers that the timer still finds over a slew or capacitance limit after
  repair_design are sized up, or buffered beside the driver where no
  stronger size exists (ECO_REPAIR_VIOLATORS). In eco-10 a sg13g2_nand3_1
  that global placement had put 380 um from both its fan-in and its load
  kept 3.05 ns of slew on 225 fF through every ECO round: repair_design,
  in a session on extracted wires, sizes against a wire estimate that it
  does not have (EST-0027), and left the net as it was. A probe on eco-10's
  final database found the three drivers behind all 13 pins over.
- sg13g2_buf_1 is barred from the ECO, and the delay cells from
  repair_design and setup repair (ECO_DONT_USE, ECO_DELAY_CELLS).
- The setup margin went from 0.3 to 0.7 ns: each reroute of eco-10 took
  0.6 to 0.9 ns of the repair back.

The flow's lines::

  eco:          worst slack max -0.60   (routed, extracted)
                setup repair to +0.536 ns (17 endpoints short of the 0.7 ns margin), 484 hold buffers
  eco_round_1:  worst slack max -0.82   (after the reroute)
                eco_round_1: of the drivers over a slew or capacitance limit, 1 sized up and 3 buffered
                setup repair to +0.555 ns, 158 hold buffers
  eco_round_2:  shift, 20 hold buffers

The larger margin bought nothing: the repair stopped short of it, and the
first reroute cost 1.36 ns where eco-10's cost 0.93. Most of that loss is
electrical. The round after the reroute reads -0.82 ns on opening and
-0.104 ns once repair_design has run, so new nets that were sized without
wires came back long. The legalization that follows each edit moved cells
by up to 95 um (``max displacement 94.7 u``), with the unchanged cells
locked, which is the likely cause. It was not changed here.

Sign-off
--------

``signoff run signoff/mvc_window.toml --record``, every check, 4 threads::

  OPEN  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.28707 ns (at least 0), u_scaler.u_stage2.q[27]$_DFF_P_/Q to u_scaler.line_addr_existing[17]$_DFFE_PN0P_/D; 11 of 15443 endpoints miss, by 2.038 ns in all
  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row mvc_window:electrical: remove the row
  OPEN  clocks       8 of 10 items passed
        fail slew/func/typ_1p20V_25C: 163.7 ps (at most 150), u_blend.u_side.q[26]$_DFF_P_/CLK; 2 of 7616 pins over
  SIGNOFF FAIL mvc_window (not signed off): 26 passed; failed: electrical; open: slack, clocks

The one failure is the pending row for slew and capacitance, which no
longer fails.

.. list-table::
   :header-rows: 1

   * - figure (the sign-off command's)
     - eco-10
     - eco-12
   * - setup, func, slow
     - -0.303 ns (8 endpoints, 1.006 ns)
     - -0.287 ns (11 endpoints, 2.038 ns)
   * - hold, slow / typ / fast, both modes
     - +0.197 / +0.132 / +0.018 ns
     - +0.225 / +0.156 / +0.045 ns
   * - slew, capacitance pins over (slow)
     - 13, 1 (shift)
     - none
   * - clock-pin slew at typical
     - 170.5 ps, 1 pin
     - 163.7 ps, 2 pins
   * - DRC, LVS, antennas
     - 0, clean, clean
     - 0, clean, clean
   * - placed cells, cell area, power, IR drop
     - 40,631, 803,852 um2, 23.95 mW, 0.110%
     - 40,649, 805,062 um2, 24.02 mW, 0.109%
   * - clock latency, skew
     - 2.48 ns, 0.79 ns
     - 2.52 ns, 0.85 ns
   * - mutants (all, control), coverage (lines, branches)
     - 90%, 75%; 98.6%, 96.6%
     - 90%, 75%; 98.6%, 96.6%

The clock-pin slew is on the net clknet_2_3_0_u_blend.u_side.gated_clk:
its sg13g2_buf_8 drives two flops and four buffers that the ECO's clock
rule put beside far groups of sinks, 180 to 420 um away, about 1,240 um of
wire in all. The rule takes the far sinks off the leaf but leaves the wire
to their new buffers on the leaf's driver; it needs a buffer between the
driver and each far group. Not changed here.

The top was not built on eco-12: the top of this landing (top-t7, top-t8)
stands on eco-10's views.
