First synthesis (synth-1)
=========================

ORFS synthesis of both levels at full size from RTL commit ce8561b, with
ABC_AREA = 1 and REMOVE_ABC_BUFFERS = 1, EDGE_DIRECTIONS = 5, the window as a
black box at the top. Counts from the flow's synth_counts report:

.. list-table::
   :header-rows: 1

   * - level
     - cells with buffers
     - cells without buffers
     - flops
     - cell area (um2)
     - macros
   * - mvc_window
     - 26,986
     - 25,058
     - 7,590
     - 530,077
     - 3 (187,567 um2)
   * - mvc_top
     - 144,752
     - 69,569
     - 15,429
     - 1,243,548
     - 4 SRAMs and 4 partitions

Both levels were far over the requirements' estimates (17,000 and 12,000).
The partition's count follows from its buffers (7,590 flops, most with an
enable mux because the kit has no enable flop). At the top, the compositor
alone was about 28,500 cells (four 13-word fetch FIFOs with 13:1 read muxes)
and the registers, sequencer and memory side about 38,800 with enable muxes.

What followed (commit ba192ba): one shared, banked 32-word compositor FIFO and
clock-gated storage for FIFO entries, register lanes and buffer records. The
top then synthesised to 39,896 cells and 12,165 flops, the partition to
25,176 cells and 7,820 flops (the writeback gained about 230 flops).

EDGE_DIRECTIONS was then measured at 3 and 7 on the same RTL (scratch ORFS
synthesis of the partition, counts with ABC buffers): 26,328 and 27,543
cells, against 27,094 at 5. The setting was changed to 3, the nearest to the
estimate, and the planned sizes in the specification were corrected to the
counts.

Not checked here: timing (see placement_2.rst).
