# ============================================================
# final_timing.tcl  Timing of the final layout by mode and corner
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set_thread_count $thread_count

set report_dir $build_dir/reports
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
read_db $build_dir/6_final.odb

# ============================================================
# Timing by mode and corner
# ============================================================

# The parasitics of each RC corner come from the same extractor as
# sign-off's, written by scripts/extract_spef.tcl. The router's own
# extraction read about 19% more wire capacitance with the same rules,
# and 0.26 ns less setup slack at ss.
set sram_lib_names {}
foreach lib $sram_libs {
    lappend sram_lib_names [file rootname [file tail $lib]]_lib
}
foreach corner {ss tt ff} {
    read_spef -name $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc -mode func  constraints/${design_top}_func.sdc
read_sdc -mode shift constraints/${design_top}_shift.sdc
set scenes {}
foreach mode {func shift} {
    foreach {corner library} {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} {
        define_scene ${mode}_$corner -mode $mode -liberty [list $library {*}$sram_lib_names] -spef $corner
        lappend scenes ${mode}_$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}

set summary [open $report_dir/6_timing.rpt w]
puts $summary [format "%-10s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
foreach scene $scenes {
    set values {}
    foreach side {max min} {
        set worst 1e9
        set total 0.0
        foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0] {
            set slack [sta::time_sta_ui [$path_end slack]]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        if {$worst == 1e9} {
            foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
            }
        }
        lappend values $worst $total
    }
    puts $summary [format "%-10s %9.3f %10.3f %9.3f %10.3f" $scene {*}$values]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $report_dir/6_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 \
        > $report_dir/6_${scene}_hold.rpt
}
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_drv.rpt
puts [exec cat $report_dir/6_timing.rpt]
