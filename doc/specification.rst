Butwalo-MVC specification
=========================

Butwalo-MVC composes four deinterlaced 1080i sources into one 1080p60 picture
for a broadcast monitoring chip, in IHP SG13G2 at 120 MHz. Each source is
handled by one window partition, ``mvc_window``, which is hardened once and
placed four times under the top level, ``mvc_top``. The top holds the memory
arbiter, the crossing FIFOs to the DRAM controller, the control registers with
the configuration sequencer, the compositor and the video output with its line
buffers. All video data passes through DRAM: the capture block outside this
design writes fields, each window reads three fields and its motion history
and writes a scaled progressive image, and the compositor reads the four
images back. Ports and registers are given in the interface document; this
document gives the function, the arithmetic and the implementation plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - mvc_window
     - window_fetch
     - read bursts and stream buffers for F(n), F(n-1), F(n-2) and the history
   * - mvc_window
     - motion_detector
     - same-parity difference, history decay and maximum, spread along the
       line and from the line above
   * - mvc_window
     - edge_interpolator
     - edge-directed spatial value of the missing line
   * - mvc_window
     - motion_blend
     - blend of the spatial value with the woven F(n-1) pixel
   * - mvc_window
     - vertical_scaler
     - 2-tap polyphase scaler from the 2L frame lines to H output lines
   * - mvc_window
     - window_writeback
     - packs output pixels and history into words and issues write bursts
   * - mvc_window
     - window_control
     - configuration words, step and pixel sequencing, pace, status
   * - mvc_top
     - memory_arbiter
     - grants bursts, tags IDs, routes read data and write responses, drains
       across one-sided resets
   * - mvc_top
     - crossing FIFOs
     - mvc_fifo_ar, mvc_fifo_aw, mvc_fifo_w, mvc_fifo_r and mvc_fifo_b,
       asynchronous FIFOs with Gray pointers between clk_core and clk_mem
   * - mvc_top
     - control_registers
     - AXI4-Lite slave, register map, interrupt; its configuration sequencer
       (config_sequencer) runs in clk_core
   * - mvc_top
     - compositor
     - fetch of every covering window, borders, alpha blend by layer, two
       pixels a cycle into the line buffers
   * - mvc_top
     - video_output
     - raster timing, line requests, line-buffer read side
   * - mvc_top
     - clock_reset
     - clk_ctl divider with test bypass, reset synchronizers, clk_ctl reset
       sequence

SRAMs, clock gates and synchronizers are used only through the wrappers
``mvc_sram_1p_512x32``, ``mvc_sram_1p_256x16``, ``mvc_sram_2p_512x32``,
``mvc_clock_gate``, ``mvc_sync``, ``mvc_reset_sync`` and
``mvc_clock_divider``.

Data formats
------------

A pixel is 16 bits of 8-bit 4:2:2: bits 7:0 are Y and bits 15:8 are the
chroma sample, Cb at even x and Cr at odd x. A 128-bit word holds eight
pixels, pixel x0 + i in bits 16i + 15:16i, and a 32-bit SRAM word holds two
(the even pixel in bits 15:0). The motion history is 4 bits a pixel, 32
pixels a 128-bit word, pixel x0 + i in bits 4i + 3:4i.

A field of L lines of W pixels is stored from its base address with W_FIELD_PITCH
bytes between lines; line k is W/8 words. W is a multiple of 32, so a line is
W/32 bursts. A history line is W/32 words, read as ceil(W/128) bursts; beats
past the line are read and dropped, and written with WSTRB = 0. Output line j
of a window is W/8 words at OUT_BASE + j * W_OUT_PITCH.

Window pipeline
---------------

Fields and steps
~~~~~~~~~~~~~~~~

A window deinterlaces field F(n) of parity p (W_CONTROL bit 1) with the
opposite-parity field F(n-1) and the same-parity field F(n-2). Frame line f
(0 to 2L - 1) belongs to the top field for even f and the bottom field for
odd f; field line k of parity p is frame line 2k + p. For 1080i, L = 540.

The window works in steps. Step s has the line above, A = F(n) line s - 1
(when s >= 1), and the line below, B = F(n) line s (when s <= L - 1). Each
step emits the missing frame line between A and B, then the existing line B:

