# ============================================================
# report_eco_paths.tcl  Worst paths through the ECO's spare cells
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [list $lib_slow $lib_fast] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

# ============================================================
# Scenes
# ============================================================

set sram_lib_names {}
foreach lib $sram_libs {
    lappend sram_lib_names [file rootname [file tail $lib]]_lib
}
foreach corner {ss ff} {
    read_spef -name $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc -mode func constraints/${design_top}_func.sdc
define_scene func_ss -mode func -liberty [list sky130_fd_sc_hd__ss_100C_1v60 {*}$sram_lib_names] -spef ss
define_scene func_ff -mode func -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 {*}$sram_lib_names] -spef ff
set_mode func
set_propagated_clock [all_clocks]

# ============================================================
# Paths through each used cell
# ============================================================

# A flop's paths are those that end at its data pin and those that
# start at its clock pin; a gate's are those through its output.
proc worst {side scene through} {
    set paths {}
    foreach {kind pin} $through {
        set paths [concat $paths [find_timing_paths $kind [get_pins $pin] -path_delay $side -scenes $scene \
                                      -group_path_count 1]]
    }
    set best ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
    }
    if {$best eq ""} {
        error "report_eco_paths: no $side path through $through"
    }
    return $best
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/eco_paths.rpt w]
set cells [open $build_dir/eco_cells.txt]
set line_format "%-22s %9s %9s  %s"
puts $report [format $line_format cell setup_ss hold_ff "worst setup path (start -> end)"]
foreach line [split [string trim [read $cells]] "\n"] {
    set name [lindex $line 0]
    set master [lindex $line 1]
    if {[string match *dfrtp* $master]} {
        set through [list -to $name/D -from $name/CLK]
    } elseif {[string match *buf* $master] || [string match *mux2* $master]} {
        set through [list -through $name/X]
    } else {
        set through [list -through $name/Y]
    }
    set setup [worst max func_ss $through]
    set hold  [worst min func_ff $through]
    puts $report [format $line_format $name [format %.3f [lindex $setup 0]] [format %.3f [lindex $hold 0]] \
                      "[lindex $setup 1] -> [lindex $setup 2]"]
    foreach {label path_end} [list setup $setup hold $hold] {
        report_checks -path_delay [expr {$label eq "setup" ? "max" : "min"}] \
            -scenes [expr {$label eq "setup" ? "func_ss" : "func_ff"}] \
            -from [lindex $path_end 1] -to [lindex $path_end 2] -digits 3 >> $build_dir/reports/eco_paths_detail.rpt
    }
}
close $cells
close $report
puts [read [open $build_dir/reports/eco_paths.rpt]]
puts "report_eco_paths: done"
