include = "signoff/saluda_sme.limits.toml"
design = "build/src/design.json"
patience = 4

# Release 3.2. make builds what this file names, the copy of the sources with the patched testbench, and release
# 2.1's floorplan from that release's commit.
[vars]
release = "build/release-2.1/build/floorplan"
synth = "build/synth"
final = "build/final"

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

# Power and drop are judged as the specification's limits set: the workload run at the slow corner.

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
from = ["u_fabric_cdc.write_pointer_gray", "u_fabric_cdc.read_pointer_gray", "u_fabric_cdc.request", "u_fabric_cdc.busy", "u_fabric_cdc.ack", "u_core_reset.stage2_q", "u_fabric_cdc.clear_request", "u_fabric_cdc.clear_ack"]
reason = "Gray-coded FIFO pointers, the four-phase request with its busy and acknowledge levels, the four-phase FIFO clear with its acknowledge, and the core reset level seen on fab_clk, each through a two-flop synchronizer"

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
# make views writes them from the final database, and a layout change shows as a difference.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# PINS OF RELEASE 2.1
# The outline of release 3.0, sized again at its RTL freeze, is smaller than release 2.1's, so the pins move with
# the edges. The chip keeps its wiring to the block in order: the ports, and the edge and order of every pin, stay
# as release 2.1 has them. The start is release 2.1's floorplan, rebuilt by make from that release's commit.
[frozen]
start = "$release/saluda_sme.def"
keep = ["ports", "pin_order"]
reason = "releases 3.0 and 3.2 keep release 2.1's ports and the edge and order of its pins; the outline and the pin positions change with the outline sized at 62% at the RTL freeze of release 3.0"

# TARGETS
# The outline frozen at the RTL freeze of release 3.0 (490 rows of 6242 sites of core), which release 3.2 keeps.
[[goal]]
figure = "die_width_um"
min = 3036.38
max = 3036.58

[[goal]]
figure = "die_height_um"
min = 1897.46
max = 1897.66

# As in release 3.1's configuration, setup in func keeps at least 0.20 ns, so that a new run gives up no margin.
[[goal]]
figure = "setup_func_slow_margin_ns"
value = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

# The chip's own clock tree can read hold inside the block a few ps worse than the block alone.
[[goal]]
figure = "hold_func_fast_margin_ns"
value = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "hold_shift_fast_margin_ns"
value = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.020
