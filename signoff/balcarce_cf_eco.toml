include = "signoff/balcarce_cf_eco.limits.toml"
design = "build/eco/src/design.json"
patience = 4

# the changed rtl synthesized, and the routed base database after the change script
[files]
synth = "build/eco/checks/equiv/synth.v"
def = "build/eco/flow/results/ihp-sg13g2/balcarce_cf/eco/final.def"
gds = "build/eco/flow/results/ihp-sg13g2/balcarce_cf/eco/6_final.gds"

# the change only adds cells to the base's placement, clock leaves and scan chains
[frozen]
start = "build/eco/flow/results/ihp-sg13g2/balcarce_cf/eco/base.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "u_apb.ctrl_vel_round$_DFFE_PP_",
    "u_apb.payload_vel_round$_SDFFE_PP0P_",
    "u_corner_turn.staged_vel_round$_SDFFE_PP0P_",
    "u_corner_turn.vel_round$_SDFFE_PP0P_",
    "u_estimator.pair_vel_round$_DFFE_PP_",
    "u_estimator.pixel_vel_round$_DFF_P_",
    "u_estimator.late_vel_round$_DFF_P_",
    "u_estimator.bin_vel_round$_SDFFE_PP0P_",
    "u_estimator.theta[11]$_SDFFE_PP0P_",
]
reason = "the nine registers of the change join existing clock leaves beside the registers they follow, and no clock buffer is added or moved"

# engineering change: at most 300 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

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

# byte address bits below the word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits are ignored as the interface specification states"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_n"]
reason = "outside pin, synchronized in clk before its fan-out register"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_n"]
reason = "outside pin, synchronized in pclk before its fan-out register"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.rst", "u_core_reset.rst"]
reason = "each domain's synchronized reset also resets the other end of the handshake, through a two-stage synchronizer in that domain"

# handshake toggles and status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.count_request", "u_apb.count_acknowledge", "u_apb.configured", "u_corner_turn.idle"]
reason = "request and acknowledge toggles of the two handshakes, and the CONFIGURED and IDLE status bits, each through two stages"

# held payloads
[[crossing]]
scheme = "qualified"
from = ["u_apb.payload_thresh1", "u_apb.payload_thresh2", "u_apb.payload_thresh3", "u_apb.payload_out_shift", "u_apb.payload_enable", "u_apb.payload_vel_round", "u_apb.payload_coef", "u_apb.payload_address", "u_apb.coef_data"]
reason = "settings and coefficient payload held in pclk registers until the acknowledge returns; the core takes it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.count_accepted", "u_apb.count_dropped", "u_apb.count_drop_event"]
reason = "counter payload held in clk registers until the acknowledge returns; the APB side takes it on the synchronized count request toggle"

# feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps,
# written by python3 scripts/feed_points.py on the base revision's routed DEF, whose grid the change keeps
[power.sources]
VDD = [["TopMetal1", 71.560, 150.0], ["TopMetal1", 71.560, 450.0], ["TopMetal1", 71.560, 750.0], ["TopMetal1", 71.560, 1050.0], ["TopMetal1", 71.560, 1350.0], ["TopMetal1", 71.560, 1650.0], ["TopMetal1", 71.560, 1950.0], ["TopMetal1", 147.160, 150.0], ["TopMetal1", 147.160, 450.0], ["TopMetal1", 147.160, 750.0], ["TopMetal1", 147.160, 1050.0], ["TopMetal1", 147.160, 1350.0], ["TopMetal1", 147.160, 1650.0], ["TopMetal1", 147.160, 1950.0], ["TopMetal1", 222.760, 150.0], ["TopMetal1", 222.760, 450.0], ["TopMetal1", 222.760, 750.0], ["TopMetal1", 222.760, 1050.0], ["TopMetal1", 222.760, 1350.0], ["TopMetal1", 222.760, 1650.0], ["TopMetal1", 222.760, 1950.0], ["TopMetal1", 298.360, 150.0], ["TopMetal1", 298.360, 450.0], ["TopMetal1", 298.360, 750.0], ["TopMetal1", 298.360, 1050.0], ["TopMetal1", 298.360, 1350.0], ["TopMetal1", 298.360, 1650.0], ["TopMetal1", 298.360, 1950.0], ["TopMetal1", 373.960, 150.0], ["TopMetal1", 373.960, 450.0], ["TopMetal1", 373.960, 750.0], ["TopMetal1", 373.960, 1050.0], ["TopMetal1", 373.960, 1350.0], ["TopMetal1", 373.960, 1650.0], ["TopMetal1", 373.960, 1950.0], ["TopMetal1", 449.560, 150.0], ["TopMetal1", 449.560, 450.0], ["TopMetal1", 449.560, 750.0], ["TopMetal1", 449.560, 1050.0], ["TopMetal1", 449.560, 1350.0], ["TopMetal1", 449.560, 1650.0], ["TopMetal1", 449.560, 1950.0], ["TopMetal1", 525.160, 150.0], ["TopMetal1", 525.160, 450.0], ["TopMetal1", 525.160, 750.0], ["TopMetal1", 525.160, 1050.0], ["TopMetal1", 525.160, 1350.0], ["TopMetal1", 525.160, 1650.0], ["TopMetal1", 525.160, 1950.0], ["TopMetal1", 600.760, 150.0], ["TopMetal1", 600.760, 450.0], ["TopMetal1", 600.760, 750.0], ["TopMetal1", 600.760, 1050.0], ["TopMetal1", 600.760, 1350.0], ["TopMetal1", 600.760, 1650.0], ["TopMetal1", 600.760, 1950.0], ["TopMetal1", 676.360, 150.0], ["TopMetal1", 676.360, 450.0], ["TopMetal1", 676.360, 750.0], ["TopMetal1", 676.360, 1050.0], ["TopMetal1", 676.360, 1350.0], ["TopMetal1", 676.360, 1650.0], ["TopMetal1", 676.360, 1950.0], ["TopMetal1", 751.960, 150.0], ["TopMetal1", 751.960, 450.0], ["TopMetal1", 751.960, 750.0], ["TopMetal1", 751.960, 1050.0], ["TopMetal1", 751.960, 1350.0], ["TopMetal1", 751.960, 1650.0], ["TopMetal1", 751.960, 1950.0], ["TopMetal1", 827.560, 150.0], ["TopMetal1", 827.560, 450.0], ["TopMetal1", 827.560, 750.0], ["TopMetal1", 827.560, 1050.0], ["TopMetal1", 827.560, 1350.0], ["TopMetal1", 827.560, 1650.0], ["TopMetal1", 827.560, 1950.0], ["TopMetal1", 903.160, 150.0], ["TopMetal1", 903.160, 450.0], ["TopMetal1", 903.160, 750.0], ["TopMetal1", 903.160, 1050.0], ["TopMetal1", 903.160, 1350.0], ["TopMetal1", 903.160, 1650.0], ["TopMetal1", 903.160, 1950.0], ["TopMetal1", 978.760, 150.0], ["TopMetal1", 978.760, 450.0], ["TopMetal1", 978.760, 750.0], ["TopMetal1", 978.760, 1050.0], ["TopMetal1", 978.760, 1350.0], ["TopMetal1", 978.760, 1650.0], ["TopMetal1", 978.760, 1950.0], ["TopMetal1", 1054.360, 150.0], ["TopMetal1", 1054.360, 450.0], ["TopMetal1", 1054.360, 750.0], ["TopMetal1", 1054.360, 1050.0], ["TopMetal1", 1054.360, 1350.0], ["TopMetal1", 1054.360, 1650.0], ["TopMetal1", 1054.360, 1950.0], ["TopMetal1", 1129.960, 150.0], ["TopMetal1", 1129.960, 450.0], ["TopMetal1", 1129.960, 750.0], ["TopMetal1", 1129.960, 1050.0], ["TopMetal1", 1129.960, 1350.0], ["TopMetal1", 1129.960, 1650.0], ["TopMetal1", 1129.960, 1950.0], ["TopMetal1", 1205.560, 150.0], ["TopMetal1", 1205.560, 450.0], ["TopMetal1", 1205.560, 750.0], ["TopMetal1", 1205.560, 1050.0], ["TopMetal1", 1205.560, 1350.0], ["TopMetal1", 1205.560, 1650.0], ["TopMetal1", 1205.560, 1950.0], ["TopMetal1", 1281.160, 150.0], ["TopMetal1", 1281.160, 450.0], ["TopMetal1", 1281.160, 750.0], ["TopMetal1", 1281.160, 1050.0], ["TopMetal1", 1281.160, 1350.0], ["TopMetal1", 1281.160, 1650.0], ["TopMetal1", 1281.160, 1950.0], ["TopMetal1", 1356.760, 150.0], ["TopMetal1", 1356.760, 450.0], ["TopMetal1", 1356.760, 750.0], ["TopMetal1", 1356.760, 1050.0], ["TopMetal1", 1356.760, 1350.0], ["TopMetal1", 1356.760, 1650.0], ["TopMetal1", 1356.760, 1950.0], ["TopMetal1", 1432.360, 150.0], ["TopMetal1", 1432.360, 450.0], ["TopMetal1", 1432.360, 750.0], ["TopMetal1", 1432.360, 1050.0], ["TopMetal1", 1432.360, 1350.0], ["TopMetal1", 1432.360, 1650.0], ["TopMetal1", 1432.360, 1950.0], ["TopMetal1", 1507.960, 150.0], ["TopMetal1", 1507.960, 450.0], ["TopMetal1", 1507.960, 750.0], ["TopMetal1", 1507.960, 1050.0], ["TopMetal1", 1507.960, 1350.0], ["TopMetal1", 1507.960, 1650.0], ["TopMetal1", 1507.960, 1950.0], ["TopMetal1", 1583.560, 150.0], ["TopMetal1", 1583.560, 450.0], ["TopMetal1", 1583.560, 750.0], ["TopMetal1", 1583.560, 1050.0], ["TopMetal1", 1583.560, 1350.0], ["TopMetal1", 1583.560, 1650.0], ["TopMetal1", 1583.560, 1950.0], ["TopMetal1", 1659.160, 150.0], ["TopMetal1", 1659.160, 450.0], ["TopMetal1", 1659.160, 750.0], ["TopMetal1", 1659.160, 1050.0], ["TopMetal1", 1659.160, 1350.0], ["TopMetal1", 1659.160, 1650.0], ["TopMetal1", 1659.160, 1950.0], ["TopMetal1", 1734.760, 150.0], ["TopMetal1", 1734.760, 450.0], ["TopMetal1", 1734.760, 750.0], ["TopMetal1", 1734.760, 1050.0], ["TopMetal1", 1734.760, 1350.0], ["TopMetal1", 1734.760, 1650.0], ["TopMetal1", 1734.760, 1950.0], ["TopMetal1", 1810.360, 150.0], ["TopMetal1", 1810.360, 450.0], ["TopMetal1", 1810.360, 750.0], ["TopMetal1", 1810.360, 1050.0], ["TopMetal1", 1810.360, 1350.0], ["TopMetal1", 1810.360, 1650.0], ["TopMetal1", 1810.360, 1950.0], ["TopMetal1", 1885.960, 150.0], ["TopMetal1", 1885.960, 450.0], ["TopMetal1", 1885.960, 750.0], ["TopMetal1", 1885.960, 1050.0], ["TopMetal1", 1885.960, 1350.0], ["TopMetal1", 1885.960, 1650.0], ["TopMetal1", 1885.960, 1950.0], ["TopMetal1", 1961.560, 150.0], ["TopMetal1", 1961.560, 450.0], ["TopMetal1", 1961.560, 750.0], ["TopMetal1", 1961.560, 1050.0], ["TopMetal1", 1961.560, 1350.0], ["TopMetal1", 1961.560, 1650.0], ["TopMetal1", 1961.560, 1950.0], ["TopMetal1", 2037.160, 150.0], ["TopMetal1", 2037.160, 450.0], ["TopMetal1", 2037.160, 750.0], ["TopMetal1", 2037.160, 1050.0], ["TopMetal1", 2037.160, 1350.0], ["TopMetal1", 2037.160, 1650.0], ["TopMetal1", 2037.160, 1950.0], ["TopMetal1", 2112.760, 150.0], ["TopMetal1", 2112.760, 450.0], ["TopMetal1", 2112.760, 750.0], ["TopMetal1", 2112.760, 1050.0], ["TopMetal1", 2112.760, 1350.0], ["TopMetal1", 2112.760, 1650.0], ["TopMetal1", 2112.760, 1950.0], ["TopMetal1", 2188.360, 150.0], ["TopMetal1", 2188.360, 450.0], ["TopMetal1", 2188.360, 750.0], ["TopMetal1", 2188.360, 1050.0], ["TopMetal1", 2188.360, 1350.0], ["TopMetal1", 2188.360, 1650.0], ["TopMetal1", 2188.360, 1950.0], ["TopMetal1", 2263.960, 150.0], ["TopMetal1", 2263.960, 450.0], ["TopMetal1", 2263.960, 750.0], ["TopMetal1", 2263.960, 1050.0], ["TopMetal1", 2263.960, 1350.0], ["TopMetal1", 2263.960, 1650.0], ["TopMetal1", 2263.960, 1950.0], ["TopMetal1", 2339.560, 150.0], ["TopMetal1", 2339.560, 450.0], ["TopMetal1", 2339.560, 750.0], ["TopMetal1", 2339.560, 1050.0], ["TopMetal1", 2339.560, 1350.0], ["TopMetal1", 2339.560, 1650.0], ["TopMetal1", 2339.560, 1950.0], ["TopMetal1", 2415.160, 150.0], ["TopMetal1", 2415.160, 450.0], ["TopMetal1", 2415.160, 750.0], ["TopMetal1", 2415.160, 1050.0], ["TopMetal1", 2415.160, 1350.0], ["TopMetal1", 2415.160, 1650.0], ["TopMetal1", 2415.160, 1950.0], ["TopMetal1", 2490.760, 150.0], ["TopMetal1", 2490.760, 450.0], ["TopMetal1", 2490.760, 750.0], ["TopMetal1", 2490.760, 1050.0], ["TopMetal1", 2490.760, 1350.0], ["TopMetal1", 2490.760, 1650.0], ["TopMetal1", 2490.760, 1950.0], ["TopMetal1", 2566.360, 150.0], ["TopMetal1", 2566.360, 450.0], ["TopMetal1", 2566.360, 750.0], ["TopMetal1", 2566.360, 1050.0], ["TopMetal1", 2566.360, 1350.0], ["TopMetal1", 2566.360, 1650.0], ["TopMetal1", 2566.360, 1950.0], ["TopMetal1", 2641.960, 150.0], ["TopMetal1", 2641.960, 450.0], ["TopMetal1", 2641.960, 750.0], ["TopMetal1", 2641.960, 1050.0], ["TopMetal1", 2641.960, 1350.0], ["TopMetal1", 2641.960, 1650.0], ["TopMetal1", 2641.960, 1950.0], ["TopMetal1", 2717.560, 150.0], ["TopMetal1", 2717.560, 450.0], ["TopMetal1", 2717.560, 750.0], ["TopMetal1", 2717.560, 1050.0], ["TopMetal1", 2717.560, 1350.0], ["TopMetal1", 2717.560, 1650.0], ["TopMetal1", 2717.560, 1950.0], ["TopMetal1", 2793.160, 150.0], ["TopMetal1", 2793.160, 450.0], ["TopMetal1", 2793.160, 750.0], ["TopMetal1", 2793.160, 1050.0], ["TopMetal1", 2793.160, 1350.0], ["TopMetal1", 2793.160, 1650.0], ["TopMetal1", 2793.160, 1950.0]]
VSS = [["TopMetal1", 33.760, 150.0], ["TopMetal1", 33.760, 450.0], ["TopMetal1", 33.760, 750.0], ["TopMetal1", 33.760, 1050.0], ["TopMetal1", 33.760, 1350.0], ["TopMetal1", 33.760, 1650.0], ["TopMetal1", 33.760, 1950.0], ["TopMetal1", 109.360, 150.0], ["TopMetal1", 109.360, 450.0], ["TopMetal1", 109.360, 750.0], ["TopMetal1", 109.360, 1050.0], ["TopMetal1", 109.360, 1350.0], ["TopMetal1", 109.360, 1650.0], ["TopMetal1", 109.360, 1950.0], ["TopMetal1", 184.960, 150.0], ["TopMetal1", 184.960, 450.0], ["TopMetal1", 184.960, 750.0], ["TopMetal1", 184.960, 1050.0], ["TopMetal1", 184.960, 1350.0], ["TopMetal1", 184.960, 1650.0], ["TopMetal1", 184.960, 1950.0], ["TopMetal1", 260.560, 150.0], ["TopMetal1", 260.560, 450.0], ["TopMetal1", 260.560, 750.0], ["TopMetal1", 260.560, 1050.0], ["TopMetal1", 260.560, 1350.0], ["TopMetal1", 260.560, 1650.0], ["TopMetal1", 260.560, 1950.0], ["TopMetal1", 336.160, 150.0], ["TopMetal1", 336.160, 450.0], ["TopMetal1", 336.160, 750.0], ["TopMetal1", 336.160, 1050.0], ["TopMetal1", 336.160, 1350.0], ["TopMetal1", 336.160, 1650.0], ["TopMetal1", 336.160, 1950.0], ["TopMetal1", 411.760, 150.0], ["TopMetal1", 411.760, 450.0], ["TopMetal1", 411.760, 750.0], ["TopMetal1", 411.760, 1050.0], ["TopMetal1", 411.760, 1350.0], ["TopMetal1", 411.760, 1650.0], ["TopMetal1", 411.760, 1950.0], ["TopMetal1", 487.360, 150.0], ["TopMetal1", 487.360, 450.0], ["TopMetal1", 487.360, 750.0], ["TopMetal1", 487.360, 1050.0], ["TopMetal1", 487.360, 1350.0], ["TopMetal1", 487.360, 1650.0], ["TopMetal1", 487.360, 1950.0], ["TopMetal1", 562.960, 150.0], ["TopMetal1", 562.960, 450.0], ["TopMetal1", 562.960, 750.0], ["TopMetal1", 562.960, 1050.0], ["TopMetal1", 562.960, 1350.0], ["TopMetal1", 562.960, 1650.0], ["TopMetal1", 562.960, 1950.0], ["TopMetal1", 638.560, 150.0], ["TopMetal1", 638.560, 450.0], ["TopMetal1", 638.560, 750.0], ["TopMetal1", 638.560, 1050.0], ["TopMetal1", 638.560, 1350.0], ["TopMetal1", 638.560, 1650.0], ["TopMetal1", 638.560, 1950.0], ["TopMetal1", 714.160, 150.0], ["TopMetal1", 714.160, 450.0], ["TopMetal1", 714.160, 750.0], ["TopMetal1", 714.160, 1050.0], ["TopMetal1", 714.160, 1350.0], ["TopMetal1", 714.160, 1650.0], ["TopMetal1", 714.160, 1950.0], ["TopMetal1", 789.760, 150.0], ["TopMetal1", 789.760, 450.0], ["TopMetal1", 789.760, 750.0], ["TopMetal1", 789.760, 1050.0], ["TopMetal1", 789.760, 1350.0], ["TopMetal1", 789.760, 1650.0], ["TopMetal1", 789.760, 1950.0], ["TopMetal1", 865.360, 150.0], ["TopMetal1", 865.360, 450.0], ["TopMetal1", 865.360, 750.0], ["TopMetal1", 865.360, 1050.0], ["TopMetal1", 865.360, 1350.0], ["TopMetal1", 865.360, 1650.0], ["TopMetal1", 865.360, 1950.0], ["TopMetal1", 940.960, 150.0], ["TopMetal1", 940.960, 450.0], ["TopMetal1", 940.960, 750.0], ["TopMetal1", 940.960, 1050.0], ["TopMetal1", 940.960, 1350.0], ["TopMetal1", 940.960, 1650.0], ["TopMetal1", 940.960, 1950.0], ["TopMetal1", 1016.560, 150.0], ["TopMetal1", 1016.560, 450.0], ["TopMetal1", 1016.560, 750.0], ["TopMetal1", 1016.560, 1050.0], ["TopMetal1", 1016.560, 1350.0], ["TopMetal1", 1016.560, 1650.0], ["TopMetal1", 1016.560, 1950.0], ["TopMetal1", 1092.160, 150.0], ["TopMetal1", 1092.160, 450.0], ["TopMetal1", 1092.160, 750.0], ["TopMetal1", 1092.160, 1050.0], ["TopMetal1", 1092.160, 1350.0], ["TopMetal1", 1092.160, 1650.0], ["TopMetal1", 1092.160, 1950.0], ["TopMetal1", 1167.760, 150.0], ["TopMetal1", 1167.760, 450.0], ["TopMetal1", 1167.760, 750.0], ["TopMetal1", 1167.760, 1050.0], ["TopMetal1", 1167.760, 1350.0], ["TopMetal1", 1167.760, 1650.0], ["TopMetal1", 1167.760, 1950.0], ["TopMetal1", 1243.360, 150.0], ["TopMetal1", 1243.360, 450.0], ["TopMetal1", 1243.360, 750.0], ["TopMetal1", 1243.360, 1050.0], ["TopMetal1", 1243.360, 1350.0], ["TopMetal1", 1243.360, 1650.0], ["TopMetal1", 1243.360, 1950.0], ["TopMetal1", 1318.960, 150.0], ["TopMetal1", 1318.960, 450.0], ["TopMetal1", 1318.960, 750.0], ["TopMetal1", 1318.960, 1050.0], ["TopMetal1", 1318.960, 1350.0], ["TopMetal1", 1318.960, 1650.0], ["TopMetal1", 1318.960, 1950.0], ["TopMetal1", 1394.560, 150.0], ["TopMetal1", 1394.560, 450.0], ["TopMetal1", 1394.560, 750.0], ["TopMetal1", 1394.560, 1050.0], ["TopMetal1", 1394.560, 1350.0], ["TopMetal1", 1394.560, 1650.0], ["TopMetal1", 1394.560, 1950.0], ["TopMetal1", 1470.160, 150.0], ["TopMetal1", 1470.160, 450.0], ["TopMetal1", 1470.160, 750.0], ["TopMetal1", 1470.160, 1050.0], ["TopMetal1", 1470.160, 1350.0], ["TopMetal1", 1470.160, 1650.0], ["TopMetal1", 1470.160, 1950.0], ["TopMetal1", 1545.760, 150.0], ["TopMetal1", 1545.760, 450.0], ["TopMetal1", 1545.760, 750.0], ["TopMetal1", 1545.760, 1050.0], ["TopMetal1", 1545.760, 1350.0], ["TopMetal1", 1545.760, 1650.0], ["TopMetal1", 1545.760, 1950.0], ["TopMetal1", 1621.360, 150.0], ["TopMetal1", 1621.360, 450.0], ["TopMetal1", 1621.360, 750.0], ["TopMetal1", 1621.360, 1050.0], ["TopMetal1", 1621.360, 1350.0], ["TopMetal1", 1621.360, 1650.0], ["TopMetal1", 1621.360, 1950.0], ["TopMetal1", 1696.960, 150.0], ["TopMetal1", 1696.960, 450.0], ["TopMetal1", 1696.960, 750.0], ["TopMetal1", 1696.960, 1050.0], ["TopMetal1", 1696.960, 1350.0], ["TopMetal1", 1696.960, 1650.0], ["TopMetal1", 1696.960, 1950.0], ["TopMetal1", 1772.560, 150.0], ["TopMetal1", 1772.560, 450.0], ["TopMetal1", 1772.560, 750.0], ["TopMetal1", 1772.560, 1050.0], ["TopMetal1", 1772.560, 1350.0], ["TopMetal1", 1772.560, 1650.0], ["TopMetal1", 1772.560, 1950.0], ["TopMetal1", 1848.160, 150.0], ["TopMetal1", 1848.160, 450.0], ["TopMetal1", 1848.160, 750.0], ["TopMetal1", 1848.160, 1050.0], ["TopMetal1", 1848.160, 1350.0], ["TopMetal1", 1848.160, 1650.0], ["TopMetal1", 1848.160, 1950.0], ["TopMetal1", 1923.760, 150.0], ["TopMetal1", 1923.760, 450.0], ["TopMetal1", 1923.760, 750.0], ["TopMetal1", 1923.760, 1050.0], ["TopMetal1", 1923.760, 1350.0], ["TopMetal1", 1923.760, 1650.0], ["TopMetal1", 1923.760, 1950.0], ["TopMetal1", 1999.360, 150.0], ["TopMetal1", 1999.360, 450.0], ["TopMetal1", 1999.360, 750.0], ["TopMetal1", 1999.360, 1050.0], ["TopMetal1", 1999.360, 1350.0], ["TopMetal1", 1999.360, 1650.0], ["TopMetal1", 1999.360, 1950.0], ["TopMetal1", 2074.960, 150.0], ["TopMetal1", 2074.960, 450.0], ["TopMetal1", 2074.960, 750.0], ["TopMetal1", 2074.960, 1050.0], ["TopMetal1", 2074.960, 1350.0], ["TopMetal1", 2074.960, 1650.0], ["TopMetal1", 2074.960, 1950.0], ["TopMetal1", 2150.560, 150.0], ["TopMetal1", 2150.560, 450.0], ["TopMetal1", 2150.560, 750.0], ["TopMetal1", 2150.560, 1050.0], ["TopMetal1", 2150.560, 1350.0], ["TopMetal1", 2150.560, 1650.0], ["TopMetal1", 2150.560, 1950.0], ["TopMetal1", 2226.160, 150.0], ["TopMetal1", 2226.160, 450.0], ["TopMetal1", 2226.160, 750.0], ["TopMetal1", 2226.160, 1050.0], ["TopMetal1", 2226.160, 1350.0], ["TopMetal1", 2226.160, 1650.0], ["TopMetal1", 2226.160, 1950.0], ["TopMetal1", 2301.760, 150.0], ["TopMetal1", 2301.760, 450.0], ["TopMetal1", 2301.760, 750.0], ["TopMetal1", 2301.760, 1050.0], ["TopMetal1", 2301.760, 1350.0], ["TopMetal1", 2301.760, 1650.0], ["TopMetal1", 2301.760, 1950.0], ["TopMetal1", 2377.360, 150.0], ["TopMetal1", 2377.360, 450.0], ["TopMetal1", 2377.360, 750.0], ["TopMetal1", 2377.360, 1050.0], ["TopMetal1", 2377.360, 1350.0], ["TopMetal1", 2377.360, 1650.0], ["TopMetal1", 2377.360, 1950.0], ["TopMetal1", 2452.960, 150.0], ["TopMetal1", 2452.960, 450.0], ["TopMetal1", 2452.960, 750.0], ["TopMetal1", 2452.960, 1050.0], ["TopMetal1", 2452.960, 1350.0], ["TopMetal1", 2452.960, 1650.0], ["TopMetal1", 2452.960, 1950.0], ["TopMetal1", 2528.560, 150.0], ["TopMetal1", 2528.560, 450.0], ["TopMetal1", 2528.560, 750.0], ["TopMetal1", 2528.560, 1050.0], ["TopMetal1", 2528.560, 1350.0], ["TopMetal1", 2528.560, 1650.0], ["TopMetal1", 2528.560, 1950.0], ["TopMetal1", 2604.160, 150.0], ["TopMetal1", 2604.160, 450.0], ["TopMetal1", 2604.160, 750.0], ["TopMetal1", 2604.160, 1050.0], ["TopMetal1", 2604.160, 1350.0], ["TopMetal1", 2604.160, 1650.0], ["TopMetal1", 2604.160, 1950.0], ["TopMetal1", 2679.760, 150.0], ["TopMetal1", 2679.760, 450.0], ["TopMetal1", 2679.760, 750.0], ["TopMetal1", 2679.760, 1050.0], ["TopMetal1", 2679.760, 1350.0], ["TopMetal1", 2679.760, 1650.0], ["TopMetal1", 2679.760, 1950.0], ["TopMetal1", 2755.360, 150.0], ["TopMetal1", 2755.360, 450.0], ["TopMetal1", 2755.360, 750.0], ["TopMetal1", 2755.360, 1050.0], ["TopMetal1", 2755.360, 1350.0], ["TopMetal1", 2755.360, 1650.0], ["TopMetal1", 2755.360, 1950.0]]
