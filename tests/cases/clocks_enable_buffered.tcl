# expect: clocks slow clk: FAIL, u_segmenter.
# expect: has no clock arrival
# The gate's enable is held low through a buffer, not straight from the tie cell, so its registers are not held.
set gate [$block findInst u_segmenter.u_gate_control.u_cell]
set tie [odb::dbInst_create $block [[$block getDb] findMaster sg13g2_tielo] case_tie]
set buffer [odb::dbInst_create $block [[$block getDb] findMaster sg13g2_buf_1] case_buffer]
set low [odb::dbNet_create $block case_low]
set enable [odb::dbNet_create $block case_enable]
[$tie findITerm L_LO] connect $low
[$buffer findITerm A] connect $low
[$buffer findITerm X] connect $enable
[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect $enable
