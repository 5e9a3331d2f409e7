Runs
====

One row for each run that decided something. Figures are from the flow's own
reports (slow corner slow_1p08V_125C, fast corner fast_1p32V_m40C, 5% OCV and
the specification's uncertainty, placement with ideal clocks). Cell counts
leave out the buffers that ABC adds. Commits name the RTL that was built.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS slow (ns)
     - TNS slow (ns)
     - hold fast (ns)
     - overflow
     - DRC
     - area
   * - synth-1
     - mvc_window
     - ce8561b
     - synthesis
     -
     -
     -
     -
     -
     - 25,058 cells, 7,590 flops, 530,077 um2 + 187,567 um2 of SRAM
   * - synth-1
     - mvc_top
     - ce8561b
     - synthesis
     -
     -
     -
     -
     -
     - 69,569 cells, 15,429 flops, 1,243,548 um2
   * - place-2
     - mvc_window
     - ba192ba
     - placement, timing repair
     - +0.004
     - 0.000
     - +0.059
     - not routed
     - not run
     - 25,176 cells, 7,820 flops at synthesis; die 691.2 x 2,052.5 um
   * - place-2
     - mvc_top
     - ba192ba
     - placement, timing repair
     - -3.468
     - -597.3
     - +0.069
     - not routed
     - not run
     - 39,896 cells, 12,165 flops at synthesis; die 3,375.4 x 3,375.5 um
   * - place-3
     - mvc_window
     - f94f67f
     - placement, timing repair
     - -0.008
     - -0.016
     - +0.056
     - 435 at global route (no repair after it)
     - not run
     - 24,433 cells, 7,577 flops at synthesis; die 684.0 x 2,029.9 um
   * - place-3
     - mvc_top
     - f94f67f
     - placement, timing repair
     - +0.003
     - 0.000
     - +0.058
     - none at global route
     - not run
     - 42,151 cells, 12,256 flops at synthesis; die 3,346.6 x 3,345.3 um

The records: first_synthesis.rst (synth-1), placement_2.rst (place-2),
mutants_1.rst (mutants-1), placement_3.rst (place-3).
