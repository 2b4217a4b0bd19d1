source flow/settings.tcl

read_stage reroute

check_placement -verbose

# FINAL VIEWS
file mkdir $build_dir/final
write_db $build_dir/final/$top.odb
write_def $build_dir/final/$top.def
write_verilog -remove_cells $fill_cells $build_dir/final/$top.v
write_verilog -include_pwr_gnd $build_dir/final/${top}_power.v

# SUPPLY DROP
# Each rail is fed over its TopMetal1 stripes, which are the block's pins. Cell power assumes a toggle rate of 0.2 on
# every input, where sign-off takes it from the workload.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/$top.spef
read_spef $build_dir/final/$top.spef
set_power_activity -input -activity 0.2
foreach corner $corners {
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -corner $corner -source_type STRAPS
    }
}
