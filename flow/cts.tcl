# ============================================================
# cts.tcl  Clock trees, canceller leaves and repair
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

read_db $build_dir/2_place.odb

# Both modes are repaired together at the slow and fast corners. The
# SRAMs have a typical view only, which serves every corner.
set sram_lib_names {}
foreach lib $sram_libs {
    lappend sram_lib_names [file rootname [file tail $lib]]_lib
}
set sdc_func  constraints/${design_top}_func.sdc
set sdc_shift constraints/${design_top}_shift.sdc
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [list sky130_fd_sc_hd__ss_100C_1v60 {*}$sram_lib_names]
    define_scene ${mode}_ff -mode $mode -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 {*}$sram_lib_names]
}

# Estimates follow the kit's extraction rules for the slow corner
# (largest RC). A layer's own values from the LEF made the routed
# clock trunk look 30% faster than it extracts.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_extraction_rules_file $rcx_rules.max.calibre
set_dont_use $dont_use_cells

# ============================================================
# Guide regions
# ============================================================

# The floorplan's guide regions steer global placement only. Cells
# added from here on join no group, and the legalizer, the tree
# builder's included, would push them out of a region onto its edge,
# so the regions are removed once the registers are placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ============================================================
# Gated leaves
# ============================================================

# Every clock gate drives leaf buffers of at most leaf_size registers
# and leaf_span um, built here, so each gated branch is gate, leaf.
# The tree builder then sees a gate as a sink with a known delay
# behind it and clocks it early by that much.
#
# Leaves are clkbuf_8 of at most 20 registers. A clkbuf_16 draws twice
# the internal energy of a clkbuf_8 in every clock cycle, and release
# 1.2's leaves of 28 registers on clkbuf_16 drew 19.4 mW of the clock
# tree's 27.1 mW. A clkbuf_8 with 28 registers over 150 um left 0.19 ns
# of clock-pin slew at the typical corner, against the 0.15 ns limit.
# The canceller's ring leaves take two bits (14 registers) on the same
# cell: with four bits on clkbuf_16 they were clocked earlier than the
# clkbuf_8 leaves around them, and paths into the coefficient rings
# missed setup by 0.28 ns once extracted.
set leaf_master sky130_fd_sc_hd__clkbuf_8
set leaf_size   20
set leaf_span   150.0
set leaf_bits   2

# A gate drives its leaves itself, with no driver between. Where it
# has more than gate_leaves, or they spread over more than gate_span
# um, it is cloned, and each clone takes a part of the leaves. A gate
# with three leaves over 150 um costs about 0.48 ns at the slow
# corner, and a clkbuf_16 driver below it about 0.4 ns more.
set gate_leaves 3
set gate_span   200.0

# In the canceller, a leaf takes two bits of the window ring across
# all seven positions, so every shift hop of the ring starts and ends
# on the same leaf. The coefficient entries hold in place and are
# grouped by location like other registers.
set ring_pattern {^u_canceller\.g_lane\\?\[([0-9]+)\\?\]\.u_lane\.(window)\\?\[([0-6])\\?\]\\?\[([0-9]+)\\?\]}

