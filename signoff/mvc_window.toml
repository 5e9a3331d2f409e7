include = "signoff/mvc_window.limits.toml"
design = "designs/mvc_window.json"

[files]
synth = "build/mvc_window/synth.v"
odb = "build/mvc_window/final/6_final.odb"
gds = "build/mvc_window/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvc_window_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvc_window_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# the top's line buffers, for the bench that tests the window where it stands
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["rd_req_addr[0]", "rd_req_addr[1]", "rd_req_addr[2]", "rd_req_addr[3]", "rd_req_addr[4]", "rd_req_addr[5]",
         "wr_req_addr[0]", "wr_req_addr[1]", "wr_req_addr[2]", "wr_req_addr[3]", "wr_req_addr[4]", "wr_req_addr[5]"]
reason = "bursts are 64 bytes and aligned, so the six low address bits are always zero"
