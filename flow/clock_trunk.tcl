# ============================================================
# clock_trunk.tcl  Placed trunks of core_clk and cfg_clk
# ============================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]

set cfg_offset    12.0

# Trunk and canceller buffers are buf_16. On the same placement it took
# the canceller's latest register from 4.02 to 3.83 ns at the slow
# corner against clkbuf_16, mostly in the stages with a few loads. A
# trunk stage costs about 0.45 ns a millimetre from 1.0 to 1.5 mm of
# spacing, and its output slew reaches 0.45 ns at 1.5 mm, so repeaters
# go at most 1.2 mm apart, which keeps the slew near 0.35 ns.
set trunk_master  sky130_fd_sc_hd__buf_16
set trunk_step    1200.0

# Canceller distribution: from the hub down, every buffer drives the
# four quarters of its gates, each through a buffer at the quarter's
# centre, until a quarter holds at most branch_gates gates, which its
# buffer drives directly. A buffer with four loads 200 to 400 um out
# costs 0.35 to 0.50 ns at the slow corner, and one with 14 gates
# within 150 um about 0.45 ns. Eight loads spread over the whole
# canceller took 0.75 ns at the hub.
set branch_gates  14
set branch_master sky130_fd_sc_hd__buf_16

# Regions of the other core registers
set region_count  6

# ============================================================
# Geometry
# ============================================================

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# The middle band lies between the macro rows on the north and south
# core edges. The spine runs west between the middle macros and the
# north row.
set band_y0   $core_y0
set band_y1   $core_y1
set middle_y1 $core_y0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    if {$y0 - $core_y0 < 5.0} {
        set band_y0 [expr {max($band_y0, $y1)}]
    } elseif {$core_y1 - $y1 < 5.0} {
        set band_y1 [expr {min($band_y1, $y0)}]
    } else {
        set middle_y1 [expr {max($middle_y1, $y1)}]
    }
}
set spine_y [expr {($middle_y1 + $band_y1) / 2.0}]

# A point inside a macro (with 5 um to spare) moves to the nearest
# free edge.
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - 5.0}]
        set y0 [expr {$y0 - 5.0}]
        set x1 [expr {$x1 + 5.0}]
        set y1 [expr {$y1 + 5.0}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# ============================================================
# Buffers and nets
# ============================================================

proc trunk_buffer {name x y input_net {master ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    lappend ::trunk_buffers $name
    lappend ::trunk_nets [$output_net getName]
    return $output_net
}

# Repeaters spread evenly along a Manhattan path, none more than
# trunk_step apart, and a buffer at its end. Every buffer's place and
# input net join ::spine_nodes, from which regions are fed. Returns the
# net that the end buffer drives.
proc trunk_path {prefix points input_net} {
    set lengths {}
    set total 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $::trunk_step)))}]
    set spacing [expr {$total / $count}]

    set net $input_net
    for {set index 1} {$index < $count} {incr index} {
        set position [expr {$index * $spacing}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
            if {$position <= $length} break
            set position [expr {$position - $length}]
        }
        lassign $from x0 y0
        lassign $to x1 y1
        set fraction [expr {$length > 0 ? $position / $length : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        lappend ::spine_nodes [list $x $y $net]
        set net [trunk_buffer ${prefix}_repeater_$index $x $y $net]
    }
    lassign [lindex $points end] x y
    lappend ::spine_nodes [list $x $y $net]
    return [trunk_buffer $prefix $x $y $net]
}

# ============================================================
# core_clk sinks
# ============================================================

set trunk_buffers {}
set trunk_nets    {}
set tap_nets      {}
set spine_nodes   {}

set core_port [$block findBTerm core_clk]
set core_port_net [$core_port getNet]
set pin_box [$core_port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {$core_y1 - 10.0}]

# Sinks are taken off the port before the trunk is wired to it. They
# are clock gates and the drivers of ungated leaves. The canceller's
# gates, and the drivers among them, are fed by the canceller's own
# distribution, every other sink by the distribution of its region.
set sinks {}
set canceller_x {}
set canceller_y {}
foreach iterm [$core_port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match u_canceller.* [$inst getName]]} {
        lassign [pin_location $iterm] x y
        lappend canceller_x $x
        lappend canceller_y $y
    }
    lappend sinks $iterm
    $iterm disconnect
}
if {![llength $canceller_x]} {
    error "clock_trunk: no canceller clock gate on core_clk"
}
set canceller_box [list [tcl::mathfunc::min {*}$canceller_x] [tcl::mathfunc::min {*}$canceller_y] \
                        [tcl::mathfunc::max {*}$canceller_x] [tcl::mathfunc::max {*}$canceller_y]]
