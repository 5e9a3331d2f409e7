Top clock tree on the routed window (cts-t2, stopped)
=====================================================

The top rebuilt from synthesis (RTL 5eb98d3, crossing FIFOs and video
select delay as the rtl check of route-t1 asked) on the views of the
window's eco-8 database, through placement and the clock tree of commit
1c79fab, with hold repair on. The window's own stages were held at eco-8
(make -o on its views) while the top ran.

Synthesis and placement went well: 41,858 cells and 12,256 flops without
ABC's buffers (882,912 um2), and after placement repair setup -0.01 ns and
hold +0.05 ns on the flow's own timing with ideal clocks.

The clock tree did not. The divider's clock pins were kept off the tree
while it was built and then measured::

  cts: clk_core flops at 5.768 ns, clk_ctl flops at 6.701 ns from the root, tap wanted at -0.139 ns
  cts: divider on clk_core, 0.794 ns

so clk_ctl's flops were 0.93 ns later than clk_core's even with the
divider on the root, and no tap could help. After the tree, setup read
-6.55 ns and hold -3.74 ns, and hold repair stood at -3.073 ns (into
u_registers.u_read_address.q[13]) after 470 rounds, so the run was stopped
twice at that point. The clock path shows why (slow corner, the tree's
database before repair)::

     3    0.36    0.35    0.79    0.79 ^ clk_core (in)
                  1.24    0.00    0.79 ^ u_clock_reset.u_ctl_divider.phase$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     4    0.55    3.29    2.49    3.28 ^ u_clock_reset.u_ctl_divider.phase$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.03    0.19    1.23    4.51 ^ u_clock_reset.u_ctl_divider.u_clock_mux/X (sg13g2_mux2_2)

The divider's flop drives 0.55 pF. The tree builder had cloned the clock
mux (clone_1_u_clock_reset.u_ctl_divider.u_clock_mux, at 2,439 x 52 um)
towards the lockup latch of chain 23 (scan_lockup_3, at 2,438 x 49 um),
which scan stitching had put beside the first clk_vout flop of the chain,
while the divider stands at 400 x 850 um. The clone's input wire runs 1.8
mm from the divider's flop, and its output carries no clock of the
constraints, which is also the crossings miss of route-t1. Marking the mux
do-not-touch during placement repair kept placement free of the clone, and
marking it during the tree did not stop the builder.

The clock pin itself sees 1.24 ns of slew on the unbuffered root wire from
the clk_core pin, which the tap, once in use, replaces.

Fix (commit e0eadd1, not yet run): a lockup latch stands beside the last
flop of the launching domain, whose clock it takes, so that it is no far
sink of that clock's tree. The top must start again from global placement
for it.

Not done in this run: global and detailed routing, the final database and
sign-off. The top's routed figures stay those of route-t1.