.. list-table::
   :header-rows: 1

   * - parity
     - steps
     - missing line of step s
     - F(n-1) line woven
     - existing line
   * - top (p = 0)
     - s = 0 to L
     - frame 2s - 1, for s >= 1
     - s - 1
     - frame 2s = B, for s <= L - 1
   * - bottom (p = 1)
     - s = 0 to L - 1
     - frame 2s
     - s
     - frame 2s + 1 = B

A top field therefore takes L + 1 steps and a bottom field L, every frame line
0 to 2L - 1 is emitted exactly once and in order, and the first line of a
bottom field and the last of a top field are missing lines with only one field
line beside them.

Pixel schedule
~~~~~~~~~~~~~~

A step processes its field pixels x = 0 to W - 1 at one field pixel every two
clk_core cycles, so a step lasts 2W cycles and yields one frame pixel per
cycle: in each two-cycle slot the missing-line pixel x and then the existing
pixel x. Steps follow one another without a gap when data is there. The
current-field line SRAM holds line A (it is written with B as B is read), the
motion line SRAM holds the spread motion of line A, and the scaler line SRAM
holds the previous frame line. A 32-bit word of a line SRAM holds two pixels,
so each line SRAM sees one read and one write of a word every four cycles,
and the motion line SRAM (four pixels a word) one read and one write every
eight. The SRAMs are single ported; reads and writes fall in different cycles
of the slot.

Step s starts (its pixel 0 enters the pipeline) no earlier than W_PACE cycles
after step s - 1 started, and only when the stream buffers hold its first
words. A W_PACE of less than 2W has no effect. With the default of 3,400 a
1080i field of 960 pixels ends within 541 * 3,400 = 1.84 M cycles, inside the
field period of 2.00 M cycles. At the least pace (1,920) it takes 1,038,720
cycles, 52% of the field period.

Motion
~~~~~~

Motion is computed on luma for each pixel x of B, and applies to both Y and C
of that pixel. With threshold T, shift S and decay D from W_MOTION, and
saturating arithmetic:

* d = abs(Y_n[s][x] - Y_n-2[s][x])
* m = min(15, max(0, d - T) >> S)
* h = max(max(0, h_old - D), m), where h_old is the history nibble of line s
  read from W_HIST_RD; h is written to line s of W_HIST_WR
* along the line, r[x] = max(h[x], max(0, r[x - 1] - 1)), with r[-1] = 0;
  this is a one-cycle loop in the RTL
* from the line above, u[s][x] = max(r[x], max(0, u[s - 1][x] - 1)), with
  u[-1][x] = 0; u[s] replaces u[s - 1] in the motion line SRAM

The weight of the missing line of step s is w = u[s][x] when B exists and
u[s - 1][x] otherwise (the last step of a top field). Steps without B read and
write no history.

Spatial interpolation
~~~~~~~~~~~~~~~~~~~~~

EDGE_DIRECTIONS = 2N + 1 directions d = -N to N are searched (parameter of
mvc_window, 3, 5 or 7; 3 as built, see Size). Direction d is valid at x when x + d and x - d both
lie in 0 to W - 1. Its cost is abs(Y_A[x + d] - Y_B[x - d]). The directions
are visited in the order 0, -1, +1, -2, +2 and so on, and a later one replaces
the best only if its cost is strictly lower. With the chosen d:

* Y_s = (Y_A[x + d] + Y_B[x - d] + 1) >> 1
* the chroma offset e is d if d is even and d - sign(d) if it is odd, so that
  Cb is only paired with Cb and Cr with Cr: C_s = (C_A[x + e] + C_B[x - e] + 1) >> 1

When only A or only B exists, the spatial value is that line's pixel x.

Blend
~~~~~

With T the pixel x of the woven F(n-1) line and v = w + (w >> 3) (0 to 16),
each of Y and C of the missing pixel is ``(v * S + (16 - v) * T + 8) >> 4``
of the spatial value S and T. The existing pixel is B's pixel unchanged.

Vertical scaler
~~~~~~~~~~~~~~~

