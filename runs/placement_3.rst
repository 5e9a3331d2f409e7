Placement of both levels (place-3)
==================================

RTL commit f94f67f (EDGE_DIRECTIONS 3, the top's long paths restructured),
the same stages as place-2, ideal clocks, 5% OCV and the specification's
uncertainty. The compositor is no longer fenced into the east column.

.. list-table::
   :header-rows: 1

   * - level, mode
     - WNS slow
     - TNS slow
     - hold slow
     - WNS fast
     - hold fast
   * - mvc_window func
     - -0.008
     - -0.016
     - +0.131
     - +2.621
     - +0.056
   * - mvc_window shift
     - +21.49
     - 0
     - +0.131
     - +25.88
     - +0.056
   * - mvc_top func
     - +0.003
     - 0
     - +0.066
     - +3.072
     - +0.058
   * - mvc_top shift
     - -19.74
     - -19.74
     - +0.066
     - -3.69
     - +0.064

Before and after for the top's func mode at the slow corner: -3.468 ns and
-597.3 ns of TNS in place-2, +0.003 ns here. The fixes were in the RTL: the
compositor's block and row-address arithmetic registered a cycle ahead, a
read mux of its own for host reads of the window blocks, and the W strobe
loaded through its own clock gate.

Worst paths now: in the window, the input cfg_valid against its 3.333 ns
budget into u_control.out_pitch[7] (11 stages, the configuration decode),
then u_scaler.u_stage2.q[27] to u_writeback.slot_addr[24]; at the top,
u_compositor.next_turn[2] to next_turn[5] (38 stages, 0.00 ns). The shift
miss is the single endpoint clk_ctl_out: with ideal clocks the clock reaches
the port as data through the unbuffered clk_core net. It is not checked
whether the clock tree clears it.

Placing the compositor in the east column with a fence, as the
specification's floorplan has it, gave -3.47 ns and 255,327 global-route
overflows; without the fence it sits in the strip and the column holds
only its share of repair cells. The floorplan section is to be revisited.

Synthesis (without ABC buffers): window 24,433 cells, 7,577 flops,
521,185 um2; top 42,151 cells, 12,256 flops, 884,360 um2 (the host read mux
added about 1,500). After placement: window 36,358 cells, 722,053 um2 (66.7%
with macros); top 62,394 cells, 1,223,543 um2. Most of the growth is tie
cells of flops without reset and repair buffers. Scan: 16 chains of at most
474 flops in the window, 24 of at most 511 at the top, 3 lockup latches.

At global route (estimated parasitics, no repair after it) the window has
435 overflows in the corridor beside its SRAMs and WNS -1.42 ns; the top has
no overflow, WNS -0.78 ns and hold -0.05 ns. Clock trees, routing and DRC
were not run.

Pictures: mvc_window_placed.png, mvc_top_placed.png (this run).