set canceller_gates {}
set other_sinks     {}
foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    lassign $canceller_box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend canceller_gates $iterm
    } else {
        lappend other_sinks $iterm
    }
}

# ============================================================
# Spine to the canceller
# ============================================================

# The canceller is the largest and farthest group, so the spine runs
# from the pin straight to its hub, with no stage that serves another
# group. The hub sits at the centre of the canceller's clock gates.
lassign [centroid $canceller_gates] hub_x hub_y
set spine_points [list [list $root_x $root_y] [list $root_x $spine_y] \
                       [list $hub_x $spine_y] [list $hub_x $hub_y]]
lappend spine_nodes [list $root_x $root_y $core_port_net]
set root_net [trunk_buffer clock_trunk_core_root $root_x $root_y $core_port_net]
set hub_net [trunk_path clock_trunk_core_hub $spine_points $root_net]
set hub_net_name [$hub_net getName]

# Halves a list of {x y item} across its longer side.
proc halves {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

proc quarter_tree {name net points} {
    if {[llength $points] <= $::branch_gates} {
        foreach point $points {
            [lindex $point 2] connect $net
        }
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set quarter 0
    foreach half [halves $points] {
        foreach part [halves $half] {
            if {![llength $part]} continue
            lassign [centroid [lmap point $part {lindex $point 2}]] x y
            set buffer ${name}_$quarter
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_master] $buffer]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${buffer}_net]
            $output setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            lappend ::trunk_buffers $buffer
            incr ::branch_count
            quarter_tree $buffer $output $part
            incr quarter
        }
    }
}

set branch_count 0
quarter_tree clock_branch $hub_net [lmap iterm $canceller_gates {concat [pin_location $iterm] [list $iterm]}]

# ============================================================
# Regions of the other registers
# ============================================================

# The other sinks fall into region_count regions, found by a few rounds
# of k-means with each sink weighted by its leaves. A region has a hub
# at its centre, and below it the distribution is built as in the
# canceller.
set weighted {}
foreach iterm $other_sinks {
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$inst findITerm X]
    }
    set weight [expr {max(1, [llength [[$output getNet] getITerms]] - 1)}]
    lappend weighted [concat [pin_location $iterm] [list $weight $iterm]]
}

proc nearest {x y points} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return $best
}

# Twelve rounds from each of four starts, the sinks spread evenly by
# x, by y and along both diagonals, and the regions of the least
# weighted distance are kept. From the start by x alone, a few buffers
# more in the reset trees moved the regions so that one reached from
# the south SRAM row to the trellis decoder, and the latest leaf came
# 0.2 ns later.
proc region_centres {weighted starts} {
    for {set round 0} {$round < 12} {incr round} {
        set sums [lrepeat [llength $starts] {0.0 0.0 0.0}]
        foreach point $weighted {
            lassign $point x y weight
            set index [nearest $x $y $starts]
            lassign [lindex $sums $index] sum_x sum_y sum_weight
            lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
        }
        set starts [lmap sum $sums {
            lassign $sum sum_x sum_y sum_weight
            if {$sum_weight == 0.0} continue
            list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]
        }]
    }
    set cost 0.0
    foreach point $weighted {
        lassign $point x y weight
        lassign [lindex $starts [nearest $x $y $starts]] centre_x centre_y
        set cost [expr {$cost + $weight * (abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    list $cost $starts
}

set best_cost 1e18
foreach order {{1 0} {0 1} {1 1} {1 -1}} {
    lassign $order along_x along_y
    set keyed [lmap point $weighted {concat [expr {$along_x * [lindex $point 0] + $along_y * [lindex $point 1]}] $point}]
    set sorted [lmap item [lsort -real -index 0 $keyed] {lrange $item 1 end}]
    set starts {}
    for {set index 0} {$index < $region_count} {incr index} {
        lappend starts [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $region_count)}]] 0 1]
    }
    lassign [region_centres $weighted $starts] cost found
    puts [format "clock_trunk: regions from start %s, weighted distance %.0f" $order $cost]
    if {$cost < $best_cost} {
        set best_cost $cost
        set centres $found
    }
}
set members [lrepeat [llength $centres] {}]
foreach point $weighted {
    lassign $point x y weight iterm
    set index [nearest $x $y $centres]
    lset members $index [concat [lindex $members $index] [list [list $x $y $iterm]]]
}