# Pins are placed by the centre of their shapes, which for an SRAM is
# far from the macro's origin.
proc pin_point {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span_of {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_point $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
         [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Halves a group along its longer side until each part fits a leaf,
# in count and in span.
proc split_group {pins size span} {
    if {![llength $pins]} {
        return {}
    }
    lassign [span_of $pins] span_x span_y
    if {[llength $pins] <= 1 || ([llength $pins] <= $size && $span_x + $span_y <= $span)} {
        return [list $pins]
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed [lmap pin $pins {list [lindex [pin_point $pin] $axis] $pin}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 $half-1] $size $span] [split_group [lrange $sorted $half end] $size $span]
}

# A ring slice that is spread too far is halved by bits, so that its
# shift hops stay on one leaf, and a single bit by location.
proc split_ring {bits} {
    set pins [concat {*}[dict values $bits]]
    lassign [span_of $pins] span_x span_y
    if {$span_x + $span_y <= $::leaf_span} {
        return [list $pins]
    }
    # One bit that still spreads too far is split by location, so a few
    # of its hops cross leaves of the same gate. On clkbuf_8 a window
    # bit spread over its seven positions gave 0.23 ns of clock-pin slew
    # at tt.
    if {[dict size $bits] <= 1} {
        return [split_group $pins $::leaf_size $::leaf_span]
    }
    set keys [lsort -integer [dict keys $bits]]
    set half [expr {[llength $keys] / 2}]
    concat [split_ring [dict filter $bits script {bit pins} {expr {$bit in [lrange $keys 0 $half-1]}}]] \
           [split_ring [dict filter $bits script {bit pins} {expr {$bit in [lrange $keys $half end]}}]]
}

proc leaf_buffer {name gate_net pins {master ""}} {
    if {$master eq ""} {
        set master $::leaf_master
    }
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_point $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $leaf setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gate_net
    [$leaf findITerm X] connect $leaf_net
    foreach pin $pins {
        $pin disconnect
        $pin connect $leaf_net
    }
    lappend ::leaf_buffers $name
}

set leaf_buffers {}
set ring_leaves  0
set gate_count   0
set clone_count  0
set tips         {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} continue
    incr gate_count

    set rings {}
    set others {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} continue
        if {[regexp $ring_pattern [$load getName] -> lane ring position bit]} {
            dict lappend rings "$lane $ring [expr {$bit / $leaf_bits}]" $bit $iterm
        } else {
            lappend others $iterm
        }
    }

    dict for {key members} $rings {
        set bits {}
        foreach {bit iterm} $members {
            dict lappend bits $bit $iterm
        }
        set part 0
        foreach pins [split_ring $bits] {
            leaf_buffer clock_leaf_[join $key _]_$part $gate_net $pins
            incr ring_leaves
            incr part
        }
    }
    set index 0
    foreach group [split_group $others $leaf_size $leaf_span] {
        leaf_buffer clock_leaf_g${gate_count}_$index $gate_net $group
        incr index
    }

    set leaves {}
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend leaves $iterm
        }
    }

    # Each gate, clones included, moves to the centre of its leaves.
    set part 0
    foreach group [split_group $leaves $gate_leaves $gate_span] {
        set gate $inst
        if {$part > 0} {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$part]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block [$inst getName]_clone_${part}_gclk]
            $clone_net setSigType CLOCK
            [$gate findITerm GCLK] connect $clone_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clone_count
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [pin_point $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $gate setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $gate setPlacementStatus PLACED
        lappend tips $gate
        incr part
    }
}
# ============================================================
# Ungated leaves
# ============================================================

