# ============================================================
# handoff_views.tcl  Abstract and timing view of the block
# ============================================================

source flow/config.tcl
set_thread_count $thread_count

set corner   $::env(VIEW_CORNER)
set out_dir  $::env(VIEW_DIR)
file mkdir $out_dir

# ============================================================
# Design
# ============================================================

# One corner a session. With several corners loaded, a timing model
# takes the slow clock-to-output at the fast corner too.
array set corner_lib [list ss $lib_slow tt $lib_typical ff $lib_fast]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $corner_lib($corner)
foreach lib $sram_libs {
    read_liberty $lib
}

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/${design_top}_func.sdc
set_propagated_clock [all_clocks]

# ============================================================
# Views
# ============================================================

write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib

if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
}