# Regions are fed beside the nearest buffer of the canceller's spine
# short of the hub. There one feed buffer, driven from the same input
# net as the spine buffer, drives a launch buffer for each region fed
# there, and each launch buffer drives its region's line. The spine
# then carries one more buffer input at that place and no stub, and
# the regions start at the arrival of that spine buffer. Four feeds on
# one spine net slowed the canceller by about 0.05 ns.
set feed_master sky130_fd_sc_hd__clkbuf_16
set feed_nodes [lrange $spine_nodes 0 end-1]

set region_nets {}
set feed_nets   {}
set region 0
foreach centre $centres loads $members {
    if {![llength $loads]} continue
    lassign [clear_of_macros {*}$centre] region_x region_y
    set node_index [nearest $region_x $region_y $feed_nodes]
    lassign [lindex $feed_nodes $node_index] node_x node_y node_net
    if {![dict exists $feed_nets $node_index]} {
        dict set feed_nets $node_index \
            [trunk_buffer clock_region_feed_$node_index [expr {$node_x + 4.0}] $node_y $node_net $feed_master]
    }
    set launch_net [trunk_buffer clock_region_${region}_launch [expr {$node_x + 4.0 * ($region + 2)}] $node_y \
        [dict get $feed_nets $node_index]]
    set region_net [trunk_path clock_region_$region \
        [list [list $node_x $node_y] [list $node_x $region_y] [list $region_x $region_y]] $launch_net]
    lappend region_nets [$region_net getName]
    quarter_tree clock_region_${region}_branch $region_net $loads
    puts [format "clock_trunk: region %d at %.0f %.0f with %d sinks, fed beside the buffer on %s" \
        $region $region_x $region_y [llength $loads] [$node_net getName]]
    incr region
}

# ============================================================
# cfg_clk
# ============================================================

# cfg_clk runs from its pin down the east side of the core to the
# centre of its registers, beside the AXI pins. Its tap is balanced
# with the core taps afterwards.
set cfg_port [$block findBTerm cfg_clk]
set cfg_port_net [$cfg_port getNet]
set cfg_sinks {}
foreach iterm [$cfg_port_net getITerms] {
    lappend cfg_sinks $iterm
    $iterm disconnect
}
if {![llength $cfg_sinks]} {
    error "clock_trunk: cfg_clk reaches no sink"
}
lassign [centroid $cfg_sinks] cfg_x cfg_y
set cfg_pin_box [$cfg_port getBBox]
set cfg_root_x [expr {([$cfg_pin_box xMin] + [$cfg_pin_box xMax]) / 2.0 / $dbu - $cfg_offset}]
set cfg_points [list [list $cfg_root_x $root_y] [list $cfg_root_x $cfg_y] [list $cfg_x $cfg_y]]
set cfg_net [trunk_buffer clock_trunk_cfg_root $cfg_root_x $root_y $cfg_port_net]
set cfg_net [trunk_path clock_trunk_cfg $cfg_points $cfg_net]
foreach iterm $cfg_sinks {
    $iterm connect $cfg_net
}
lappend tap_nets [$cfg_net getName]

# ============================================================
# Rules
# ============================================================

# Trunk nets, the hubs included, are routed at twice the spacing and
# the normal width. At twice the width, too, the router ran each
# horizontal trunk line as a zigzag between two met3 tracks, with a met4
# jog and two via3 at every met4 power strap (every 27.6 um), and the
# extracted insertion delay rose from 3.66 to 3.91 ns at the slow
# corner. The tap nets are left to the tree builder.
create_ndr -name clock_trunk -spacing *2
foreach name $trunk_nets {
    if {$name in $tap_nets} continue
    assign_ndr -ndr clock_trunk -net $name
}
foreach name $trunk_buffers {
    set_dont_touch [get_cells $name]
}

puts [format "clock_trunk: %d trunk and branch buffers, %d regions, canceller hub at %.0f %.0f for %d sinks" \
    [llength $trunk_buffers] [llength $region_nets] $hub_x $hub_y [llength $canceller_gates]]
