# ============================================================
# route.tcl  Global route, antennas, detailed route and fill
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set_thread_count $thread_count

# ============================================================
# Design
# ============================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [list $lib_slow $lib_typical $lib_fast] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}

read_db $build_dir/3_cts.odb

set sram_lib_names {}
foreach lib $sram_libs {
    lappend sram_lib_names [file rootname [file tail $lib]]_lib
}
set ::clock_tree_built 1
read_sdc -mode func  constraints/${design_top}_func.sdc
read_sdc -mode shift constraints/${design_top}_shift.sdc
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [list sky130_fd_sc_hd__ss_100C_1v60 {*}$sram_lib_names]
    define_scene ${mode}_ff -mode $mode -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 {*}$sram_lib_names]
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Estimates follow the kit's extraction rules for the slow corner
# (largest RC). A layer's own values from the LEF made the routed
# clock trunk look 30% faster than it extracts.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_extraction_rules_file $rcx_rules.max.calibre
set_dont_use $dont_use_cells

# ============================================================
# Global route
# ============================================================

# met5 carries power only, and clock nets above the registers keep
# to met3 and met4. met1 loses most to the cell pins and rails, met4
# least, and the adjustments follow that order.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10

set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/4_congestion.rpt -verbose

# ============================================================
# Repair on global routes
# ============================================================

set hold_margin 0.10

# Setup is repaired with a margin here, because the global routes read
# more slack than the extracted layout: a path into the canceller's
# coefficient rings that repair left met came out 0.036 ns short. With
# 0.15 ns, the repair's finishing step resized 4,800 cells of the
# coefficient store's layout to lift ends that already met by 0.08 ns
# (0.26 points of utilization), so the margin is 0.10 ns.
set route_setup_margin 0.10

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin

# scan_en is a constant in both modes, so repair leaves the slew of its
# tree alone, while sign-off holds it to the limit all the same (185
# pins up to 1.09 ns at the slow corner). The tree is repaired once
# more with the case analysis lifted in the shift mode, whose
# constraints are then read again.
set_mode shift
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc -mode shift constraints/${design_top}_shift.sdc
set_propagated_clock [all_clocks]

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ============================================================
# Antennas
# ============================================================

# The SRAM views carry a gate area on every input, so nets into the
# macros are protected here too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
check_antennas -report_file $report_dir/4_antenna_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/4_global.odb

# ============================================================
# Detailed route
# ============================================================

detailed_route -output_drc $report_dir/4_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 1

# ============================================================
# Fill
# ============================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $report_dir/4_antenna.rpt

write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def
