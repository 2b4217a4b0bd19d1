lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
set top saluda_sme
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8
file mkdir $out_dir

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
# Registers keep their names and polarity so that the equivalence check and the scan swap pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates whose enable is constant in some mode would otherwise be dissolved.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Spare cells have tied inputs and open outputs, and would otherwise be removed.
set_dont_touch [get_cells -hierarchical gen_spare*]

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# CELL COUNTS
set cells 0
set logic_cells 0
set flops 0
set area 0.0
set macro_area 0.0
set usage [open $out_dir/cell_usage.txt]
while {[gets $usage line] >= 0} {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell_area cell]} continue
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match RM_IHPSG13_* $cell]} {
        set macro_area [expr {$macro_area + $cell_area}]
    }
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_tie* $cell]} {
        incr logic_cells $count
    }
    if {[string match sg13g2_*df* $cell]} {
        incr flops $count
    }
}
close $usage
set counts [open $out_dir/cell_counts.txt w]
puts $counts "cells $cells"
puts $counts "cells_without_buffers_and_ties $logic_cells"
puts $counts "flops $flops"
puts $counts [format "area_um2 %.1f" $area]
puts $counts [format "standard_cell_area_um2 %.1f" [expr {$area - $macro_area}]]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
close $counts