Output line j (0 to H - 1) lies at y_j = j * W_SCALE in 1/4096 frame line. Its
source line is c_j = ceil(y_j / 4096) and its phase is q_j = ((4096 c_j -
y_j) >> 8), 0 to 15. Each of Y and C of its pixel x is
``(q * P[x] + (16 - q) * Q[x] + 8) >> 4``, where Q is frame line c_j and P is
frame line c_j - 1 (unused when q = 0). W_SCALE is at least 4,096, so each
frame line gives at most one output line, and frame line c gives line j when
c = c_j. A W_SCALE below 4,096 is outside the specification: the window then
stops at the first output line whose source line is that of the line before,
and the field ends with status_error. The host sets W_SCALE = floor(2L * 4096 / H); then c_(H-1) is at
most 2L - 1. Output lines with c_j > 2L - 1 are not produced, and the field
then ends with status_error set. For the quad layout (H = 540, L = 540) the
step is 8,192 and output line j is frame line 2j.

Output buffers
~~~~~~~~~~~~~~

Each window has three output buffers (W_OUT_BASE0 to 2). At each copy the
sequencer chooses the lowest-numbered buffer that is neither the window's
newest completed buffer nor the one the compositor has latched, sends its base
as configuration word 14, and records the width, height, output pitch and base
of the field with it. When the window reports a field done without error, that
buffer becomes the newest completed one. A field with an error leaves the
newest buffer as it was and sets IRQ_STATUS field error. The compositor
latches, at each frame start, the newest completed buffer of each window and
that buffer's recorded geometry, so no displayed window image mixes two fields
or is read with another field's geometry.

Fetch and write back
~~~~~~~~~~~~~~~~~~~~

window_fetch keeps one stream buffer for each of F(n), F(n-1) and F(n-2), of
12 words, and one of six words for the history. A stream requests a burst
whenever its buffer has room for all four beats, counting beats still
outstanding, so read data is never stalled. The streams run ahead through the lines that later
steps need, in step order, and are served round robin. window_writeback packs
eight output pixels into a word and 32 history nibbles into a word, holds
eight pixel words and four history words, and requests a write burst only
when its four beats are ready. Each output line collects seven pixels in its
own register and writes a whole word with the eighth, and a buffer word is
free again as soon as it has left as a data beat, so two output lines in one
step do not stall the pipeline. A field is complete when its last step has run
and every write of it has its response.

The stream depth is derived from the read latency seen by a window. Ahead
of a window's burst can stand up to 32 window beats at the cap (38 clk_core
cycles at one beat per clk_mem cycle) and the compositor's refill of its
32-word FIFO at a line start (38 cycles), then come the memory latency (16
clk_mem cycles, 19 clk_core, or 38 at 32 clk_mem cycles) and the two
crossings (about 8 clk_core), about 103 cycles in all at 16 clk_mem cycles
and 122 at 32 when every term meets one request. A field stream consumes one
word each 16 cycles (eight pixels at two cycles each) and the history one
word each 64 cycles (32 pixels). A stream asks for a burst once its held and
outstanding words fall to its depth less four, so a field stream still has
eight words (128 cycles) ahead of the consumer when it asks, and the history
two (128 cycles). The pick, the request registers and the four beats of the
burst take about 24 of those cycles, which leaves about 104 cycles of cover.
In the bench (run test=line_cycles) a window alone at 64 clk_mem cycles of
memory latency takes 1,956 cycles a step over its field, and a window beside
two others and the quad compositor at 32 clk_mem cycles a median of 1,945.
Beside three other windows at the default pace, the windows' 32-beat cap
rather than the stream depth holds the least-pace window back (Memory
traffic).

Memory traffic
--------------

Figures are 128-bit words per clk_core cycle; the R channel carries 0.833 at
most (one beat per clk_mem cycle).

.. list-table::
   :header-rows: 1

   * - traffic
     - words
     - rate
   * - one window, per field line at W = 960
     - 3 x 120 fields + 32 history read; 120 pixels (H = 540) + 32 history
       written
     - 0.115 read, 0.045 written at the 3,400-cycle pace
   * - four windows paced together
     -
     - 0.461 read, 0.179 written
   * - compositor, quad layout
     - 240 words a 1,920-pixel line from the one window under each pixel
     - 0.250 while composing
   * - compositor, four windows stacked on 960 pixels
     - 480 words a line
     - 1.0 wanted at two pixels a cycle