# Registers and SRAM clock pins on core_clk itself get leaves in the
# same way, and every group of at most gate_leaves leaves gets a driver
# in place of a gate. Every core register then sits one gate or driver
# and one leaf below the distribution. A clkbuf_4 driver is used
# because, with three leaves over 150 um, it costs 0.40 ns at the slow
# corner against 0.48 ns for the gate, where clkbuf_8 costs 0.31 ns.
set driver_master sky130_fd_sc_hd__clkbuf_4
set core_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$core_net getITerms] {
    if {![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
    }
}
set ungated_leaves {}
set index 0
foreach group [split_group $sinks $leaf_size $leaf_span] {
    leaf_buffer clock_leaf_u$index $core_net $group
    lappend ungated_leaves [[$block findInst clock_leaf_u$index] findITerm A]
    incr index
}
set driver_count 0
foreach group [split_group $ungated_leaves $gate_leaves $gate_span] {
    leaf_buffer clock_leaf_driver_$driver_count $core_net $group $driver_master
    lappend tips [$block findInst clock_leaf_driver_$driver_count]
    incr driver_count
}

puts "cts: $gate_count clock gates, $clone_count clones, $driver_count leaf drivers, [expr {[llength $leaf_buffers] - $driver_count}] leaves, $ring_leaves on canceller rings"

# ============================================================
# Trunks and distributions
# ============================================================

source flow/clock_trunk.tcl

# Leaves and leaf drivers are kept as built from here on.
foreach name $leaf_buffers {
    set_dont_touch [get_cells $name]
}

# ============================================================
# Tree
# ============================================================

# The tree builder serves only the cfg_clk tap and the ports of rx_clk
# and tx_clk. Every core register is reached by the distributions of
# clock_trunk.tcl, which stay as built.
set tree_nets $tap_nets
lappend tree_nets rx_clk tx_clk

# No clkbuf_4: as the only driver of an SRAM clock pin 220 um away it
# left 0.16 ns of slew at the typical corner.
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
    -max_skew 0.25 -max_sink_slew 0.20 -no_inverters -no_gate_clones

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# ============================================================
# Tap balance
# ============================================================

# Each region, the canceller and the cfg_clk tap end at their own time,
# the regions nearer the pin earlier. A tap (a region's hub, the
# canceller's hub or the cfg_clk tap) that ends early gets pads of the
# trunk's cell in a chain after its buffer, which is dont_touch, until the
# middle of its spread lies within one pad of the latest before
# padding, at the slow corner. A pad is added only where it fits below
# that target, so padding never raises the insertion delay. Each round
# adds the pads that the gap asks for and measures again.
#
# rx_clk and tx_clk are padded at their ports up to 2.8 ns. In shift
# mode all four clocks are one group and the reset pins reach both
# sides of each FIFO, so short rx and tx trees cost nanoseconds of
# hold cells on the reset paths, which then miss their maximum delay
# in the functional mode.
set port_tree_goal 2.80
set balance_nets [concat $tap_nets $hub_net_name $region_nets rx_clk tx_clk]

proc tap_of {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[$net getName] in $::balance_nets} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set register_taps {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set tap [tap_of $iterm]
    if {$tap ne ""} {
        dict lappend register_taps $tap $pin
    }
}

proc tap_spreads {scene} {
    set spreads {}
    dict for {tap pins} $::register_taps {
        set early 1e9
        set late -1e9
        foreach pin $pins {
            with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
            if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late]} {
                set middle [expr {($rise_early + $rise_late) / 2.0}]
                set early [expr {min($early, $middle)}]
                set late [expr {max($late, $middle)}]
            }
        }
        dict set spreads $tap [list $early $late]
    }
    return $spreads
}

set pad_delay 0.20
set pad_count 0
set pad_ends  {}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set spreads [tap_spreads func_ss]
    if {$round == 0} {
        set target -1e9
        dict for {tap spread} $spreads {
            set target [expr {max($target, [tcl::mathop::+ {*}$spread] / 2.0)}]
        }
    }
    set padded 0
    dict for {tap spread} $spreads {
        set middle [expr {[tcl::mathop::+ {*}$spread] / 2.0}]
        puts [format "cts: round %d %-28s %6.3f - %6.3f" $round $tap {*}$spread]
        set goal [expr {$tap in {rx_clk tx_clk} ? min($target, $port_tree_goal) : $target}]
        if {$goal - $middle < $pad_delay} continue
        set needed [expr {int(($goal - $middle) / $pad_delay)}]
        for {set pad 0} {$pad < $needed} {incr pad} {
            if {![dict exists $pad_ends $tap]} {
                dict set pad_ends $tap $tap
            }
            set tap_net [$block findNet [dict get $pad_ends $tap]]
            set loads {}
            foreach iterm [$tap_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            set tap_buffer [$block findInst [string range $tap 0 end-4]]
            if {$tap_buffer eq "NULL"} {
                set tap_buffer [[lindex $loads 0] getInst]
            }
            lassign [$tap_buffer getLocation] x y
            set pad_net [trunk_buffer clock_pad_$pad_count [expr {$x / double($dbu) + 4.0}] [expr {$y / double($dbu)}] $tap_net]
            # Loads that are trunk buffers are dont_touch, which
            # is lifted while they move to the pad.
            foreach iterm $loads {
                set load [$iterm getInst]
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $pad_net
                $load setDoNotTouch $kept
            }
            set_dont_touch [get_cells clock_pad_$pad_count]
            dict set pad_ends $tap [$pad_net getName]
            incr pad_count
        }
        incr padded
    }
    if {!$padded} break
    detailed_placement
}
puts "cts: $pad_count tap pads"

