# ============================================================
# read_handoff.tcl  Read each hand-off view back
# ============================================================

source flow/config.tcl

set check    $::env(VIEW_CHECK)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc finish {} {
    puts "read_handoff: $::check, $::failures failures"
    exit [expr {$::failures > 0}]
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        result 0 "view $path exists"
        finish
    }
}

array set corner_lib [list ss $lib_slow tt $lib_typical ff $lib_fast]

# ============================================================
# Abstract and netlist, by the placer
# ============================================================

if {$check eq "layout"} {
    need_file $view_dir/$design_top.lef
    need_file $view_dir/$design_top.v

    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_lef $view_dir/$design_top.lef
    set db [ord::get_db]
    set abstract ""
    foreach library [$db getLibs] {
        set master [$library findMaster $design_top]
        if {$master ne "NULL"} {
            set abstract $master
        }
    }
    if {$abstract eq ""} {
        result 0 "abstract $design_top found in the LEF"
        finish
    }

    # Pin names and sides of the abstract
    set dbu [$db getDbuPerMicron]
    set width  [expr {[$abstract getWidth] / double($dbu)}]
    set height [expr {[$abstract getHeight] / double($dbu)}]
    puts [format "abstract %s  %.2f x %.2f um" $design_top $width $height]
    set lef_pins {}
    array set sides {north 0 south 0 east 0 west 0 power 0}
    foreach mterm [$abstract getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr sides(power)
            continue
        }
        lappend lef_pins [$mterm getName]
        set box [$mterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set gaps [list [expr {$height - $y}] north $y south [expr {$width - $x}] east $x west]
        set nearest [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
        incr sides($nearest)
    }
    puts "abstract pins by side: north $sides(north), south $sides(south), east $sides(east), west $sides(west), supply $sides(power)"

    set obstruction_layers {}
    foreach box [$abstract getObstructions] {
        lappend obstruction_layers [[$box getTechLayer] getName]
    }
    set obstruction_layers [lsort -unique $obstruction_layers]
    puts "abstract obstructions on: $obstruction_layers"
    result [expr {"met5" ni $obstruction_layers}] "met5 carries only the power pins"
    foreach layer {met1 met2 met3 met4} {
        result [expr {$layer in $obstruction_layers}] "$layer is closed in the abstract"
    }

    # Netlist linked against the cell views
    read_verilog $view_dir/$design_top.v
    link_design $design_top
    set block [ord::get_db_block]
    set net_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend net_pins [$bterm getName]
    }
    puts "netlist $design_top: [llength [$block getInsts]] instances, [llength $net_pins] signal ports"
    result [expr {[lsort $lef_pins] eq [lsort $net_pins]}] \
        "abstract and netlist have the same [llength $net_pins] signal pins"

    # One-instance top for the timing model check
    array set width_of {}
    array set direction_of {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set base $name
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        if {![info exists width_of($base)] || $bit + 1 > $width_of($base)} {
            set width_of($base) [expr {$bit + 1}]
        }
        set direction_of($base) [string tolower [$bterm getIoType]]
    }
    set ports [lsort [array names width_of]]
    set output [open $work_dir/handoff_top.v w]
    puts $output "module handoff_top ([join $ports {, }]);"
    foreach port $ports {
        set range [expr {$width_of($port) > 0 ? "\[[expr {$width_of($port) - 1}]:0\] " : ""}]
        puts $output "    $direction_of($port) $range$port;"
    }
    set connections [lmap port $ports { format ".%s(%s)" $port $port }]
    puts $output "    $design_top u_block ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
    finish
}

# ============================================================
# Netlist, parasitics and constraints, by the timer
# ============================================================

if {$check eq "timing"} {
    set mode   $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    need_file $view_dir/$design_top.v
    need_file $view_dir/${design_top}_$corner.spef
    need_file $view_dir/${design_top}_$mode.sdc

    read_liberty $corner_lib($corner)
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_verilog $view_dir/$design_top.v
    link_design $design_top
    read_spef $view_dir/${design_top}_$corner.spef
    read_sdc $view_dir/${design_top}_$mode.sdc

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "slack %-5s %-2s  setup %8.3f ns  hold %8.3f ns" $mode $corner $setup $hold]
    result [expr {$hold >= 0.0}] "hold met in $mode at $corner"
    if {$corner eq "ss"} {
        result [expr {$setup >= 0.0}] "setup met in $mode at $corner"
    }

    # Worst port path of each interface against its budget
    set groups {
        rx_in   {rx_valid rx_sample_i[*] rx_sample_q[*] rx_soft[*]}         {}
        rx_out  {}                                                          {rx_clean_valid rx_clean_i[*] rx_clean_q[*]}
        tx_out  {}                                                          {tx_valid tx_symbol[*] tx_seg_sync tx_field_sync}
        cfg_in  {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready} {}
        cfg_out {}                                                          {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}
        scan_in {scan_in[*] scan_en}                                        {}
        scan_out {}                                                         {scan_out[*]}
    }
    foreach {group from to} $groups {
        set slack {}
        foreach delay {max min} {
            set options [list -path_delay $delay -group_path_count 1]
            if {$from ne ""} {
                lappend options -from [get_ports $from]
            }
            if {$to ne ""} {
                lappend options -to [get_ports $to]
            }
            set paths [find_timing_paths {*}$options]
            if {[llength $paths] == 0} {
                lappend slack "   untimed"
                continue
            }
            # One path comes back for each path group that the ports
            # reach, so the worst of them is taken.
            set value [get_property [lindex $paths 0] slack]
            foreach path $paths {
                set value [expr {min($value, [get_property $path slack])}]
            }
            lappend slack [format %10.3f $value]
            result [expr {$value >= 0.0}] "$group $delay slack in $mode at $corner"
        }
        puts [format "port %-8s %-5s %-2s  setup %s ns  hold %s ns" $group $mode $corner {*}$slack]
    }
    finish
}

# ============================================================
# Timing model, by the timer on a one-instance top
# ============================================================

if {$check eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    need_file $view_dir/${design_top}_$corner.lib
    need_file $work_dir/handoff_top.v

    read_liberty $view_dir/${design_top}_$corner.lib
    read_verilog $work_dir/handoff_top.v
    link_design handoff_top

    set cell [get_cells u_block]
    set lib_cell [get_lib_cells */$design_top]
    set pins [llength [get_pins -of_objects $cell]]
    set arcs [llength [get_timing_edges -of_objects $cell]]
    puts "model ${design_top}_$corner: $pins pins, $arcs timing arcs on u_block"
    result [expr {$pins > 0 && $arcs > 0}] "timing model of $corner links with pins and arcs"
    finish
}

result 0 "known check $check"
finish
