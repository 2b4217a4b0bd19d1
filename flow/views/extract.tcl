source flow/views/views.tcl

set rc $::env(VIEW_RC)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $db_dir/$top.odb

# PARASITICS
extract_parasitics -ext_model_file $view_dir/rc/$rc.rules
write_spef $view_dir/${top}_rc$rc.spef