The compositor fetches every window that covers a pixel, so stacked windows
are blended correctly. Where that wants more than the channel gives, the
compositor composes more slowly: with four 960-pixel windows stacked it has
0.833 - 0.461 = 0.372 words a cycle, so 480 words take about 1,290 cycles,
inside the 2,004 cycles between a line request and the line's display. The
default pace was raised from 2,800 to 3,400 cycles for this case: at 2,800 the
windows would take 0.557 and the stacked line 1,740 cycles. In the quad layout
the peak read is 0.461 + 0.250 = 0.711 (85%) and the mean 0.596 (72%).
The windows' cap of 32 read beats in flight (Arbiter) passes about 0.45 words
a cycle at 32 clk_mem cycles of memory latency, about 71 cycles from request
to last beat. One window at the least pace beside three at the default pace
wants about 0.55, so its median step is 2,321 cycles instead of 1,920 (bench
run test=line_cycles).

Arbiter
-------

The memory_arbiter takes read requests from the compositor and the four
windows and write requests from the windows. The compositor is granted first,
the windows round robin. The windows' read beats outstanding are capped at
32, so a compositor burst waits behind at most 32 beats. A write burst is
granted together with its four W beats, which pass before the next AW is
granted, so W order follows AW order. R beats are routed by ID to the window
(``rd_valid``, ``rd_stream``) or to the compositor, and B responses by ID.

Compositor
----------

At each frame start (the first line that the compositor starts after the
request for line 0) the compositor latches CONTROL,
BACKGROUND, LAYER_ORDER, each window's W_POSITION, W_ALPHA, W_BORDER, its
newest completed buffer and that buffer's width Ww, height Hw, pitch and base.
A window is shown if it is visible (W_ALPHA bit 16) and has a completed
buffer.

Output line y is composed from x = 0 to 2 * H_ACTIVE - 1, two pixels a cycle,
with the H_ACTIVE of the raster's copy, which the raster sends with its request
for line 0 of the frame.
The result starts as BACKGROUND (Cb at even x, Cr at odd x). Then for layers
0 to 3, the window w of that layer covers (x, y) if it is shown, xw <= x < xw +
Ww and yw <= y < yw + Hw. Its pixel p is pixel x - xw of row y - yw of its
buffer, replaced by the border colour where the border width B is nonzero and
x - xw < B, xw + Ww - 1 - x < B, y - yw < B or yw + Hw - 1 - y < B. Each of Y
and C becomes ``(a * p + (256 - a) * o + 128) >> 8`` of the running value o,
with alpha a (0 to 256). A window position xw is a multiple of 32 and the
window is fetched only where it lies on the line (x < 2 * H_ACTIVE).

The compositor fetches into one FIFO of 32 words (eight bursts) in the order
it consumes them. Bursts are numbered in request order, and burst n goes into
bank n mod 4 of the FIFO, each bank holding two bursts; a bank's reads use AXI
ID 16 + (n mod 4), so the memory may return different banks' bursts in any
order. After rst_mem_n the next burst may go to any bank. A burst is
requested only when the FIFO has room for it, counting
bursts still outstanding. A line of n 32-pixel blocks is fetched in the block
order 0, h, 1, h + 1 and so on, with h = ceil(n / 2), so that two windows side
by side are fetched together; within a block, one burst for each covering
layer from 0 to 3. The k bursts of one block are consecutive, so they lie in
distinct banks, and each bank needs one read mux. A block is composed in 16
cycles, two pixels a cycle, once all its bursts are complete, and its bursts
are then released; a block that no window covers is composed from the
background at once. The first block of a line waits until the FIFO is full or
holds the whole line. A line whose fetch returns SLVERR or DECERR is not
reported, so it is shown black and sets late line.

At each line the compositor sets up each layer in turn: the row address
base + (y - yw) * pitch is formed by shift and add, one cycle for each bit of
the row, so setup takes at most 48 cycles. The geometry is read from the
sequencer's record of the latched buffer, which the sequencer never rewrites
while it is latched. Bits 4:0 of a window's x position and width are ignored.
A window named at two layers is blended at both.

With four windows paced together on the bench's memory model, which shares
the read channel among IDs with data due, a 1,920-pixel line of the quad
layout is written in 960 cycles when the model serves those IDs' beats in
turn (bench run test=workload) or their whole bursts oldest first. When it
picks the beats or the whole bursts of those IDs at random, the largest
line over 96 seeds takes 1,055 and 1,175 cycles (case compose_rate, run
rate-1, which measures all four orders).

