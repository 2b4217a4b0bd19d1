# expect: clocks slow clk: FAIL, no sram sinks
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst findITerm A_CLK] disconnect }
}
