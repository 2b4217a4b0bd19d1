# DESIGN
set top saluda_sme
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set thread_count 8

# The views are the flow platform's copies of the kit, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set calibration_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set memory_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $platform/lef/$calibration_macro.lef $platform/lef/$memory_macro.lef]

# CORNERS
set corners {slow fast}
set corner_libs(slow) [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/${calibration_macro}_slow_1p08V_125C.lib \
    $platform/lib/${memory_macro}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/${calibration_macro}_fast_1p32V_m55C.lib \
    $platform/lib/${memory_macro}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# MODES
set mode_sdc(func) constraints/func.sdc
set mode_sdc(shift) constraints/shift.sdc

# FLOORPLAN
set target_utilization 0.62   ;# scan netlist and macros over the core
set frozen_rows 490           ;# outline frozen at the RTL freeze of release 3.0
set frozen_sites 6242
set die_aspect 1.6            ;# width over height
set core_margin 20.0
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set macro_halo 20.0
set macro_gap 20.0            ;# between the macros of a calibration pair
set stack_channel 80.0        ;# pin channel between stacked macros
set stack_spacing 120.0       ;# between the north calibration pair and the projection stack

# SCAN
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# POWER GRID
set rail_width 0.44
set stripe_layer Metal5
set stripe_width 2.0
set stripe_pitch 75.6           ;# twenty rows, each net
set supply_stripe_layer TopMetal1
set supply_stripe_width 5.0
set supply_stripe_pitch 75.6
set rail_via_columns 4
set macro_stripe_width 2.2
set macro_stripe_pitch 37.8

# PLACEMENT
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.66
set place_seed 1                ;# the placer's draw; 1 is its default, which every release used
if {[info exists ::env(PLACE_SEED)]} { set place_seed $::env(PLACE_SEED) }
set timing_driven 1
set routability_driven 1
set mouth_depth 100.0           ;# strip east of the projection stack's channel mouths
set mouth_density 50            ;# percent of the strip's rows that cells may take, where it is partial
set mouth_step incremental      ;# none, placement or incremental (partial), legalize (no cells)
if {[info exists ::env(MOUTH_STEP)]} { set mouth_step $::env(MOUTH_STEP) }
set gate_split_reach 50.0       ;# a gate group whose middle is this far from every register is split
set unit_regions none           ;# a plan in flow/regions, or none
if {[info exists ::env(UNIT_REGIONS)]} { set unit_regions $::env(UNIT_REGIONS) }
set region_release_overflow 0.0 ;# placement overflow at which the regions end; 0: they hold to the end, in one step
if {[info exists ::env(REGION_RELEASE)]} { set region_release_overflow $::env(REGION_RELEASE) }
set region_channel 30.0        ;# left free between neighbouring unit regions
set lane_gap 40.0              ;# calibration read registers between a macro's halo and its lanes
set lane_depth 120.0
set pager_depth 250.0          ;# pager and projection logic under the projection stack
set average_depth 200.0        ;# rows over and beside the average stack left to its logic
set output_depth 120.0         ;# output logic strip along the east edge
set column_sum_width 380.0     ;# column sum at the west end of the band
set input_depth 280.0          ;# input path over the south calibration pair
set input_reach 1000.0         ;# input path in front of the in_data pins
set input_packed_reach 547.0   ;# the same, packed to about 84%
set ingress_reach 120.0        ;# the ingress alone in front of the in_data pins
set spike_width 620.0          ;# spike table box, packed to about 84%
set spike_height 895.0
set divider_unit_side 215.0    ;# box of one divider unit

# CLOCK TREE
set clock_tree_style single     ;# single call, or trunk: the gated trees first, then the trunk
if {[info exists ::env(CLOCK_TREE)]} { set clock_tree_style $::env(CLOCK_TREE) }
set cluster_size 8              ;# the libraries' fanout limit
# The tree's cells are named in full. Left to itself, the tree builder took inverters and buffers without regions
# but buffers alone with them, which cost a region plan 0.3 to 0.7 mW. With the list, the placement without regions
# gets the same tree as before.
set clock_tree_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set max_skew 0.2
set clock_gate_cell sg13g2_slgcp_1
set macro_clock_pin A_CLK
set macro_clock_buffer sg13g2_buf_2

# TIMING REPAIR
set setup_margin 0.0
set hold_margin 0.1
set route_setup_margin 0.2      ;# sign-off's slow corner takes 11% more wire capacitance than the extraction here

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# PROCEDURES
proc read_libraries {} {
    global tech_lef cell_lef macro_lefs corners corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

# Both modes are timed in one session, so that a repair in one mode does not break the other.
proc read_modes {} {
    global mode_sdc corners corner_libs
    set_mode func
    read_sdc $mode_sdc(func)
    read_sdc -mode shift $mode_sdc(shift)
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty $corner_libs($corner)
    }
    set_mode func
}

# Port budgets follow the clock tree once it is built, so the constraints are read with the tree in place.
proc read_stage {stage {mode func}} {
    global build_dir top mode_sdc platform thread_count
    set_thread_count $thread_count
    read_libraries
    read_db $build_dir/$stage/$top.odb
    set ::clock_tree_built [expr {$stage in {cts route hold reroute final}}]
    if {$mode eq "both"} {
        read_modes
    } else {
        read_sdc $mode_sdc($mode)
    }
    source $platform/setRC.tcl
}

proc write_stage {stage} {
    global build_dir top
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$top.odb
    write_def $build_dir/$stage/$top.def
}
