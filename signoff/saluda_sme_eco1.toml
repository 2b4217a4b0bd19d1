include = "signoff/saluda_sme.limits.toml"
design = "build/eco/design.json"
patience = 4

# Release 1.1: the ECO on the routed database of release 1.0. make eco builds what this file names.
[vars]
release = "build/final"
synth = "build/eco/synth"
final = "build/eco/final"

[files]
synth = "$synth/saluda_sme.v"
def = "$final/saluda_sme.def"
gds = "$final/saluda_sme.gds"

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

# Power and drop are judged at the slow corner, where the targets stand, on the workload's activity.
[power]
workload = "test=workload"
corner = "slow_1p08V_125C"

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
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

# The fabric reset is released on a fab_clk edge within the AHB budget.
[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_cdc.write_pointer_gray", "u_fabric_cdc.read_pointer_gray", "u_fabric_cdc.request", "u_fabric_cdc.busy", "u_fabric_cdc.ack", "u_core_reset.stage2_q", "u_fabric_cdc.fabric_running"]
reason = "Gray-coded FIFO pointers, the four-phase request with its busy and acknowledge levels, the core reset level seen on fab_clk and the fabric reset level seen on clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_cdc.storage", "u_fabric_cdc.request_write_q", "u_fabric_cdc.request_address_q", "u_fabric_cdc.request_wdata_q", "u_fabric_cdc.response"]
reason = "FIFO words are read only behind the synchronized write pointer; request data is held until busy and acknowledge are seen low; the response is held and read only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer while the chains shift"

[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ transfers alike, so only ahb_htrans[1] (a transfer or not) is read"

# HAND-OFF VIEWS
# make views writes them from the ECO's final database, and a layout change shows as a difference.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# ECO
# The start is the routed database of release 1.0, rebuilt by make from the frozen sources.
[frozen]
start = "$release/saluda_sme.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The binary read pointer is removed with the six gates that fed it alone, the pointer registers and the write
# pointer synchronizer take the names of the patched netlist (their reset changed), and the fabric reset level and
# its synchronizer are new registers.
except = ["u_fabric_cdc.read_pointer*", "u_fabric_cdc.write_pointer_gray*", "u_fabric_cdc.u_write_pointer_sync.*",
    "u_fabric_cdc.fabric_running*", "u_fabric_cdc.u_fabric_reset_sync.*",
    "_133450_", "_133451_", "_133452_", "_133453_", "_133454_", "_150749_"]
reason = "release 1.1 changes the FIFO reset of the fabric crossing and adds hold delay on the routed release 1.0; the excepted registers are those that the patch removes, adds or gives another reset"

# ECO TARGETS
[[goal]]
figure = "eco_hold_func_fast_ns"
value = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "eco_hold_shift_fast_ns"
value = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.020

# No more than 20 ps below the setup slack of release 1.0 (+0.314 ns, signoff-4).
[[goal]]
figure = "eco_setup_func_slow_ns"
value = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.294