Line buffers and raster
-----------------------

The four two-port SRAMs hold two output lines. Line y is in half y mod 2;
word i (pixels 2i and 2i + 1) of a line is in SRAM 2 * (y mod 2) + (i >= 512)
at address i mod 512. The compositor writes port A in clk_core, one word a
cycle, and video_output reads port B in clk_vout.

video_output runs the raster of its own copy of the VIDEO registers. A write
of them, and each edge of their reset by rst_ctl_n, reaches clk_vout through a
synchronizer. The copy is taken as the raster leaves rst_vout_n and at the
start of each black frame, if no such write or edge has come in the nine
clk_vout cycles before; leaving rst_vout_n, the raster waits for that. A
frame is black, and sets no late line, if its line 0 was requested with the
compositor disabled or after a change that the copy has not taken. So a
change made while the compositor is disabled reaches the raster at the start
of the first frame that begins nine clk_vout cycles or more after it, the
raster's timing changes only at a frame boundary, and no line is shown at a
width other than the one it was composed at. At cycle H_ACTIVE of each
raster line v it requests line (v + 2) mod V_TOTAL if that is below V_ACTIVE.
The compositor's frame start is the first line that it starts after the
request for line 0. The compositor
composes requested lines in order; a request that arrives while it composes
waits, and a newer request replaces a waiting one, whose line is then skipped.
When a line is written the compositor reports its number and frame. A line
whose composition is still in progress when a request for line 0 arrives is
not reported, and the raster drops a report of a frame older than its last
request, so a line held past a later frame's start is shown black. At cycle 0 of
active line v the video output shows half v mod 2 if line v was reported for
that half, and black otherwise; a black line of any other frame sets
IRQ_STATUS late line. The raster is
the master, so a late line or a reset
shifts no later line, and the picture is aligned again by the next frame
start at the latest.

Request and report cross between clk_vout and clk_core as a toggle with its
line number held while the toggle is synchronized.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
     - setup uncertainty
   * - clk_core
     - port clk_core
     - 8.333 ns
     - 40 ns
     - 0.25 ns
   * - clk_ctl
     - divider output u_clock_reset/u_ctl_divider, clk_core / 2
     - 16.666 ns
     - bypassed to clk_core
     - 0.50 ns
   * - clk_ctl_out
     - output port clk_ctl_out, forwarded clk_ctl
     - 16.666 ns
     - n/a
     - 0.50 ns
   * - clk_mem
     - port clk_mem, asynchronous
     - 10.0 ns
     - 40 ns
     - 0.30 ns
   * - clk_vout
     - port clk_vout, asynchronous
     - 13.468 ns
     - 40 ns
     - 0.404 ns

Hold uncertainty is 0.05 ns and the shift-mode setup uncertainty 1.2 ns (3%
of 40 ns). clk_ctl and clk_core are synchronous, and paths between them are
timed both ways. Paths between clk_core, clk_mem and clk_vout are crossings:
Gray pointers, or synchronized toggles and levels with held data, each
bounded by a maximum delay. In ``shift`` mode test_mode and scan_en are 1,
every clock port runs at 25 MHz, the divider is bypassed, clock gates are open
and the reset synchronizers are bypassed. In ``func`` both are 0. A capture
cycle (test_mode 1, scan_en 0) pulses one clock port at a time.

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (the SRAMs'
fast view is characterised at -55 C).

Resets
------

Each domain has one asynchronous active-low reset, released synchronously.

rst_core_n resets every clk_core register: the windows (which stop their
fields and lower cfg_ready), the sequencer, the arbiter's core side, the
compositor and the core sides of the crossing FIFOs. It reaches neither the
clk_ctl divider nor the clk_ctl reset sequence, so clk_ctl runs on. The few
clk_core registers that clk_ctl logic reads take the core reset synchronously
(a second, plain synchronizer), so they change only on clock edges. The
memory side sees the core reset through a synchronizer and drains: it holds
each VALID until its handshake, sends the W beats still owed with WSTRB = 0,
takes and drops the R and B of earlier requests, and then reports drained;
the core side sends no request until it sees drained. Register values and
commit-pending bits are kept, so a pending copy is made after the reset; a
COMMIT while the core is in reset is refused. The newest completed buffers
(STATUS bits 19:8) are cleared, so a window is shown again once it completes a
field. Lines not composed in time are shown black.

