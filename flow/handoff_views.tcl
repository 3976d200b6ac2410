# ============================================================
# handoff_views.tcl  Abstract and timing view of the block
# ============================================================

source flow/config.tcl
set_thread_count $thread_count

set corner   $::env(VIEW_CORNER)
set out_dir  $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $out_dir $work_dir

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

# ============================================================
# Model constraints
# ============================================================

# The resolved functional SDC without its driving cells. A driving
# cell on a port would be counted into every arc of the model, and the
# chip level adds its own driver in front of the pin.
set input [open $out_dir/${design_top}_func.sdc]
set text [string map [list "\\\n" " "] [read $input]]
close $input

set model_sdc $work_dir/model_$corner.sdc
set output [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $output $line
    }
}
close $output

read_sdc $model_sdc

# ============================================================
# Views
# ============================================================

write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib

if {$corner ne "tt"} {
    exit
}

# Every routing layer in use is closed over the die, and the met5 cover
# is then taken out again, so that met5 shows only the power pins.
set abstract $work_dir/$design_top.lef
write_abstract_lef -bloat_occupied_layers $abstract

set input [open $abstract]
set lines [split [read $input] \n]
close $input

set output [open $out_dir/$design_top.lef w]
set in_obstruction 0
set skip 0
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
        set in_obstruction 0
        set skip 0
    } elseif {$in_obstruction && [string match "LAYER *" $words]} {
        set skip [string match "LAYER met5 *" $words]
    }
    if {!$skip} {
        puts $output $line
    }
}
close $output
