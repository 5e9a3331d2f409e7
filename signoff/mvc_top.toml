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
