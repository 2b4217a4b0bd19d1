# expect: gen_spare\[0\].u_spare.u_register_0/CLK is behind a held clock gate but has a clock arrival
# The spare gate keeps its tied enable, but its scan enable is moved to a live enable, so its clock passes in func.
set spare [$block findInst {gen_spare\[0\].u_spare.u_gate.u_cell}]
set live [$block findInst u_fit.u_gate_sums.u_cell]
set scan_enable [$spare findITerm SCE]
$spare setDoNotTouch 0
[$scan_enable getNet] setDoNotTouch 0
$scan_enable disconnect
$scan_enable connect [[$live findITerm GATE] getNet]
