Butwalo-MVC interface
=====================

Butwalo-MVC is seen by the chip through three functional interfaces of
``mvc_top``: an AXI4 master towards the DRAM controller (``mem_``), an
AXI4-Lite slave for the host (``ctl_``) with its forwarded clock and
interrupt, and the 1080p video output (``vout_``). This document gives every
port and register as seen at the ports. The arithmetic of the pixel pipeline
is given in the specification, and the bench checks both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 120 MHz main clock (8.333 ns)
   * - ``clk_mem``
     - in
     - 100 MHz memory clock of the DRAM controller, asynchronous to clk_core
   * - ``clk_vout``
     - in
     - 74.25 MHz video clock, two pixels a cycle, asynchronous to clk_core
   * - ``clk_ctl_out``
     - out
     - forwarded clk_ctl (clk_core divided by two); every ``ctl_`` port is
       timed against it
   * - ``rst_core_n``
     - in
     - reset of the clk_core domain, active low, asynchronous
   * - ``rst_ctl_n``
     - in
     - reset of the clk_ctl domain, active low, asynchronous
   * - ``rst_mem_n``
     - in
     - reset of the clk_mem domain, active low, asynchronous
   * - ``rst_vout_n``
     - in
     - reset of the clk_vout domain, active low, asynchronous

Each reset may be asserted alone or together with others, at any time, and
must stay low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what must be cleared within it
   * - ``rst_core_n``
     - 8 clk_core cycles (67 ns)
     - the core reset seen by the clk_mem and clk_ctl synchronizers
       (three cycles of each)
   * - ``rst_ctl_n``
     - 16 clk_core cycles (133 ns)
     - the two-cycle synchronizer in clk_core and the four-cycle release
       sequence of the clk_ctl reset
   * - ``rst_mem_n``
     - 8 clk_mem cycles (80 ns)
     - the memory reset seen by the clk_core synchronizer
   * - ``rst_vout_n``
     - 8 clk_vout cycles (108 ns)
     - the raster and the line-ready synchronizers

A reset is released synchronously in its own domain. While a domain is in
reset, no port of that domain accepts a transfer: ``mem_`` ready and valid
outputs are low during ``rst_mem_n``, and ``vout_de``, ``vout_hsync`` and
``vout_vsync`` are low during ``rst_vout_n``. clk_ctl_out runs on while
``rst_ctl_n`` is low and stops low, after a whole high phase, while
``rst_core_n`` is low too. The ``ctl_`` outputs are reset asynchronously from
the second clk_core edge after ``rst_ctl_n`` falls, so they can change close
to a rise of clk_ctl_out. The host must take no transfer at the clk_ctl_out
rises while ``rst_ctl_n`` is low, and the reset undoes one taken at them.
At the release a low phase of clk_ctl_out can last two clk_core cycles
(16.7 ns), and the register reset lifts between the second and third rises
after the release. The effect of each reset alone is
given in the specification, section Resets.

Memory port
-----------

AXI4 master on clk_mem, 128-bit data, 32-bit byte address, 5-bit ID. Every
burst is an incrementing burst of four beats of 16 bytes (ARLEN and AWLEN 3,
ARSIZE and AWSIZE 4, ARBURST and AWBURST 1) on a 64-byte boundary. Inputs are
valid 5.0 ns after the rising edge of clk_mem; outputs are valid within
5.5 ns.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mem_arvalid``, ``mem_arready``
     - out, in
     - 1
     - read address handshake
   * - ``mem_arid``
     - out
     - 5
     - read ID, see the ID table
   * - ``mem_araddr``
     - out
     - 32
     - read address, bits 5:0 are zero
   * - ``mem_arlen``, ``mem_arsize``, ``mem_arburst``
     - out
     - 8, 3, 2
     - constant 3, 4 and 1
   * - ``mem_rvalid``, ``mem_rready``
     - in, out
     - 1
     - read data handshake; ``mem_rready`` is high whenever the read FIFO has
       room, and low during ``rst_mem_n``
   * - ``mem_rid``, ``mem_rdata``, ``mem_rresp``, ``mem_rlast``
     - in
     - 5, 128, 2, 1
     - read data; RRESP of SLVERR or DECERR marks the beat as an error
   * - ``mem_awvalid``, ``mem_awready``
     - out, in
     - 1
     - write address handshake
   * - ``mem_awid``, ``mem_awaddr``
     - out
     - 5, 32
     - write ID and address
   * - ``mem_awlen``, ``mem_awsize``, ``mem_awburst``
     - out
     - 8, 3, 2
     - constant 3, 4 and 1
   * - ``mem_wvalid``, ``mem_wready``
     - out, in
     - 1
     - write data handshake
   * - ``mem_wdata``, ``mem_wstrb``, ``mem_wlast``
     - out
     - 128, 16, 1
     - write data; W beats follow the order of their AW requests
   * - ``mem_bvalid``, ``mem_bready``
     - in, out
     - 1
     - write response handshake
   * - ``mem_bid``, ``mem_bresp``
     - in
     - 5, 2
     - write response; SLVERR or DECERR marks the burst as failed

