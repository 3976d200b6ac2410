# ============================================================
# check_floorplan.tcl  Placed design against floorplan targets
# ============================================================

source flow/config.tcl

set utilization_target    46.0
set utilization_tolerance  2.0
set aspect_target          1.40
set aspect_tolerance       0.02
set chain_spread_limit     5.0
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FPCHECK_DEF)
if {[info exists ::env(FPCHECK_EDIT)]} {
    source $::env(FPCHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ============================================================
# Outline and utilization
# ============================================================

# Standard cells with taps, clock, repair and hold buffers count, fill
# and decap do not; macros count in full.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {__(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% (target %.0f%%, within %.0f points)" $utilization $utilization_target $utilization_tolerance]

set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core aspect %.3f:1 (target %.2f:1)" $aspect $aspect_target]

# ============================================================
# Macros
# ============================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 1] $inst
    }
}

proc macro_box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Each row from west to east: its edge, orientation and the east end
# that it must keep clear
foreach {row wrappers orient east_limit} [list \
    north {u_bd_ram u_di_ram0 u_di_ram1 u_di_ram2} R0 [expr {$core_x1 - $northeast_keep}] \
    south {u_ri_ram0 u_ri_ram1 u_ri_ram2}          MX [expr {$core_x1 - $southeast_keep}]] {
    set west_end $core_x0
    foreach wrapper $wrappers {
        if {![dict exists $macros $wrapper]} {
            result 0 "$wrapper is in the layout"
            continue
        }
        set inst [dict get $macros $wrapper]
        lassign [macro_box $inst] x0 y0 x1 y1
        if {$row eq "north"} {
            result [expr {abs($y1 - $core_y1) < 0.01}] [format "%s flush with the north core edge (%.2f um off)" $wrapper [expr {$core_y1 - $y1}]]
        } else {
            result [expr {$y0 - $core_y0 >= 0 && $y0 - $core_y0 < $south_row_lift + 0.01}] \
                [format "%s flush with the south core edge (%.2f um off)" $wrapper [expr {$y0 - $core_y0}]]
        }
        result [expr {$x0 - $west_end >= $channel_width - 0.01}] \
            [format "%s has a %.1f um west channel (at least %.0f)" $wrapper [expr {$x0 - $west_end}] $channel_width]
        result [expr {[$inst getOrient] eq $orient}] "$wrapper orientation [$inst getOrient] (expected $orient)"
        set west_end $x1
    }
    result [expr {$west_end <= $east_limit + 0.01}] \
        [format "%s row ends %.1f um short of the east core edge (at least %.0f)" $row [expr {$core_x1 - $west_end}] \
            [expr {$core_x1 - $east_limit}]]
}

foreach {wrapper left top} $middle_macros {
    if {![dict exists $macros $wrapper]} {
        result 0 "$wrapper is in the layout"
        continue
    }
    set inst [dict get $macros $wrapper]
    lassign [macro_box $inst] x0 y0 x1 y1
    result [expr {[$inst getOrient] eq "R0"}] "$wrapper orientation [$inst getOrient] (expected R0)"
    result [expr {abs($y1 - $top) < 0.01}] [format "%s top edge at %.2f um (expected %.2f)" $wrapper $y1 $top]
}

# ============================================================
# Pins
# ============================================================

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc pin_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {abs($x0 - $::die_x0) < 0.01} { return west }
    if {abs($x1 - $::die_x1) < 0.01} { return east }
    if {abs($y1 - $::die_y1) < 0.01} { return north }
    if {abs($y0 - $::die_y0) < 0.01} { return south }
    return inside
}

set sides {
    {core_clk cfg_clk core_rst_n}   north
    {rx_*}                          west
    {tx_*}                          east
    {cfg_* scan_*}                  south
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {patterns side} $sides {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {$hit} break
    }
    set found [pin_side $bterm]
    if {!$hit || $found ne $side} {
        puts "  pin $name on the $found side"
        incr misplaced
    }
}
result [expr {$misplaced == 0}] "every pin is on its side ($misplaced misplaced)"

# ============================================================
# Layers
# ============================================================

result [expr {$signal_layers eq "met1-met4"}] "signal layers set to $signal_layers (met1-met4)"

set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0}] "no signal pin on met5 ($high_pins)"

set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] eq "met5"} {
            incr high_wires
            break
        }
    }
}
result [expr {$high_wires == 0}] "no signal wire on met5 ($high_wires nets)"

set met5_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
                lappend met5_nets [$net getName]
                break
            }
        }
    }
}
set met5_nets [lsort -unique $met5_nets]
result [expr {[llength $met5_nets] > 0 && [lsearch -not -regexp $met5_nets {^(VPWR|VGND)$}] < 0}] \
    "met5 carries only the supplies ($met5_nets)"

# ============================================================
# Scan chains
# ============================================================

# A chain runs from scan_in[n] through SCD and Q of each flop, and D
# and Q of each lock-up latch, to scan_out[n]; buffers and the
# inverters and delay cells of timing repair are passed through.
proc next_in_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list end [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *__dlxtn_* $master])} {
                return [list [expr {$pin eq "SCD" ? "flop" : "latch"}] $inst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "A"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlygate|dlymetal|dlybuf|dlybuf4s)[a-z0-9]*_} $master]} continue
            foreach output {X Y} {
                set pin [$inst findITerm $output]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet]
                }
            }
        }
    }
    return [list none ""]
}

