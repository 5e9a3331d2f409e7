Top clock tree with lockups beside their launching flops (cts-t3)
=================================================================

The top of cts-t2 started again from global placement with commit e0eadd1,
which puts each lockup latch beside the last flop of the launching domain.
Placement repeated cts-t2's figures (setup -0.01 ns, hold +0.05 ns on the
flow's own timing).

The tree builder cloned no clock mux this time, and the clk_ctl flops moved
from 0.93 ns after the clk_core flops to 0.79 ns before them::

  cts-t2: clk_core flops at 5.768 ns, clk_ctl flops at 6.701 ns from the root, tap wanted at -0.139 ns
  cts-t3: clk_core flops at 5.214 ns, clk_ctl flops at 4.428 ns from the root, tap wanted at 1.568 ns
  cts-t3: divider on clk_core, 0.781 ns

No buffer of the clk_core tree within 500 um of the divider arrives near
1.568 ns, so the divider stayed on the root, 0.79 ns short of balance.

Setup after the tree read -2.19 ns and hold -3.32 ns. Hold repair inserted
2,062 buffers, the 3% cap, and stopped the stage with RSZ-0060 at -1.554 ns
(73.98 ns in all)::

      final |       0 |    2062 |            0 |    +0.5% |  -1.554 | -73.983 | u_arbiter.u_read_data.q[50]$_DFF_P_/SCD
  [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint is the scan input of the flop that follows the divider's
own flop in chain 23. That flop is clocked from the root at 0.54 ns, and
the next one at about 5 ns, so the scan path between them needs about 4.5
ns of hold delay. Two causes are left:

- The divider's flop sits in a scan chain as an ordinary clk_ctl-domain
  flop, though its clock arrives 4.5 ns before its neighbours'. It needs a
  lockup latch after it, or to stand as a domain of its own in the chain
  order.
- No tap stands near the divider. The tree needs a tap of its own there, a
  branch of the root at the wanted arrival, or the divider must be placed
  near a trunk buffer of that arrival.

The hold repair of the clock-tree stage now ends at the cap with a message,
as the ECO's does, instead of stopping the flow. The stage was run again
from the same placement with that change and ended with the flow's own
figures of setup -1.10 ns and hold -1.59 ns in func mode, and setup +9.83
ns and hold -2.14 ns in shift mode, where the cap left no buffer for hold.

Global routing of that database (the antenna guard put 1,673 diodes at the
partitions' pins and their loads) left no overflow on any layer (Metal2 at
27% of its resource, 8.73 m of wire). Before repair the flow's timing read
setup -3.95 ns and hold -0.98 ns. Setup repair ended at -1.509 ns (85.0 ns
in all), worst at the scan input of u_clock_reset.u_mem_reset.stage1, and
hold repair had reached -1.094 ns (1,024 buffers, worst into
u_sequencer.data, clk_core flops loaded from clk_ctl registers that are
clocked 0.79 ns early) when the run was stopped at the end of the session's
time for runs. Not done: the end of that stage, detailed routing and
sign-off.
