include = "signoff/mvc_top.limits.toml"
design = "design.json"
patience = 4

# the partition's routed views; -D window_views=place (or cts) for an early look
[vars]
window_views = "final"

[files]
synth = "build/mvc_top/synth.v"
odb = "build/mvc_top/final/6_final.odb"
gds = "build/mvc_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "mvc_window"
lef = "build/mvc_window/$window_views/mvc_window.lef"
gds = "build/mvc_window/final/6_final.gds"
lib = { slow = "build/mvc_window/$window_views/mvc_window_slow.lib", typical = "build/mvc_window/$window_views/mvc_window_typ.lib", fast = "build/mvc_window/$window_views/mvc_window_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# scan ports, clocks and resets in functional mode: the scan ports carry the
# SDC's 40% budget, the rest only need their driver and load
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.offset]]
name = ["u_clock_reset.u_ctl_divider.phase*"]
reason = "The clk_ctl divider's flop is clocked from a tap near the clk_core root, ahead of the tree, so that its clock-to-output replaces tree levels and clk_ctl lands on the clk_core flops (specification, Clock trees). It is clocked apart from the clk_core flops by design, and its chain neighbours are joined to it through lockup latches."

# scan outputs, ahead of the FIFO words because a chain can end on one
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "each chain's last flip-flop drives its scan_out port, which is unused in functional mode and read by the tester in shift, where every clock port runs from its one 25 MHz clock"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ctl_n"]
to = ["u_clock_reset.u_core_edge_sync.stage1", "u_clock_reset.u_ctl_sync.stage1"]
reason = "plain two-stage synchronizers, one for the copy of the core reset that the registers read by clk_ctl logic take on clock edges and one for the clk_ctl reset sequence"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_mem_n", "rst_vout_n"]
reason = "each domain's reset is asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_mem_n", "rst_vout_n"]
reason = "test_mode bypasses the reset synchronizers, so each reset port drives the reset pins of its domain directly and is timed as a tester input like every other port; the shift constraints hold rst_ctl_n high, as the tester does, so it has no path in shift"

# crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_arbiter.u_fifo_*.wr_gray_low", "u_arbiter.u_fifo_*.rd_gray_low", "u_arbiter.u_fifo_*.wr_binary", "u_arbiter.u_fifo_*.rd_binary"]
to = ["u_arbiter.u_fifo_*.g_pointer_sync[*].u_*_gray_sync.stage1"]
reason = "Gray pointers, one two-stage synchronizer a bit. The top bit of each Gray pointer is the top bit of its binary count, which is the only register that holds it."

[[crossing]]
scheme = "qualified"
from = ["u_arbiter.u_fifo_*.g_entry[*].entry"]
gated_by = ["u_arbiter.u_fifo_*.g_pointer_sync[*].u_wr_gray_sync.stage1"]
reason = "FIFO words, read only once the FIFO's own synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_arbiter.link_request", "u_arbiter.u_axi_master.link_accept", "u_arbiter.u_axi_master.memory_running"]
reason = "link request and accept levels and the memory-running status, each into a two-stage synchronizer"

# line requests and reports
[[crossing]]
scheme = "synchroniser"
from = ["u_video.req_toggle", "u_video.late_toggle", "u_compositor.done_toggle"]
reason = "line request, late-line and line-done toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_compositor.done_line", "u_compositor.done_half", "u_compositor.done_frame"]
to = ["u_video.ready_line"]
gated_by = ["u_video.u_done_sync.stage1"]
reason = "line number, half and frame, held from the done toggle until the next report"

[[crossing]]
scheme = "qualified"
from = ["u_video.req_line", "u_video.req_frame", "u_video.req_h_active"]
to = ["u_compositor.waiting_line", "u_compositor.waiting_valid", "u_compositor.waiting_frame", "u_compositor.frame_pending",
      "u_compositor.frame_h_active", "u_compositor.frame_passed"]
gated_by = ["u_compositor.u_request_sync.stage1"]
reason = "requested line, frame and the frame's active width, held from the request toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_video.req_line"]
to = ["u_compositor.event_late_line"]
gated_by = ["u_compositor.u_late_sync.stage1"]
reason = "req_line changes at the end of a line's active part and the late-line toggle at the start of a line, so the line number is steady when a late report arrives"

# video registers
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.g_global[1].g_lane[0].g_stored.u_lane.q[0]"]
to = ["u_video.u_enable_sync.stage1"]
reason = "CONTROL bit 0, the compositor enable, into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.video_written", "u_clock_reset.u_ctl_sync.sync_out"]
to = ["u_video.u_written_sync.stage1", "u_video.u_released_sync.stage1"]
reason = "the VIDEO write toggle, which flips at the clk_ctl edge that writes a VIDEO register, and the clk_ctl reset sequence's synchronized rst_ctl_n, which falls at the clk_core edge that resets them, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.g_global[8].g_lane[*].g_stored.u_lane.q", "u_registers.g_global[9].g_lane[*].g_stored.u_lane.q",
        "u_registers.g_global[10].g_lane[*].g_stored.u_lane.q", "u_registers.g_global[11].g_lane[*].g_stored.u_lane.q"]
to = ["u_video.u_video_stage.q"]
gated_by = ["u_video.u_written_sync.stage1", "u_video.u_released_sync.stage1"]
reason = "VIDEO registers into video_output's stage copy, whose clock gate opens only while the clk_ctl register reset is seen and for two cycles after a write or reset of them is seen, when they have been steady for two clk_vout cycles or more. The raster takes the stage only after four more cycles with no change seen, so a stage load that met a change is never used."

# constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["mem_a*addr[0]", "mem_a*addr[1]", "mem_a*addr[2]", "mem_a*addr[3]", "mem_a*addr[4]", "mem_a*addr[5]",
         "mem_a*len", "mem_a*size", "mem_a*burst"]
reason = "every burst is four incrementing beats of 16 bytes on a 64-byte boundary (LEN 3, SIZE 4, BURST 1)"

[[allow]]
what = "constant_output"
names = ["mem_awid[1]", "mem_awid[4]"]
reason = "a write ID is {0, window, 0, stream}"

[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the control port answers only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["ctl_a*addr[0]", "ctl_a*addr[1]"]
reason = "register addresses are word aligned, and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["mem_bid[0]", "mem_bid[1]", "mem_bid[4]"]
reason = "write responses are counted by window, from ID bits 3:2 alone"

[[allow]]
what = "unread_input"
names = ["mem_rresp[0]", "mem_bresp[0]"]
reason = "bit 1 of a response, set for SLVERR and DECERR, marks the error, and EXOKAY is never asked for"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"
