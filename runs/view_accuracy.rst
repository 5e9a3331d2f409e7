Timing views of mvc_window against flat timing
==============================================

mvc_top is closed against Liberty views of its four mvc_window copies,
which flow/abstract.tcl writes with write_timing_model, one corner in each
OpenROAD session. On the partition eco-14 with the top top-t11, the flat
timing of scripts/flat_timing.tcl missed setup by 0.988 ns at
u_sequencer.data[23] (launched through u_window1/cfg_ready) and hold by
0.201 ns, while the same top on the eco-14 views had +0.637 ns on that path
and +0.140 ns of worst hold. Both tools are OpenSTA 3.1.0 (sta, and
OpenROAD 26Q2).

All figures below are func mode, slow_1p08V_125C and fast_1p32V_m40C, read
in sta with the top's sign-off netlist, SPEF and SDC and propagated clocks.
Flat runs link the partition's sign-off netlist under each copy and read its
sign-off SPEF with -path, as scripts/flat_timing.tcl does.

How OpenSTA writes and reads the views
--------------------------------------

A test block of two flops behind two clock buffers and a 0.3 pF clock wire,
in a test top, was timed flat and on its own view. The view's
clock-to-output arcs carry the block's clock latency, and its setup and
hold values are scalar margins (data delay less clock latency, plus the
flop's check), taken without derates and at the input slew of the writing
session, which is ideal for a port without a driver. Pin capacitance is
the port's whole load in that session. With propagated clocks the reading
session uses the arcs as they are, derates the delay arcs and not the
check arcs, and takes no part of the min and max clock_tree_path arcs; with
ideal clocks it subtracts max_clock_tree_path from the clock-to-output arc.
The clock latency was therefore never missing from the arcs, and the match
of the standalone gap (1.42 ns) with max_clock_tree_path (1.48 ns) was
chance.

Cause
-----

extract_parasitics fills OpenRCX's database only, and the timer sees the
wires once a SPEF is read. abstract.tcl wrote the SPEF after the model and
never read it, so the eco-14 views were written with 40,411 drivers
unannotated. With the SPEF read back in the same session, the 223
clock-to-output arcs grew by 0.77 to 2.33 ns at the slow corner (median
1.03 ns) and by 0.34 to 0.92 ns at the fast one. Other figures of the slow
view:

.. list-table::
   :header-rows: 1

   * - figure (slow)
     - eco-14 view
     - with the SPEF read back
   * - clk_core capacitance
     - 16 fF
     - 354 fF
   * - min and max clock_tree_path
     - 1.02 and 1.48 ns
     - 1.89 and 2.72 ns
   * - cfg_ready clock-to-output at 23.4 fF
     - 2.387 ns
     - 3.224 ns
   * - data input capacitance
     - 2.2 fF mean
     - 7.9 fF mean (up to 27 fF more)
   * - output capacitance
     - 0 fF
     - 5.9 fF mean
   * - cfg_valid hold, rise and fall
     - 0.661 and 0.701 ns
     - 1.062 and 1.062 ns
   * - cfg_valid setup, rise and fall
     - 0.244 and 0.305 ns
     - 0.686 and 0.904 ns

Three smaller effects were found on the partition alone, by timing its
ports with the view's conditions and the view session's SPEF, then with
one condition changed:

.. list-table::
   :header-rows: 1

   * - condition
     - input setup margins
     - input hold margins
     - clock-to-output
   * - 5% derates, slow
     - +0.172 ns mean
     - +0.154 ns mean
     - +0.162 ns, which the top applies itself
   * - 5% derates, fast
     - +0.072 ns
     - +0.065 ns
     - +0.069 ns, applied by the top
   * - clk_core slew 0.687 ns, slow
     - -0.159 ns
     - +0.160 ns
     - +0.167 ns
   * - clk_core slew 0.159 ns, fast
     - -0.027 ns
     - +0.028 ns
     - +0.029 ns
   * - data input slew of a sg13g2_buf_4
     - +0.030 ns
     - -0.026 ns
     - none

The check arcs lack the derates, so every input's setup and hold was
0.11 to 0.25 ns optimistic at the slow corner. OpenROAD also writes
clock-to-output arcs 41 to 58 ps short in a session that was not timed
before write_timing_model; sta, and OpenROAD after any timing report, give
the longer values, which the partition's own port timing confirms.

Change
------

flow/abstract.tcl writes the SPEF of route and final views before the
model and reads it back, times the session once before the model, and
shifts each setup and hold value by what the derates add to that input's
margin (flow/view_derates.tcl, which times the inputs from a virtual clock
with and without the derates). flow/view_derates.tcl joins the views' stamp
in the Makefile. The clock port keeps its ideal slew: a view written with a
0.6 ns clock slew put cfg_ready 0.134 ns on the pessimistic side, for the
reason under Limits.

The new views of eco-14 (final stage, slow, fast and typ) came from
6_final.odb through the changed script, one corner in each session.

Results
-------

Worst slack through each partition port, the top top-t11 flat and on the
two sets of views. Rows are the worst ports of the flat run; top-level scan
ports are left out (see Limits).

.. list-table::
   :header-rows: 1

   * - port, worst path
     - corner
     - check
     - flat (ns)
     - eco-14 views (ns)
     - new views (ns)
   * - u_window1/cfg_ready to u_sequencer.data[23]
     - slow
     - setup
     - -0.988
     - +0.637
     - -0.931
   * - u_window2/cfg_ready
     - slow
     - setup
     - -0.678
     - +0.968
     - -0.618
   * - u_window3/cfg_ready
     - slow
     - setup
     - -0.614
     - +0.757
     - -0.628
   * - u_window3/wr_valid
     - slow
     - setup
     - -0.297
     - +1.712
     - -0.316
   * - u_window0/cfg_ready
     - slow
     - setup
     - -0.230
     - +1.219
     - -0.168
   * - u_window2/wr_resp_error to u_control.status_error
     - slow
     - hold
     - -0.106
     - +1.070
     - -0.092
   * - u_window1/wr_resp_error
     - slow
     - hold
     - -0.046
     - +1.113
     - -0.036
   * - u_window1/wr_req_ready
     - slow
     - hold
     - +0.071
     - +0.903
     - +0.104
   * - u_window2/rd_valid
     - slow
     - hold
     - +0.219
     - +1.319
     - +0.109
   * - u_window1/cfg_ready
     - fast
     - setup
     - +4.422
     - +5.054
     - +4.430
   * - u_window2/wr_resp_error
     - fast
     - hold
     - -0.110
     - +0.378
     - -0.104
   * - u_window1/wr_resp_error
     - fast
     - hold
     - -0.074
     - +0.401
     - -0.072
   * - u_window1/wr_req_ready
     - fast
     - hold
     - -0.046
     - +0.317
     - -0.040
   * - u_window2/rd_valid
     - fast
     - hold
     - -0.020
     - +0.462
     - -0.054

Over all 1,528 partition ports of the four copies (scan ports left out),
view less flat:

.. list-table::
   :header-rows: 1

   * - corner, check
     - eco-14 views, inputs
     - eco-14 views, outputs
     - new views, inputs
     - new views, outputs
   * - slow setup
     - +0.427 mean
     - +1.405
     - +0.062 (-0.382 to +0.298)
     - +0.052 (-0.067 to +0.187)
   * - slow hold
     - +0.324
     - -1.258
     - -0.065 (-0.593 to +0.092)
     - -0.026 (-0.180 to +0.161)
   * - fast setup
     - +0.056
     - +0.591
     - +0.029 (-0.160 to +0.124)
     - +0.020 (-0.023 to +0.071)
   * - fast hold
     - +0.228
     - -0.526
     - -0.027 (-0.249 to +0.025)
     - -0.007 (-0.067 to +0.063)

The flat hold miss of -0.201 ns at u_arbiter.g_write_slot[2] SCD is a path
of the top's own scan chain, captured from clkbuf_leaf_0_clk_core, which
also drives the clock pins of u_window1 and u_window2. The eco-14 views gave
it +0.161 ns (fast +0.067 against +0.001 flat), the new views -0.324 ns
(fast -0.055).

Limits
------

The view puts the partition's 338 fF clock wire at its pin as one
capacitance, where the flat net has it behind the wire's resistance. The
top's clkbuf_leaf_0_clk_core therefore takes 0.597 ns on the new views
against 0.480 ns flat (slew 0.720 against 0.687 ns). That delay stands
against the clock slew that the view leaves out (0.15 to 0.17 ns of
partition latency at the slow corner), so that cfg_ready is 57 ps
optimistic, while paths captured from that leaf (the write_slot hold, the
u_window1 and u_window2 input holds) are 0.05 to 0.12 ns pessimistic. No
single clock slew in the view fits all four copies either: the top brings
0.26 to 0.69 ns at the slow corner and 0.04 to 0.16 ns at the fast one. A
buffer on clk_core at the partition's pin would remove both effects; it was
not tried.

Setup at some inputs stays optimistic, u_window0/wr_ready and
u_window2/wr_ready by 0.19 and 0.25 ns at the slow corner. Their paths were
not traced; a scalar check cannot follow the slew that the top brings to an
input, which is one candidate. Paths
between top-level scan ports and the partitions differ by 0.45 to 0.6 ns
for a reason outside the views: the top SDC's at_mean_arrival picks a
partition register as reference pin in the flat run and a top register on
the views.

Not run: the typ corner against flat, shift mode, views of the place, cts
and route stages, a top rebuilt or signed off on the new views, and a flat
run on eco-17.
