# ============================================================
# eco.tcl  Antenna and hold fixes on the routed layout
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set_thread_count $thread_count

set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "4_route"}]
set hold_margin  0.05
set delay_master sky130_fd_sc_hd__dlygate4sd3_1
set eco_rounds   3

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

set sram_lib_names {}
foreach lib $sram_libs {
    lappend sram_lib_names [file rootname [file tail $lib]]_lib
}
set ::clock_tree_built 1
read_sdc -mode func  constraints/${design_top}_func.sdc
read_sdc -mode shift constraints/${design_top}_shift.sdc
foreach mode {func shift} {
    foreach {corner library} {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} {
        define_scene ${mode}_$corner -mode $mode -liberty [list $library {*}$sram_lib_names]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set scenes {func_ss func_tt func_ff shift_ss shift_tt shift_ff}

set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_extraction_rules_file $rcx_rules.max.calibre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================
# Hold endpoints
# ============================================================

# Endpoints below the margin at any scene, from the routed wires. Each
# RC corner is extracted with its own rules and read into the scenes
# of that corner.
# Each extraction replaces the parasitics of every scene, so all three
# are written first and then read back into their own scenes.
proc extract_corners {} {
    foreach {corner rc} {ss max tt nom ff min} {
        set_extraction_rules_file $::rcx_rules.$rc.calibre
        extract_parasitics -for_timing
        write_spef $::build_dir/5_eco_$corner.spef
    }
    foreach corner {ss tt ff} {
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $::build_dir/5_eco_$corner.spef
        }
    }
}

proc hold_endpoints {} {
    extract_corners
    set found {}
    foreach scene $::scenes {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $::hold_margin] {
            dict set found [get_full_name [$path_end pin]] 1
        }
    }
    dict keys $found
}

# Only new cells and those in movable move: the rest is locked while
# they are legalized. Returns the new cells.
proc place_new_cells {before {movable {}}} {
    set known [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
    foreach name $movable {
        dict unset known $name
    }
    set added {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend added [$inst getName]
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $added
}

# The touched nets lose their wires and are routed again
proc route_again {touched} {
    set block [ord::get_db_block]
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 1
}

remove_fillers
set_dont_touch [get_cells clock_*]

# ============================================================
# Antenna buffers
# ============================================================

# The open antenna checker, which reads the platform's views as
# sign-off does, fails a few long met4 nets that the router's own
# check passes. A diode beside the pin raised the allowed ratio by
# only 6%, so each listed pin gets a buf_8 beside it instead: the long
# wire then ends on its gate, 4.7 times the area of a buf_2 input.
set shield_master sky130_fd_sc_hd__buf_8
set antenna_list [expr {[info exists ::env(ECO_ANTENNA_PINS)] ? $::env(ECO_ANTENNA_PINS) : ""}]
set antenna_pins {}
if {$antenna_list ne "" && [file exists $antenna_list]} {
    set input [open $antenna_list]
    set antenna_pins [split [string trim [read $input]] \n]
    close $input
}

# Names in the checker's report keep the escapes of the DEF
proc find_cell {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    return $inst
}

set shields {}
if {[llength $antenna_pins]} {
    global_route -start_incremental
    set before [lmap inst [$block getInsts] {$inst getName}]
    set touched {}
    foreach line $antenna_pins {
        lassign $line net_name cell_name pin_name
        set cell [find_cell $block $cell_name]
        if {$cell eq "NULL"} {
            puts "eco: antenna pin $cell_name/$pin_name not found"
            continue
        }
        # The buffer goes to the pin itself. At an SRAM's origin, far
        # from its address pin, it left 0.8 mm of met4 on the pin's side.
        set iterm [$cell findITerm $pin_name]
        set old_net [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell $shield_master -load_pins [get_pins [$cell getName]/$pin_name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name antenna_eco -net_name antenna_eco_net
        lappend touched [$old_net getName] [[$iterm getNet] getName]
    }
    set shields [place_new_cells $before]
    route_again $touched
}
puts "eco: [llength $shields] antenna buffers added"

# ============================================================
# Clock pins
# ============================================================

# The clock plan bounds clock pin slew at 150 ps at tt. A leaf buffer
# placed far from the one SRAM it drives, or a ring leaf whose single
# bit runs across seven positions far apart, can reach that bound, so
# each leaf with a register or macro clock pin over its bound at the
# slowest scene becomes a clkbuf_16. At ss the slew is about 1.6 times
# that at tt. Macro pins are bound tighter, since a lone SRAM pin far
# from its leaf sees the wire's full delay.
set macro_slew_bound  0.20
set leaf_slew_bound   0.22
set strong_clock sky130_fd_sc_hd__clkbuf_16

extract_corners
set resized {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_leaf_* $name] || [string match clock_leaf_driver_* $name]} continue
    if {[[$inst getMaster] getName] eq $strong_clock} continue
    set net [[$inst findITerm X] getNet]
    set worst 0.0
    set over 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        set bound [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_slew_bound : $leaf_slew_bound}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $bound} {
            set over 1
        }
    }
    if {!$over} continue
    puts "eco: [format %.3f $worst] ns below $name, to $strong_clock"
    lappend resized $name
    lappend touched [$net getName] [[[$inst findITerm A] getNet] getName]
}
if {[llength $resized]} {
    global_route -start_incremental
    set before [lmap inst [$block getInsts] {$inst getName}]
    foreach name $resized {
        set inst [find_cell $block $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells $name] $strong_clock
        $inst setDoNotTouch $kept
    }
    place_new_cells $before $resized
    route_again $touched
}
puts "eco: [llength $resized] clock leaves resized"