# ============================================================
# Tip trim
# ============================================================

# Inside a distribution, a gate or leaf driver over light leaves ends
# early, by up to 0.45 ns where a driver has one leaf of two registers.
# A tip that ends trim_delay or more before the trim target gets
# clkbuf_2 trim buffers in front of its input, beside it, one for each
# trim_delay of the gap. The target lies trim_margin below the latest
# core register, so that no trimmed tip becomes the latest once the
# layout is routed. The second round mends what the first left.
set trim_master sky130_fd_sc_hd__clkbuf_2
set trim_delay  0.18
set trim_margin 0.10
set trim_count  0

proc output_of {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$inst findITerm X]
    }
    return $output
}

proc input_of {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return $input
}

for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set tip_late {}
    set latest -1e9
    foreach tip $tips {
        set late -1e9
        foreach leaf_pin [[[output_of $tip] getNet] getITerms] {
            if {[$leaf_pin isOutputSignal]} continue
            set leaf_net [[output_of [$leaf_pin getInst]] getNet]
            foreach pin [get_pins -of_objects [get_nets [$leaf_net getName]] -filter "direction==input"] {
                with_output_to_variable text {report_arrival -scene func_ss -digits 4 $pin}
                if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late]} {
                    set late [expr {max($late, ($rise_early + $rise_late) / 2.0)}]
                }
            }
        }
        dict set tip_late [$tip getName] $late
        set latest [expr {max($latest, $late)}]
    }
    set trimmed 0
    foreach tip $tips {
        set needed [expr {int(($latest - $trim_margin - [dict get $tip_late [$tip getName]]) / $trim_delay)}]
        if {$needed < 1} continue
        set input [input_of $tip]
        set net [$input getNet]
        lassign [$tip getLocation] x y
        for {set index 0} {$index < $needed} {incr index} {
            set trim [odb::dbInst_create $block [$db findMaster $trim_master] clock_trim_$trim_count]
            $trim setLocation [expr {$x - round(($index + 1) * 4.0 * $dbu)}] $y
            $trim setPlacementStatus PLACED
            set trim_net [odb::dbNet_create $block clock_trim_${trim_count}_net]
            $trim_net setSigType CLOCK
            [$trim findITerm A] connect $net
            [$trim findITerm X] connect $trim_net
            set net $trim_net
            incr trim_count
        }
        set kept [$tip isDoNotTouch]
        $tip setDoNotTouch 0
        $input disconnect
        $input connect $net
        $tip setDoNotTouch $kept
        incr trimmed
    }
    puts [format "cts: trim round %d, latest %.3f ns, %d tips trimmed" $round $latest $trimmed]
    if {!$trimmed} break
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[string match clock_trim_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "cts: $trim_count trim buffers"

# ============================================================
# Port budgets
# ============================================================

# Port delays count from the mean clock arrival, which exists only
# now, so both modes read their constraints again.
set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
puts "cts: clock latency before repair"
report_clock_latency -digits 3

# ============================================================
# Repair
# ============================================================

# Hold is repaired with a margin, because the estimate here leaves
# out the coupling that the routed layout adds.
set hold_margin 0.10

# The scan_en tree was kept from repair at placement, which would have
# taken it out of a constant net. Its buffers are released here, so
# that the route stage can size them for slew: left as built, they gave
# 1,500 pins over the 0.5 ns limit at the slow corner.
unset_dont_touch [get_cells scan_en_*]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================
# Results
# ============================================================

global_connect
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 3
foreach scene {func_ss func_ff shift_ss shift_ff} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
write_verilog $build_dir/3_cts.v
