# expect: clocks slow clk: FAIL, clock gate u_fit.u_gate_sums.u_cell reaches no sink
set gate [$block findInst u_fit.u_gate_sums.u_cell]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}
