kind = "block"
kit = "ihp-sg13g2"
cells = 105000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 7000000

# OUTLINE
# From release 3.0 the outline is sized again, at the RTL freeze of that release, for 62% starting utilization of
# its netlist, with the spike table depth set nearest 105,000 cells. Every 62% outline of a netlist of that size
# falls inside this range; the project's floorplan check holds the utilization itself, and the project's
# configuration holds the exact outline once it is frozen.
[[goal]]
figure = "recovered_die_area_um2"
value = "die_area_um2"
min = 5450000
max = 5950000

# The outline frozen at the RTL freeze of release 3.0 (3036.48 x 1897.56 um), which later changes of that release
# keep.
[[goal]]
figure = "frozen_die_width_um"
value = "die_width_um"
min = 3036.38
max = 3036.58

[[goal]]
figure = "frozen_die_height_um"
value = "die_height_um"
min = 1897.46
max = 1897.66

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62

[[goal]]
figure = "bench_cycles_per_shot"
max = 1040

[[goal]]
figure = "bench_latency_cycles"
max = 13

# POWER
# Judged on the workload run at the slow corner, where the targets stand. From release 2.1 the block keeps
# 2.0's function at no more than 35 mW on that run (release 2.0: 41.57 mW).
[power]
workload = "test=workload"
corner = "slow_1p08V_125C"

[[goal]]
figure = "power_mw"
max = 35.0
