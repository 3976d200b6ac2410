# ============================================================
# handoff_sdc.tcl  Resolved constraints of one mode
# ============================================================

source flow/config.tcl
set_thread_count $thread_count

set mode     $::env(VIEW_MODE)
set out_dir  $::env(VIEW_DIR)
file mkdir $out_dir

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

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_ss.spef

# ============================================================
# Constraints
# ============================================================

# The committed SDC takes its port budgets from the tree's mean arrival
# through the sign-off command's procedure file. Written out here, every budget
# is a plain delay against its reference register, at the slow corner.
set ::clock_tree_built 1
read_sdc constraints/${design_top}_$mode.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_sdc -no_timestamp -digits 4 $out_dir/${design_top}_$mode.sdc