# ============================================================
# Slew on the routed wires
# ============================================================

# Repair before detailed routing sees estimated wires only, and a few
# long nets into SRAM address pins come out slower once extracted
# (0.546 ns against the 0.5 ns limit at ss). The driver of each pin over
# slew_limit in any scene is replaced by the same cell of at least twice
# the drive, or by the strongest larger one where no such cell may be
# used: a buf_8 repeater of the core reset tree reached 0.550 ns with
# buf_16 kept out. The bound sits 10% under the limit, because
# sign-off's own extraction reads about 2% higher, and it replaces the
# SDC's limit for the rest of this stage, which writes no constraints.
set slew_limit 0.45

proc stronger_master {name} {
    if {![regexp {^(.*_)([0-9]+)$} $name -> family size]} {
        return ""
    }
    set larger ""
    foreach candidate {2 3 4 6 8 12 16} {
        if {$candidate <= $size} continue
        set master ${family}$candidate
        if {[[ord::get_db] findMaster $master] eq "NULL"} continue
        set excluded 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $master]} {
                set excluded 1
            }
        }
        if {$excluded} continue
        if {$candidate >= 2 * $size} {
            return $master
        }
        set larger $master
    }
    return $larger
}

foreach mode {func shift} {
    set_mode $mode
    set_max_transition $slew_limit [current_design]
}
set slew_rounds 3
set slew_resized 0
for {set round 0} {$round < $slew_rounds} {incr round} {
    extract_corners
    with_output_to_variable slew_report {report_check_types -max_slew -violators}
    set resized {}
    set touched {}
    foreach line [split $slew_report \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
        set slew [format %.3f [get_property [get_pins $pin_name] slew_max]]
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
        if {![llength $driver]} {
            puts "eco: $pin_name at $slew ns, driven by a port"
            continue
        }
        set driver_cell [get_cells -of_objects $driver]
        # A larger flop found no free site in a full row and was left
        # overlapping its neighbour, so registers keep their size.
        if {[get_property $driver_cell is_sequential]} {
            puts "eco: $pin_name at $slew ns, register [get_full_name $driver_cell] kept"
            continue
        }
        set master [stronger_master [get_property $driver_cell ref_name]]
        if {$master eq ""} {
            puts "eco: $pin_name at $slew ns, no stronger cell for [get_full_name $driver_cell]"
            continue
        }
        puts "eco: slew round $round, $pin_name at $slew ns, [get_full_name $driver_cell] to $master"
        dict set resized [get_full_name $driver_cell] $master
        foreach net [get_nets -of_objects [get_pins -of_objects $driver_cell]] {
            lappend touched [get_full_name $net]
        }
    }
    if {![dict size $resized]} break

    global_route -start_incremental
    set before [lmap inst [$block getInsts] {$inst getName}]
    # Clock cells of the trunk and leaves are dont_touch, which is
    # lifted while their master changes.
    dict for {name master} $resized {
        set inst [find_cell $block $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells $name] $master
        $inst setDoNotTouch $kept
    }
    place_new_cells $before [dict keys $resized]
    route_again $touched
    incr slew_resized [dict size $resized]
}
puts "eco: $slew_resized drivers resized for slew"

# ============================================================
# Setup on the extracted wires
# ============================================================

# Repair before detailed routing sees global routes only, and a few
# paths into the canceller's coefficient registers came out 0.28 ns
# short once extracted. The failing paths' cells are resized, never
# buffered, so no new cell needs room, and each resized cell's nets
# are routed again.
set setup_rounds 2
set setup_resized 0
for {set round 0} {$round < $setup_rounds} {incr round} {
    extract_corners
    if {[sta::worst_slack -max] >= 0.0} break

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -sequence size {*}$repair_setup_options
    set resized {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $name
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend touched [$net getName]
                }
            }
        }
    }
    puts "eco: setup round $round, worst [format %.3f [sta::worst_slack -max]] ns, [llength $resized] cells resized"
    if {![llength $resized]} {
        global_route -end_incremental
        break
    }
    place_new_cells [dict keys $masters] $resized
    route_again $touched
    incr setup_resized [llength $resized]
}
puts "eco: $setup_resized cells resized for setup"

# ============================================================
# Delay cells
# ============================================================

set added {}
for {set round 0} {$round < $eco_rounds} {incr round} {
    set endpoints [hold_endpoints]
    puts "eco: round $round, [llength $endpoints] hold endpoints under $hold_margin ns"
    if {![llength $endpoints]} break

    global_route -start_incremental
    set before [lmap inst [$block getInsts] {$inst getName}]
    set touched {}
    foreach name $endpoints {
        set pin [get_pins $name]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            puts "eco: $name is a port, left alone"
            continue
        }
        set old_net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $delay_master -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_eco -net_name hold_eco_net
        lappend touched [$old_net getName] [[$iterm getNet] getName]
    }
    lappend added {*}[place_new_cells $before]
    route_again $touched
}
puts "eco: [llength $added] delay cells added"

# ============================================================
# Fill and results
# ============================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_eco_antenna.rpt
detailed_route -check_only -output_drc $build_dir/reports/5_eco_drc.rpt

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
