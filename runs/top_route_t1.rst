Top routed, first full sign-off (route-t1)
==========================================

The top (RTL 23ca924) on the partition's clock-tree views, placed, given its
clock tree, globally and detailed routed, antennas repaired and fill placed,
with no hold repair and no ECO, then `signoff run signoff/mvc_top.toml -D
window_views=cts` in full. The final stage was run by hand on route.odb
(scripts of commit 8fb9eaf), since a stamp refresh had started the top again
from synthesis on the routed views and was stopped at placement; the routed
database itself is that of the make run.

Clock tree. With each partition's clock pin taken at its insertion delay
from the view (1.78 to 2.26 ns), the tree builder brought the top's clk_core
registers to 5.3 to 6.2 ns at the slow corner, balanced against the
partitions' flops. The clk_ctl divider, a leaf of that tree at first, put
clk_ctl at 10.5 ns (setup -3.9 ns on the sequencer's reads of the
registers); clocked from the root net after the tree it starts at 0.4 ns,
but the clk_ctl tree's own branches then lie 2.2 to 6.2 ns, because the
tree builder found no timing paths to the register lanes behind their clock
gates (CTS-0179) and balanced the gated branches as if they had no depth::

  Clock clk_ctl   min 3.71  max 10.17 latency   6.46 skew
  [WARNING CTS-0179] No paths found for pin u_registers.g_window[0].g_slot[16]...

Hold repair on that tree did not converge (2.9 ns left after 1,100 rounds),
so this pass has none. Global route: no overflow, setup -1.51 ns, hold
-4.41 ns. Detailed route: 23,842 violations, then 2,931, 252, 27, 0; three
rounds of antenna repair (80, 8, 8 nets), one net left.

Sign-off (report in the run's folder; the lines that failed)::

  OPEN  size        42149 cells (at most 36000)
  FAIL  antenna     net5232 on Metal4 at fanout5254/A (ratio 349.33, at most 200.00)
  FAIL  electrical  slew 107 pins over (3.377 ns at antenna_guard_279/A), capacitance 12 pins
  FAIL  crossings   clocked/func: scan_lockup_3 takes no clock of the SDC
  FAIL  clocks      slew/typ 238.15 ps on 16 pins (at most 150); port_skew/shift/slow
                    6.0256 ns, the divider at 0.25 ns against a mean of 6.28 ns
  FAIL  rtl         53 of 12275 registers' next states differ, around the FIFO pointer
                    synchronizers (14 RTL registers such as u_fifo_b...u_wr_gray_sync.async_in
                    have no partner)
  ERROR lvs         11 of 12 items passed; inside/mvc_window: nothing shows that this
                    macro is clean until the partition is signed off
  OPEN  slack       setup/func/slow -1.1467 ns (97 endpoints, scan_in[2] to u_fifo_r SCD);
                    hold/func/slow -3.9627 ns (1,740 endpoints), fast -1.8141 ns;
                    hold/shift up to -5.0741 ns; output hold -0.572 ns on scan_out[21]

Shift-mode setup is met: the forwarded clock clk_ctl_out, -19.74 ns at
placement when the clock reached the port as data through the unbuffered
clk_core net, is cleared by the tree. Passed so far: lock, design, bench,
structure, equiv, placement, coverage, parasitics, corners, grid,
power, exceptions, constrained, sdc, macros, routing, gatesim, ir, mutants. The rest had not ended when these
lines were written; the run's folder holds them.

Next: balance the clk_ctl tree (its gated branches given their depth, or a
trim of the plain branch's root), repair hold, and rebuild the top on the
partition's routed views, whose abstract's obstruction edge differs from
the clock-tree views' (0.86 against 4.8 um).