rst_ctl_n is taken into clk_core by a plain two-stage synchronizer. Two
clk_core edges after it falls, the synchronizer's output resets the clk_ctl
registers and the ``ctl_`` outputs asynchronously, from any state and with no
clk_ctl edge. The divider runs on through the reset while the core is out of
reset, so the registers also take the reset at clk_ctl edges, and it stops
low while rst_core_n is low as well. On release the divider is held low for
one clk_core cycle, so that clk_ctl restarts at a known phase (a low phase
can last two clk_core cycles there), and the register reset lifts between the
second and third clk_ctl edges after the release. clk_ctl never gives a runt pulse. Registers
return to their reset values; the compositor keeps its latched settings until
its next frame start, and the windows finish their fields. The raster keeps
its VIDEO settings until the start of the first black frame that begins nine
clk_vout cycles or more after rst_ctl_n falls and not within nine cycles
after it rises, and runs at the reset values from then on; with CONTROL
reset, the frame whose line 0 is requested next is black.

rst_mem_n resets the memory side of the crossing FIFOs and the AXI state; its
VALID and READY outputs are low in reset. The core side sees it through a
synchronizer, completes every outstanding read towards its requester with
beats marked as errors, counts outstanding writes as failed, and sends no new
request until the memory side is out of reset and idle. The windows and the
compositor flag the field or the line, and IRQ_STATUS memory reset is set. A
field in progress at the reset may end with field error although none of its
transfers was cut, and one that ends without it is correct.

rst_vout_n resets the raster, which restarts at line V_TOTAL - 2, and the
line-ready state; the video outputs are low in reset. The compositor is not
reset and composes the lines requested after the release.

With all resets together every register takes its reset value, clk_ctl runs
once rst_core_n is released, and the first access on each
port is accepted in the first cycle after its reset ends. The minimum lengths
are given in the interface document.

Test
----

Every flip-flop is a scan flip-flop. In test mode the bypass muxes put each
reset port on its domain's reset pins, and the tester holds every reset high
while it shifts and captures. Chains hold at most 600 flip-flops, cross
a clock domain only through a lockup latch (sg13g2_dllrq_1), and never end on
a synchronizer's first stage. A lockup latch stands beside the last flop of
the launching domain, whose clock it takes. The clk_ctl divider's flop is
clocked ahead of the clk_core tree, so it stands in its chain as a domain of
its own, with a lockup latch on each side. The chain counts (16 in a window, 24 at the top)
follow from the flip-flop counts of the first synthesis.

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - macro
     - holds
   * - mvc_window
     - current-field line
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - field line A, two pixels a word
   * - mvc_window
     - scaler line
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - the previous frame line, two pixels a word
   * - mvc_window
     - motion line
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - spread motion of line A, four pixels a word
   * - mvc_top
     - line buffer 0 to 3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - two output lines of 1,920 pixels

That is 16 SRAMs. The read access at the slow corner is 6.4 ns (512x32), 6.6 ns
(two-port) and 5.0 ns (256x16) against 8.333 ns, so every SRAM output is
captured by a register next to the SRAM with no logic before it. A_DLY and
B_DLY are tied to 1 and the BIST ports are tied off inside the wrappers.

Floorplan
---------

Each partition's core is (standard cells + macros) / 0.52, at an aspect of
2.2 (820.80 x 1,806.84 um from the 770,327 um2 of cells and macros of the
repaired RTL in run window-r4, whose abstract is 830.4 x 1,814.4 um). The
corridor beside the 416 um scaler line carries every wire between the logic
above and below it, and it routes only from that width on (run floorplan-4).

The die limit of 9.0 mm2 is the area that the same utilization gave the
whole block before the field stream buffers were deepened. With the
repaired partition the same count gives about 9.35 mm2:

.. list-table::
   :header-rows: 1

   * - share
     - area
   * - four partition outlines
     - 6.027 mm2
   * - three channels between them
     - 0.162 mm2
   * - the top's own cells and line buffers at 52% ((0.884 + 0.603) / 0.52)
     - 2.860 mm2
   * - keep-out
     - 0.063 mm2
   * - 20 um core margin
     - about 0.24 mm2
   * - total
     - 9.35 mm2