set lengths {}
set broken 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        incr broken
        continue
    }
    set net [$bterm getNet]
    set count 0
    set steps 0
    while {1} {
        lassign [next_in_chain $net] kind item
        if {$kind eq "end" || $kind eq "none" || [incr steps] > 200000} break
        if {$kind eq "flop"} {
            incr count
        }
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            set kind none
            break
        }
    }
    if {$kind ne "end"} {
        incr broken
    }
    lappend lengths $count
}

if {[lsort -unique $lengths] in {{} 0}} {
    result 0 "scan chains: no chains yet"
} else {
    result [expr {$broken == 0}] "scan chains: $scan_chain_count from scan_in to scan_out ($broken broken)"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / max(1, $longest)}]
    result [expr {$spread <= $chain_spread_limit}] \
        [format "scan chain lengths %s within %.1f%% (at most %.0f%%)" $lengths $spread $chain_spread_limit]
}

# ============================================================
# Spare cells
# ============================================================

# A group is the cells named spare_<group>_, and counts when it holds
# the whole mix and one tie cell.
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}
set spare_expected [list $tie_cell 1]
foreach {name count} $spare_mix {
    dict incr spare_expected $name $count
}
set spare_expected [lsort -stride 2 -index 0 $spare_expected]

# After a change, the cells it used are listed and their inputs are
# free to leave the tie net. A group with any cell used no longer counts
# for the reach after the change.
set spare_used {}
if {[info exists ::env(FPCHECK_USED)]} {
    set file [open $::env(FPCHECK_USED)]
    foreach line [split [string trim [read $file]] "\n"] {
        dict set spare_used [lindex $line 0] 1
    }
    close $file
}

set complete 0
set loose_inputs 0
set used_seen 0
set spare_centres {}
set free_centres {}
dict for {group insts} $spare_groups {
    set mix {}
    set tie_net NULL
    set xs {}
    set ys {}
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        dict incr mix $name
        if {$name eq $tie_cell} {
            set tie_net [[$inst findITerm LO] getNet]
        }
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[lsort -stride 2 -index 0 $mix] eq $spare_expected} {
        incr complete
    }
    set group_used 0
    foreach inst $insts {
        if {[dict exists $spare_used [$inst getName]]} {
            set group_used 1
            incr used_seen
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ($tie_net eq "NULL" || [$iterm getNet] ne $tie_net)} {
                incr loose_inputs
            }
        }
    }
    set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
                     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    lappend spare_centres {*}$centre
    if {!$group_used} {
        lappend free_centres {*}$centre
    }
}
if {[dict size $spare_used]} {
    result [expr {$used_seen == [dict size $spare_used]}] \
        "spare cells used by the change: $used_seen of [dict size $spare_used] listed found"
    puts [format "spare groups unused: %d of %d" [expr {[llength $free_centres] / 2}] [dict size $spare_groups]]
}
result [expr {[dict size $spare_groups] == $spare_group_count && $complete == $spare_group_count}] \
    "spare groups: [dict size $spare_groups], $complete with the whole mix (designed $spare_group_count)"
result [expr {[dict size $spare_groups] > 0 && $loose_inputs == 0}] \
    "every spare input tied to its group's tie cell ($loose_inputs loose)"

# The logic band is the core outside the macros with their halos and
# the placement blockages of the west channels, which hold no logic.
# Each sample point of it is measured to the nearest group centre.
set spare_macros {}
set spare_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [macro_box $inst] x0 y0 x1 y1
        lappend spare_macros [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                                   [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc spare_reach {centres} {
    set ::samples 0
    set reach 0.0
    set ::reach_point {}
    set ::channel_reach 0.0
    for {set x [expr {$::core_x0 + $::spare_sample / 2}]} {$x < $::core_x1} {set x [expr {$x + $::spare_sample}]} {
        for {set y [expr {$::core_y0 + $::spare_sample / 2}]} {$y < $::core_y1} {set y [expr {$y + $::spare_sample}]} {
            if {[inside_any $x $y $::spare_macros]} continue
            set nearest 1e9
            foreach {cx cy} $centres {
                set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
            if {[inside_any $x $y $::spare_blockages]} {
                set ::channel_reach [expr {max($::channel_reach, $nearest)}]
                continue
            }
            incr ::samples
            if {$nearest > $reach} {
                set reach $nearest
                set ::reach_point [format "(%.0f, %.0f)" $x $y]
            }
        }
    }
    return $reach
}

set reach [spare_reach $spare_centres]
if {![llength $spare_centres] || $samples == 0} {
    result 0 "spare reach: $samples band points, [expr {[llength $spare_centres] / 2}] groups"
} else {
    result [expr {$reach <= $spare_reach}] \
        [format "spare reach %.0f um at %s over %d band points (at most %.0f)" $reach $reach_point $samples $spare_reach]
    puts [format "  spare reach %.0f um with the west channels" $channel_reach]
}

# The design's bound holds for the groups as placed. After a change the
# reach of the untouched groups is a figure for the next change.
if {[dict size $spare_used]} {
    set reach [spare_reach $free_centres]
    puts [format "spare reach of the unused groups %.0f um at %s (%.0f um before the change)" \
              $reach $reach_point [spare_reach $spare_centres]]
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
