# ============================================================
# fanout_tree.tcl  Buffer trees for high-fanout nets by location
# ============================================================

# The output of a buffer or inverter, or "" for any other cell
proc single_input_cell {cell} {
    set inputs 0
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    if {$inputs != 1 || [$cell findITerm A] eq "NULL"} {
        return ""
    }
    foreach pin {X Y} {
        set output [$cell findITerm $pin]
        if {$output ne "NULL"} {
            return $output
        }
    }
    return ""
}

# Takes out the buffers and inverter pairs on a net and connects their
# loads to the net itself. A buffer that drives a port stays, as a
# load. Returns the loads.
proc gather_loads {source_net} {
    set loads {}
    set old_buffers {}
    set pending [list $source_net 0]
    while {[llength $pending] > 0} {
        lassign $pending net inverted
        set pending [lrange $pending 2 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set output [single_input_cell $cell]
            if {$output ne "" && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
                lappend old_buffers $cell
                lappend pending [$output getNet] [expr {$inverted ^ ([[$output getMTerm] getName] eq "Y")}]
            } elseif {$inverted} {
                error "fanout_tree: [$cell getName] takes [$source_net getName] inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach cell $old_buffers {
        set net [[single_input_cell $cell] getNet]
        foreach iterm [$cell getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source_net
    }
    return $loads
}

# Loads are split across the longer side of their box until a group
# fits one buffer, in count and, where span is above 0, in the half
# perimeter of its box (dbu).
proc split_loads {points limit {span 0}} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set wide [expr {$span > 0 && [llength $points] > 1 && $width + $height > $span}]
    if {[llength $points] <= $limit && !$wide} {
        return [list $points]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $index $points]
    set groups [expr {max(2, ([llength $points] + $limit - 1) / $limit)}]
    set cut [expr {[llength $points] * ($groups / 2) / $groups}]
    concat [split_loads [lrange $points 0 [expr {$cut - 1}]] $limit $span] \
           [split_loads [lrange $points $cut end] $limit $span]
}

# Builds a tree from source_net to the given load pins: each group
# gets a buffer at its centre, level by level up to one root, and
# repeaters every 800 um or less (twice reach, where given) lead from
# start_x start_y (dbu) to the root. A group's buffer is the first, second or third of masters
# for a spread under 200 um, under 1,000 um, or more. With leaf_span
# above 0 a leaf group spans at most that many um, and with reach
# above 0 a wire from a buffer to a load farther than reach um gets
# repeaters. Returns the buffers and the number of levels.
proc build_fanout_tree {prefix source_net loads start_x start_y leaf_fanout trunk_fanout masters
                        {leaf_span 0} {reach 0} {repeater_master sky130_fd_sc_hd__buf_8}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set level 0
    set tree  {}
    set repeated 0

    while {[llength $loads] > 1} {
        set points {}
        foreach iterm $loads {
            lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
        }
        set next_loads {}
        set limit [expr {$level ? $trunk_fanout : $leaf_fanout}]
        set span  [expr {$level ? 0 : round($leaf_span * $dbu)}]
        foreach group [split_loads $points $limit $span] {
            set xs [lmap point $group {lindex $point 0}]
            set ys [lmap point $group {lindex $point 1}]
            set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
            set master [lindex $masters [expr {$spread < 200 ? 0 : $spread < 1000 ? 1 : 2}]]
            set index [llength $next_loads]
            set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_buffer_${level}_$index]
            $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $buffer setPlacementStatus PLACED
            lappend tree $buffer
            set net [odb::dbNet_create $block ${prefix}_${level}_$index]
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $source_net
            lassign [$buffer getLocation] buffer_x buffer_y
            foreach point $group {
                lassign $point load_x load_y iterm
                $iterm disconnect
                $iterm connect $net

                # Repeaters on a long wire to the load
                set distance [expr {(abs($load_x - $buffer_x) + abs($load_y - $buffer_y)) / double($dbu)}]
                set count [expr {$reach > 0 ? int(ceil($distance / $reach)) - 1 : 0}]
                set feed $net
                for {set step 1} {$step <= $count} {incr step} {
                    set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] ${prefix}_reach_$repeated]
                    $repeater setLocation [expr {round($buffer_x + ($load_x - $buffer_x) * $step / double($count + 1))}] \
                                          [expr {round($buffer_y + ($load_y - $buffer_y) * $step / double($count + 1))}]
                    $repeater setPlacementStatus PLACED
                    set repeater_net [odb::dbNet_create $block ${prefix}_reach_${repeated}_net]
                    [$repeater findITerm A] connect $feed
                    [$repeater findITerm X] connect $repeater_net
                    set feed $repeater_net
                    lappend tree $repeater
                    incr repeated
                }
                if {$feed ne $net} {
                    $iterm disconnect
                    $iterm connect $feed
                }
            }
            lappend next_loads [$buffer findITerm A]
        }
        set loads $next_loads
        incr level
    }

    # Repeaters from the start point to the root
    set load [lindex $loads 0]
    lassign [[$load getInst] getLocation] end_x end_y
    set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
    set repeaters [expr {int($distance / ($reach > 0 ? 2.0 * $reach : 800.0)) + 1}]

    for {set step [expr {$repeaters - 1}]} {$step >= 0} {incr step -1} {
        set buffer [odb::dbInst_create $block [$db findMaster $repeater_master] ${prefix}_repeater_$step]
        $buffer setLocation [expr {round($start_x + ($end_x - $start_x) * $step / double($repeaters))}] \
                            [expr {round($start_y + ($end_y - $start_y) * $step / double($repeaters))}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_trunk_$step]
        $load disconnect
        $load connect $net
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $source_net
        set load [$buffer findITerm A]
        lappend tree $buffer
    }

    foreach buffer $tree {
        $buffer setDoNotTouch 1
    }
    list $tree $level
}