The partitions stand in one row with 29.76 um channels (62 Metal2 pitches,
so that every copy's pins lie on the top's tracks), all in R0 with their pins
on the south edge, so that every window has a whole edge on the memory
fabric. The row spans the core, 3,410.88 um, and the die is 3,451.20 um
wide with 20.16 um margins. The first three partitions reach the north edge
of the core. The fourth stands right below the 250 x 250 um keep-out at the
north-east corner, so its pin edge is 250 um lower than theirs. Below the
row a strip runs the full width of the core, 892.56 um tall below the first
three partitions and 642.56 um below the fourth, each with a 29.76 um
channel to the pin edges above it. The core is 2,736.72 um tall and the die
2,774.52 um, 9.575 mm2 in all, at an aspect of 1.24 (run top-t23). The die
is over the specification's 9.0 mm2, which stays open in sign-off.

The channels between partitions take no cells where partitions wall them on
both sides, and the pocket west of the keep-out, 580.4 x 250 um above the
fourth partition, takes none either. Left open, the channels drew a cluster
of the arbiter's counters 1.5 mm above the strip, whose wires could cross
the partitions only on TopMetal1 (run floorplan-t2).

The four line buffers stand in one row along the south edge from its west
end, 40 um apart, mirrored so that their pins face the strip, one row above
the core edge. Their outer edges carry no pins. The row leaves every
partition's pin edge at least 400 um of open strip, and the top's 1.27 mm2
of cells after scan insertion started at 59% of the free rows on the
earlier outline (run floorplan-t6).

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - pins
   * - partition
     - the field line (R0) and the motion line (R0) in the two north corners,
       the scaler line (R0) at the west edge a third of the way up, every pin
       edge facing open logic and no macro facing another; fetch and writeback
       next to the south pins
     - south edge, Metal2 and Metal4
   * - strip, south edge from the west end
     - the four line buffers in one row (MX), pins to the north
     - ``clk_core`` in the gap between two buffers nearest the middle of the
       partitions' clock pins
   * - strip, above the buffers
     - the top's logic (control_registers, sequencer, divider,
       memory_arbiter, crossing FIFOs, compositor, video_output), placed by
       the tool without regions
     - ``ctl_`` and ``clk_ctl_out`` on the west edge above the buffers;
       ``mem_``, ``clk_mem``, resets, ``test_mode`` and ``scan_`` on the
       south edge east of the buffers; ``vout_`` and ``clk_vout`` on the east
       edge, below the fourth partition
   * - north-east corner
     - the keep-out, and the pocket west of it
     - none

The line buffers were tried first as two face-to-face pairs. Below the third
and fourth partitions they left the fourth partition's 430 pins 112 to 149
um of rows, and global route overflowed at that pin edge (runs floorplan-t1,
floorplan-t3); with that band kept free of logic the overflow fell to 101,
at south ports that the pin placer had put below the buffers (run
floorplan-t5). Below the first two partitions the pairs left those
partitions' 860 pins and the control port 361 um, and global route
overflowed far worse (run floorplan-t2c). In one row along the south edge
global route had no overflow (run floorplan-t6).

Partitions route Metal1 to Metal5. Their grid is Metal1 rails and TopMetal1
straps, with Metal5 straps over the SRAMs tied to TopMetal1, and their supply
pins are on TopMetal1. The top routes signals up to TopMetal1 and uses
TopMetal2 for power, crossing the partitions' TopMetal1 pins. The static
IR-drop budget of 3% is shared as 1.5% in the partition and 1.5% in the top.

Clock trees
-----------

Insertion delay is at most 5.1 ns at partition flops and 3.0 ns at top flops,
and skew within a domain at most 0.6 ns. clk_core is balanced across both
levels, so partition flops land within 0.6 ns of the top's clk_core flops.
With the top's flops at 3.0 ns at the latest, every clk_core register of
both levels must be clocked between 2.4 and 3.0 ns at the slow corner, with
the derates applied as the timer applies them. The budget is split as
follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - slow corner
   * - top trunk, clk_core port to each partition's clock pin
     - 1.1 to 1.2 ns
   * - partition tree, clock pin to its flops and SRAM clock pins
     - 1.3 to 1.6 ns
   * - partition registers, the sum of the two
     - 2.4 to 2.8 ns
   * - top tree, clk_core port to the top's flops
     - 2.4 to 3.0 ns

