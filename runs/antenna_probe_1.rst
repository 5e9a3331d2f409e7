Top's antennas on window-r6, before the top's ECO (antenna-probe-1)
====================================================================

antenna-probe-1 measures the antennas of nets into the partitions on a top
routed around window-r6 (runs/window_r6.rst), whose partitions have a diode
beside each input pin, beside the gate that each input port drives and
beside each SRAM input pin. It is a probe, not a layout to sign off: the
final top on window-r6's final views takes about 3.5 hours at 8 threads,
more than this session had left once the partition was built.

``make route-top WINDOW_VIEWS=route NUM_CORES=7`` built the top from an
empty build folder through detailed routing on window-r6's routed views
(before the partition's ECO), with the RTL of commit 812f380 and the flow
of commit ae418e8, from 16:05 to 18:00, beside the end of the partition's
build. A script outside the repository then wrote the routed database's
DEF into the flow's results folder, so that the flow's KLayout technology
file finds its LEFs, and streamed it with the flow's def2stream.py, the
platform's cells, the top's SRAM and window-r6's final GDS, the inputs of
the final stage's GDS. ``scripts/antenna_strict.py`` ran on that GDS at 10
threads::

  synthesis: 43206 cells, 12523 flops (52676 with buffers)
  antenna_guard: 1666 diodes at partition pins and their loads
  global route: no overflow (43.19% of the resources, Metal2 54.98%, Metal3 58.26%)
  detailed route: 0 violations; check_antennas 59 nets, then 2 and 0 after two rounds of diodes
  GDS: sha256 293ba0af... with window-r6's GDS sha256 1e167b77...

The check ran 2,964 s and failed::

  ANTENNA FAIL mvc_top: 28 markers (Ant.b_Metal3 4, Ant.b_Metal4 6, Ant.b_Metal5 6, Ant.b_TopMetal1 6, Ant.b_TopMetal2 6)

The markers are six gates, each marked on every layer from the first one
over the limit; an OpenROAD session on the routed database named the
instance over each:

.. list-table::
   :header-rows: 1

   * - gates (um)
     - first layer
     - instance
     - net
   * - two at (3200.78, 631.85) and (3200.78, 633.82)
     - Metal3
     - hold19978, sg13g2_dlygate4sd3_1
     - u_arbiter.u_fifo_w.wr_data[38], its input A
   * - two at (430.73, 188.34) and (430.73, 189.94)
     - Metal3
     - inside u_line_buffer0.u_macro, the top's RM_IHPSG13_2P_512x32_c2_bm_bist
     - one of its input pins, not traced
   * - two at (2951.69, 51.20) and (2951.95, 49.73)
     - Metal4
     - u_arbiter.u_axi_master.ar_address[19], sg13g2_sdfrbpq_1
     - one of D, SCD, SCE and RESET_B, not traced

No marker lies inside a partition or on a gate that a net into a
partition reaches, where the five nets over the limit had been; the
partitions' diodes serve. check_antennas, after two rounds of diodes in
the detailed route stage, found none of the six.

- The top's own SRAMs had no diode at their inputs, and their LEFs, like
  the partition's abstract, give check_antennas no gate behind the pin.
  The top's antenna guard now puts a diode beside each of their input
  pins (commit 8addd26): 1,248 on this probe's clock-tree database, all
  legalized within 59 um of their pins in a session that ran the guard
  alone. No layout has been made with it.
- The delay cell and the scan flop are plain standard cells, whose gate
  areas the LEF gives. Why check_antennas passes their nets was not
  found; a diode that only a higher metal joins would explain it, as on
  the partition nets, but the nets' wires were not read.

What this probe does not show
-----------------------------

- The top's ECO and mend change wires after detailed routing; the final
  top's GDS has not been measured. The partitions' diodes sit beside
  their pins inside the partition's GDS, so a new top route leaves them
  where they are, but it can put more metal on a net into a partition and
  reach the pin on another layer.
- The top was placed on the partition's routed views, whose obstructions
  the partition's ECO can widen, so its DRC at the partitions' edges is not
  that of a top on the final views; drc and lvs were not run on it.
