# ============================================================
# finish.tcl  Final database, netlist and reports
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set_thread_count $thread_count

set source_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_eco"}]
set report_dir   $build_dir/reports
file mkdir $report_dir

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

read_db $build_dir/$source_stage.odb

# ============================================================
# Final views
# ============================================================

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# ============================================================
# Layout checks
# ============================================================

check_placement -verbose
set antenna_count [check_antennas -report_file $report_dir/6_antenna.rpt]
detailed_route -check_only -output_drc $report_dir/6_drc.rpt
report_design_area
puts "finish: $antenna_count antenna violations"
