include = "signoff/balcarce_cf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/main/synth.v"
def = "build/flow/main/results/ihp-sg13g2/balcarce_cf/base/final.def"
gds = "build/flow/main/results/ihp-sg13g2/balcarce_cf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# stream and APB ports while the chains shift
[[timing.port]]
name = "iq_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pwr_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and scan_en
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
