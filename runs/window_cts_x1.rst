Partition clock-tree settings (cts-x1)
======================================

In eco-8 the partition's flops were clocked 3.05 ns after its clock pin at
the slow corner (the sign-off command's figure), against about 2 ns that the
plan leaves for a partition's own tree. The worst setup path of eco-8 shows
where it goes::

  0.3514    0.3514 ^ clk_core (in)
  0.3138    0.6652 ^ delaybuf_64_clk_core/X (sg13g2_buf_8)
  ...
  0.1659    1.2470 ^ delaybuf_68_clk_core/X (sg13g2_buf_8)
  0.2069    1.4539 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_8)
  0.1646    1.7307 ^ clkbuf_1_1_0_clk_core_regs/X (sg13g2_buf_8)
  0.2812    2.0119 ^ clkbuf_1_1_1_clk_core_regs/X (sg13g2_buf_8)
  0.1436    2.1555 ^ clkbuf_1_1_2_clk_core_regs/X (sg13g2_buf_8)

The pin's net runs unbuffered 1.2 mm from the south-west corner to the
macro tree's root at the core's centre (383 fF). Five delay buffers
balance the register tree against the macro tree, whose sinks are the
SRAMs and the 98 clock gates. The trunk of the register tree has a buffer
every 100 um.

Each setting was tried on the placed database of route-6 with the tree
builder alone, then the flow's own timing with placement-estimated wires
(slow and fast corners loaded, late arrivals at the flops' clock pins).
Figures are before any timing repair.

.. list-table::
   :header-rows: 1

   * - case
     - change from the stage's settings
     - flop arrival mean (ns)
     - 1st to 99th percentile (ns)
     - clock buffers
     - setup, hold (ns)
   * - A
     - none (buffers 100 um apart, clusters 60 um)
     - 2.366
     - 0.424
     - 3,070
     - -1.66, -0.30
   * - B
     - buffers 200 um apart
     - 1.966
     - 0.371
     - 2,361
     - -1.39, -0.11
   * - C
     - a sg13g2_buf_16 at the clock pin before the tree
     - 3.860
     - 0.402
     - 3,233
     - -1.85, -0.22
   * - D
     - -no_insertion_delay
     - 2.574
     - 1.295
     - 2,992
     - -1.37, -0.81
   * - E
     - buffers 300 um apart
     - 2.006
     - 0.419
     - 2,208
     - -1.34, -0.11
   * - F
     - 200 um, clusters 100 um
     - 1.966
     - 0.372
     - 2,355
     - -1.38, -0.12
   * - G
     - buffers 500 um apart
     - 2.043
     - 0.395
     - 2,210
     - -1.52, -0.12
   * - H
     - 200 um, delay buffers derated to 0.5
     - 1.966
     - 0.371
     - 2,361
     - -1.39, -0.11

A buffer at the pin (C) made the builder balance 195 delay buffers against
the macro tree, and dropping the macros' insertion delay (D) tripled the
spread. Buffers 200 um apart (B) took 0.40 ns off the mean and 709
buffers off the tree, with the best hold. Beyond 200 um nothing more was
gained, and cluster size and delay-buffer derate changed nothing.

Fix: CTS_BUF_DISTANCE = 200 for the partition (commit 3d22696). The
unbuffered pin wire and the delay buffers stay; they are the next items
for the partition's tree. The routed figure is in the record of the run
that follows.
