# ============================================================
# place.tcl  Port buffers, global placement and repair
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
read_liberty $lib_slow
foreach lib $sram_libs {
    read_liberty $lib
}

read_db $build_dir/1_floorplan.odb
read_sdc $::env(FLOW_SDC)

set_wire_rc -signal -layer $signal_rc_layer
set_wire_rc -clock  -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ============================================================
# Port buffers
# ============================================================

buffer_ports -inputs -outputs

# ============================================================
# Global placement
# ============================================================

# Placement is not driven by timing. With timing weights the paths into
# the canceller's coefficient entries came out about 1 ns short at
# global route all the same, and their repair then resized some 5,400
# cells where an untimed placement needed about 600 (0.27 points of
# utilization).
global_placement -density $place_density \
    -routability_driven -pad_left $cell_pad -pad_right $cell_pad

# ============================================================
# Scan chains
# ============================================================

source flow/scan_stitch.tcl

# The constraints are read again so that exceptions on the lock-up
# latches, which did not exist before, find them.
read_sdc $::env(FLOW_SDC)

# ============================================================
# Reset trees and spare cells
# ============================================================

source flow/reset_tree.tcl
source flow/spare_cells.tcl

# ============================================================
# Repair and legalization
# ============================================================

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options

# Timing repair can leave a few slews over the limit
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# ============================================================
# Results
# ============================================================

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v