.. list-table:: AXI IDs
   :header-rows: 1

   * - ID
     - requester
   * - ``{1'b0, w[1:0], s[1:0]}`` read
     - window w, read stream s: 0 F(n), 1 F(n-1), 2 F(n-2), 3 history
   * - ``{1'b1, 2'b00, b[1:0]}`` read
     - compositor fetch into bank b of its fetch FIFO (ID 16 to 19), from
       any window's image
   * - ``{1'b0, w[1:0], 2'b00}`` write
     - window w, output pixels
   * - ``{1'b0, w[1:0], 2'b01}`` write
     - window w, motion history

Read data of different IDs
may interleave beat by beat, and beats of one ID return in request order, as
AXI4 requires. Write responses may return in any order between IDs.

Ordering and shared resources:

* The design never has two outstanding requests to one address with
  different directions, except the motion history when HIST_RD_BASE and
  HIST_WR_BASE are equal. A window issues the write of history line k only
  after every beat of the read of history line k has arrived, so the outcome
  is defined: the read returns the data of the previous field.
* The compositor reads an output buffer only after the window that wrote it
  received every write response of it (the buffer is complete), and a window
  never writes the buffer that the compositor has latched. A read and a write
  of one address are therefore never outstanding together.
* Two windows may be given overlapping source fields or history buffers.
  Reads of one address by several requesters return the same data in any
  order. Overlapping write buffers are a programming error; the order of
  the two writes is then free and the data of either may remain.
* The arbiter grants the compositor first and the windows round robin, and
  holds the windows' read beats outstanding at 32 at most.

Control port
------------

AXI4-Lite slave on clk_ctl, 32-bit data, 16-bit byte address. Inputs and
outputs are timed against ``clk_ctl_out`` with 6.7 ns of input and output
delay. Addresses are word aligned; bits 1:0 are ignored. Write strobes apply
per byte. The slave handles one read and one write at a time; AW and W may
arrive in either order, and B follows once both have been taken. A read of an
unmapped address returns zero with SLVERR; a write to it changes nothing and
returns SLVERR. ``ctl_irq`` is a level interrupt, high while any enabled bit
of IRQ_STATUS is set.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ctl_awvalid``, ``ctl_awready``, ``ctl_awaddr``
     - in, out, in
     - 1, 1, 16
   * - ``ctl_wvalid``, ``ctl_wready``, ``ctl_wdata``, ``ctl_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``ctl_bvalid``, ``ctl_bready``, ``ctl_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr``
     - in, out, in
     - 1, 1, 16
   * - ``ctl_rvalid``, ``ctl_rready``, ``ctl_rdata``, ``ctl_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
   * - ``ctl_irq``
     - out
     - 1

Video output
------------

Two pixels a clk_vout cycle, registered, valid within 8.1 ns of the rising
edge of clk_vout and held 0.5 ns. Every output changes only on a rising edge
of clk_vout.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``vout_pixel0``
     - 16
     - even pixel: bits 7:0 Y, bits 15:8 Cb
   * - ``vout_pixel1``
     - 16
     - odd pixel: bits 7:0 Y, bits 15:8 Cr
   * - ``vout_de``
     - 1
     - high for the active pixels of an active line
   * - ``vout_hsync``, ``vout_vsync``
     - 1
     - synchronization pulses, active high

The raster has H_TOTAL cycles a line and V_TOTAL lines a frame (1,100 by
1,125 for 1080p60). In cycle h of line v, ``vout_de`` is high for
h < H_ACTIVE and v < V_ACTIVE, ``vout_hsync`` for H_SYNC_START <= h <
H_SYNC_END, and ``vout_vsync`` for V_SYNC_START <= v < V_SYNC_END (whole
lines). The pixel pair in cycle h of active line v is pixels 2h and 2h + 1 of
output line v. A line that the compositor did not complete in time is sent
as black (Y 0x10, Cb and Cr 0x80), and so is every line while the compositor
is disabled. After ``rst_vout_n`` the raster starts at line V_TOTAL - 2,
cycle 0, which reaches the ports at the seventh rising edge of clk_vout after
the release (later if the VIDEO registers changed in the nine cycles before),
so that lines 0 and 1 are requested before the first active line. The raster
takes a change of the VIDEO registers, a write or their reset by
``rst_ctl_n``, at the start of the first black frame that begins nine
clk_vout cycles or more after it (and not within nine cycles after the
release of ``rst_ctl_n``); a frame whose line 0 is requested after a change
not yet taken is black.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``test_mode``
     - 1
     - 1 bypasses the clk_ctl divider and the reset synchronizers and opens
       every clock gate
   * - ``scan_en``
     - 1
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - 88
     - chains 0 to 23 are the top's own; chains 24 + 16w to 39 + 16w are
       those of window w

In functional mode both ``test_mode`` and ``scan_en`` are 0. In scan shift
every clock port runs at 25 MHz. ``scan_out`` is low in the RTL; the chains
are stitched in the layout.

Registers
---------

Registers are in clk_ctl. Reset values are given; reserved bits read zero
and ignore writes. Base addresses and pitches are multiples of 64 bytes:
their bits 5:0 read as zero and ignore writes. Writes to read-only registers
answer OKAY and change nothing. ALPHA is saturated when written, so a value
above 256 reads back as 256. Window w (0 to 3) has its block at
0x0100 + 0x100 * w.

.. list-table:: Global registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4D564301
     - design identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - bit 0 compositor enable
   * - 0x0008
     - STATUS
     - RO
     - 0
     - bits 3:0 window busy, bits 7:4 commit pending, bits 15:8 newest
       completed buffer of window w in bits 2w + 9:2w + 8, bits 19:16 newest
       buffer valid, bit 20 core in reset, bit 21 memory in reset
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0
     - bits 3:0 field done, bits 7:4 field error, bit 8 late line, bit 9
       commit refused, bit 10 memory reset seen
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x0014
     - BACKGROUND
     - RW
     - 0x00808010
     - bits 7:0 Y, bits 15:8 Cb, bits 23:16 Cr
   * - 0x0018
     - LAYER_ORDER
     - RW
     - 0xE4
     - bits 2l + 1:2l give the window drawn at layer l; layer 0 is the
       bottom, layer 3 the top
   * - 0x001C
     - COMMIT
     - WO
     - 0
     - a write with bit w set commits window w's register block, and the
       register reads as zero
   * - 0x0020
     - VIDEO_H
     - RW
     - 0x044C03C0
     - bits 11:0 H_ACTIVE (960), bits 27:16 H_TOTAL (1,100)
   * - 0x0024
     - VIDEO_HSYNC
     - RW
     - 0x040203EC
     - bits 11:0 H_SYNC_START (1,004), bits 27:16 H_SYNC_END (1,026)
   * - 0x0028
     - VIDEO_V
     - RW
     - 0x04650438
     - bits 11:0 V_ACTIVE (1,080), bits 27:16 V_TOTAL (1,125)
   * - 0x002C
     - VIDEO_VSYNC
     - RW
     - 0x0441043C
     - bits 11:0 V_SYNC_START (1,084), bits 27:16 V_SYNC_END (1,089)

   * - 0x0030
     - COMPOSE_CYCLES
     - RW
     - 0
     - bits 15:0 the largest number of clk_core cycles from the first to the
       last line-buffer write of one line since reset or since this register
       was last written, saturating at 0xFFFF; a write of any value clears it

The VIDEO registers are read by clk_vout while the compositor is disabled
(CONTROL bit 0 low) and must not be changed while it is enabled. H_ACTIVE is
at most 960 and V_ACTIVE at most 1,080; the composed line is 2 * H_ACTIVE
pixels.

.. list-table:: Window registers (offset within the window block)
   :header-rows: 1

   * - offset
     - name
     - reset
     - fields
   * - 0x00
     - W_CONTROL
     - 0
     - bit 0 enable, bit 1 parity of F(n) (0 top, 1 bottom)
   * - 0x04
     - W_GEOMETRY
     - 0
     - bits 10:0 width W in pixels (multiple of 32, 32 to 960, and bits 4:0
       are ignored), bits 26:16 output height H (1 to 1,080)
   * - 0x08
     - W_LINES
     - 540
     - bits 9:0 field lines L (2 to 540)
   * - 0x0C
     - W_SCALE
     - 0x2000
     - bits 15:0 scaler step in 1/4096 frame line (at least 4,096)
   * - 0x10
     - W_PACE
     - 3400
     - bits 15:0 line-start pace in clk_core cycles
   * - 0x14
     - W_FIELD0
     - 0
     - F(n) base address (bits 5:0 zero)
   * - 0x18
     - W_FIELD1
     - 0
     - F(n-1) base address
   * - 0x1C
     - W_FIELD2
     - 0
     - F(n-2) base address
   * - 0x20
     - W_FIELD_PITCH
     - 0
     - bytes between field lines (multiple of 64)
   * - 0x24
     - W_HIST_RD
     - 0
     - history read base address
   * - 0x28
     - W_HIST_WR
     - 0
     - history write base address
   * - 0x2C
     - W_HIST_PITCH
     - 0
     - bytes between history lines (multiple of 64)
   * - 0x30
     - W_OUT_PITCH
     - 0
     - bytes between output lines (multiple of 64)
   * - 0x34
     - W_MOTION
     - 0x00010004
     - bits 7:0 threshold, bits 9:8 shift, bits 19:16 decay
   * - 0x40, 0x44, 0x48
     - W_OUT_BASE0 to 2
     - 0
     - base addresses of the three output buffers
   * - 0x50
     - W_POSITION
     - 0
     - bits 10:0 x (multiple of 32), bits 26:16 y of the window on the output
   * - 0x54
     - W_ALPHA
     - 0x100
     - bits 8:0 alpha (0 to 256, larger values read as 256), bit 16 visible
   * - 0x58
     - W_BORDER
     - 0x00808010
     - bits 7:0 border Y, bits 15:8 Cb, bits 23:16 Cr, bits 27:24 width in
       pixels (0 for none)
   * - 0x5C
     - W_FIELD_CYCLES
     - 0
     - read only: clk_core cycles since the start of the window's current or
       last field, counting until its field done and then held, saturating at
       0xFFFFFFFF

Register sequencing
-------------------

The host programs a window's block and then writes COMMIT with the window's
bit. From the commit until the configuration sequencer has copied the block
into the window, the window's commit-pending bit is set in STATUS; writes to
that window's block (offsets 0x00 to 0x58) are refused with SLVERR and change
nothing, and a second COMMIT of that window is refused: the write answers
OKAY and sets IRQ_STATUS bit 9. A COMMIT while STATUS bit 20 (core in reset)
is set is refused in the same way. COMMIT acts only on writes with WSTRB
bit 0 set. The
copy takes place when the window is idle (its ``cfg_ready`` is high), which
is at once if it is not processing a field, and otherwise when its field
ends. The end of the copy is the field start: if W_CONTROL bit 0 is set the
window processes one field with the copied set and then stops; if it is
clear, the copy is made and the window stays idle, with no field done. A
window processes at most one field for each commit. A window given a width
below 32 or above 1,023, or no field lines, ends the field at once with field
done and field error.

The sequencer sends configuration words 0 to 13 (offsets 0x00 to 0x34 of the
block, in order) and then word 14, the base address of the output buffer that
it chose. The field starts in the second cycle after word 14 is taken.
W_POSITION,
W_ALPHA, W_BORDER, BACKGROUND, LAYER_ORDER and CONTROL are taken by the
compositor at its frame start, together with each window's newest completed
buffer and that buffer's own width, height, pitch and base, recorded when its
field started. A register write during a frame therefore changes the picture
from the next frame on. A read stall that holds the compositor past the
request for line 0 moves its frame start to the first line that it starts
after the stall; the frame is still composed at the H_ACTIVE that the raster
shows it at, and a line composed after the request for line 0 of a later
frame is shown black.

Window partition ports
----------------------

``mvc_window`` is hardened once and placed four times. All its ports are in
clk_core; its pins are on its south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock and the synchronized core reset from the top
   * - ``rd_req_valid``, ``rd_req_ready``
     - out, in
     - 1
     - read burst request handshake
   * - ``rd_req_stream``, ``rd_req_addr``
     - out
     - 2, 32
     - stream (0 F(n), 1 F(n-1), 2 F(n-2), 3 history) and 64-byte aligned
       address of a four-beat burst
   * - ``rd_valid``
     - in
     - 1
     - a read beat for this window
   * - ``rd_data``, ``rd_stream``, ``rd_last``, ``rd_error``
     - in
     - 128, 2, 1, 1
     - read beat, broadcast to all windows
   * - ``wr_req_valid``, ``wr_req_ready``
     - out, in
     - 1
     - write burst request handshake; the four data beats are ready in the
       window before it requests
   * - ``wr_req_stream``, ``wr_req_addr``
     - out
     - 1, 32
     - 0 pixels, 1 history; burst address
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - 1
     - write data handshake
   * - ``wr_data``, ``wr_strb``, ``wr_last``
     - out
     - 128, 16, 1
     - write beat
   * - ``wr_resp_valid``, ``wr_resp_error``
     - in
     - 1
     - one write response of this window, and whether it failed
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1
     - configuration word handshake; ``cfg_ready`` is low while the window
       processes a field and while it is in reset, and rises at the third
       clk_core edge after ``rst_core_n`` is released
   * - ``cfg_addr``, ``cfg_data``
     - in
     - 4, 32
     - word index and value
   * - ``status_field_done``
     - out
     - 1
     - one-cycle pulse when the field is complete
   * - ``status_busy``
     - out
     - 1
     - high from the field start to the field's end
   * - ``status_error``
     - out
     - 1
     - valid with ``status_field_done``: the field had a read error, a failed
       write or an incomplete output
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - the window's scan chains
