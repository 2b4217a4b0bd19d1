rtl/sme_clock_gate.sv
rtl/sme_sram_1024x64.sv
tests/cut_write/cut_write_tb.sv