A top register's own subtree (clusters of eight and four or five levels
above them) takes about 0.6 ns, against 1.3 to 1.6 ns for a partition's
tree below its pin, so the top's registers take about 0.8 ns of balance in
the trunk above their subtrees. That balance is part of the 3.0 ns. A
partition tree that spreads its registers over more than 0.3 ns cannot be
made up at the top, since the top's registers would then need balance that
pushes them past 3.0 ns.

The partition's clock pin must lie in the middle of its south edge. From
the west end of that edge, where it lies in the signed-off partition, the
farthest sink is 2.52 mm away, and the tree cannot reach it within 1.6 ns
(a finding of the floorplan review). Every sink of the partition, flop or
SRAM clock pin, ungated or behind a clock gate, is counted in its spread.
The top's trunk runs from the clk_core port on the south edge, below the
middle of the partitions' clock pins, up to the strip's upper rows, and
branches from there to the four pins, the fourth 250 um lower than the
others. The top's tree is built with each partition's clock-pin latency
from its timing view.

The clk_ctl divider and its test bypass stay off the clk_core
tree while it is built, and are then hung on the tap of that tree whose
arrival brings the clk_ctl flops to the mean arrival of the clk_core flops,
so that its clock-to-output replaces tree levels and clk_ctl lands within the
hold window of clk_core at the 2:1 crossing. Where no tap near the divider
arrives late enough, a chain of sg13g2_buf_2 beside it makes up the
difference. The divider's flop stands fixed beside the clk_core port from
the floorplan on, and the clock mux is placed beside it before the tree is
built. Left to the placer, the flop went to the strip's west end with the
control logic, 1.45 mm from the port, and was clocked 0.9 ns later than its
tap wanted. The test bypass
input of the mux takes delay cells equal to the divider flop's
clock-to-output and wire, so that clk_ctl keeps the same place against
clk_core in shift as in functional mode, and clk_ctl_out is taken from a
clk_ctl leaf near its pin through one delay cell. SRAM clock pins are
balanced against the flops that drive their inputs. Leaves are clustered 8 at
most (the Liberty fanout limit). The divider's flop and the scan lockup
latches after it are clocked near the root on purpose, and they are listed
apart from the clk_core registers in the skew figures for that reason
(sign-off takes the divider's flop apart as a timing offset).

With several corners loaded in one session, the timer gives clk_ctl the slow
corner's latency up to its divider at the fast corner too. The top's flow
therefore repairs setup with the slow corner alone and hold with the fast and
then the slow corner alone, each in a session of its own, as sign-off times
them.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - largest contributors
   * - mvc_window
     - 26,000
     - stream buffers of 12 words for the three fields and six for the
       history (4,608 flops, since F(n-2)'s buffer keeps only the luma),
       pixel and history write buffers, edge interpolator, scaler; 8,648
       flops in all at synthesis
   * - mvc_top
     - 40,000
     - compositor fetch FIFO (4,096 flops) and blend, crossing FIFOs (2,492
       flops), registers and buffer records (3,100 flops); 12,165 flops in all

The requirements estimate 17,000 cells for a partition and 12,000 for the
top. The first synthesis (run synth-1 in runs/) gave 25,058 cells for the
partition and 69,569 for the top, buffers left out. The partition's count is
set by its flip-flops: 7,590 at the first synthesis, 4,096 of them in the
stream buffers that the read latency needs (Fetch and write back), and the
kit has no enable flop, so most of them carry a mux. The edge interpolator
moves the count little: the partition synthesises to about 26,330, 27,090
and 27,540 cells with buffers for 3, 5 and 7 directions. EDGE_DIRECTIONS is
therefore 3, the value nearest the estimate, and the partition's planned
size is corrected to the count it gives. Field stream buffers of 12 words
instead of eight, for the read latency at 32 clk_mem cycles, add 1,024 flops,
and the partition synthesizes to 25,988 cells (run window-r4). The top was reduced to 39,896 cells
(run place-2) by sharing the compositor's fetch FIFO and loading storage
through clock gates instead of enable muxes; its remaining size is set by its
12,165 flip-flops, and its planned size is corrected to that count. The
specification's locked limits give 34,000 and 24,000 cells as the planned
sizes; the top is over one and a half times its figure (listed in
signoff/pending).
