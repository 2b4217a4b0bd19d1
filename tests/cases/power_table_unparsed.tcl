# expect: power table: FAIL,
# expect: power_table_unparsed.tcl:5: unparsed line: set "::so::activity(u_fit.u_clock_gate.u_cell.GATE)" {0}
set "::so::activity(clk)" {2.15982e+08 0.499998}
set "::so::activity(u_fit.u_clock_gate.u_cell.CLK)" {2.15982e+08 0.499998}
set "::so::activity(u_fit.u_clock_gate.u_cell.GATE)" {0}
set "::so::activity(u_fit.u_clock_gate.u_cell.GCLK)" {2.15982e+08 0.499998}
