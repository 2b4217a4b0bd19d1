include = "signoff/saluda_sme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/saluda_sme.v"
def = "build/final/saluda_sme.def"
gds = "build/final/saluda_sme.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement"

# PORT BUDGETS OUTSIDE THE LOCKED MODES
# Scan pins in functional mode: the chains are idle, so a quarter of the core period is kept for the pins.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"

# Functional pins keep their functional budgets during scan shift.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks and resets
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
