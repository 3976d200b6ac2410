# ============================================================
# scan_stitch.tcl  Scan chains and scan_en tree by location
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc scan_clock_domain {clock_pin} {
    set falling [string equal [[$clock_pin getMTerm] getName] CLK_N]
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$falling ? "[$bterm getName]:fall" : [$bterm getName]}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        if {[[$driver getMTerm] getName] eq "Y"} {
            set falling [expr {!$falling}]
        }
        set net [$input getNet]
    }
    return unknown
}

proc scan_clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

# Serpentine key: bands of the given height, alternate bands run west
proc serpentine_key {x y height} {
    set row [expr {$y / $height}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

# ============================================================
# Scan flops
# ============================================================

# Domains in chain order. A falling-edge group goes ahead of the
# rising group of its clock, so that each of its flops is a full stage.
set domain_order {core_clk cfg_clk rx_clk tx_clk}
set domain_rank  {}
foreach clock $domain_order {
    dict set domain_rank $clock:fall [dict size $domain_rank]
    dict set domain_rank $clock      [dict size $domain_rank]
}

# Canceller rings: lane, register, position, bit
set ring_pattern {^(u_canceller\.g_lane\\?\[[0-9]+\\?\]\.u_lane\.(?:coef_i|coef_q|window))\\?\[([0-9]+)\\?\]\\?\[([0-9]+)\\?\]}
set band [expr {round($scan_band_height * $dbu)}]

set items {}
set rings {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set domain [scan_clock_domain [scan_clock_pin $inst]]
    if {![dict exists $domain_rank $domain]} {
        error "scan_stitch: [$inst getName] is clocked from $domain"
    }
    lassign [$inst getLocation] x y
    if {[regexp $ring_pattern [$inst getName] -> ring position bit]} {
        dict lappend rings $ring [list $bit $position $inst $domain $x $y]
        continue
    }
    lappend items [list [dict get $domain_rank $domain] {*}[serpentine_key $x $y $band] [list $inst]]
}

# A ring is walked as one item from its centre: bit by bit, each bit
# from position 6 down to 0, which is the way its data rotates.
dict for {ring members} $rings {
    set members [lsort -integer -decreasing -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set x_sum 0
    set y_sum 0
    set insts {}
    foreach member $members {
        lassign $member bit position inst domain x y
        incr x_sum $x
        incr y_sum $y
        lappend insts $inst
    }
    set count [llength $members]
    lappend items [list [dict get $domain_rank $domain] \
        {*}[serpentine_key [expr {$x_sum / $count}] [expr {$y_sum / $count}] $band] $insts]
}

set items [lsort -integer -index 2 $items]
set items [lsort -integer -index 1 $items]
set items [lsort -integer -index 0 $items]

set flops {}
foreach item $items {
    foreach inst [lindex $item 3] {
        lappend flops [list $inst [lindex $item 0]]
    }
}

# ============================================================
# Chains
# ============================================================

# Net behind a port's own buffer, if buffer_ports put one there
proc port_core_net {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    return $net
}

# Input pin that the tie-low of a scan output reaches, found back
# through the output's buffers
proc tie_load {block name} {
    set load [$block findBTerm $name]
    set net [$load getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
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
        if {[[$cell getMaster] getName] eq $::tie_cell} {
            return [list $load $cell]
        }
        set load [$cell findITerm A]
        if {$load eq "NULL"} {
            return ""
        }
        set net [$load getNet]
    }
    return ""
}

set flop_count [llength $flops]
set latch_rise [$db findMaster $scan_lockup_cell]
set latch_fall [$db findMaster [string map {dlxtn dlxtp} $scan_lockup_cell]]
set tie_cells  {}
set records    {}

puts [format "%-6s %7s %8s  %s" chain length latches domains]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set source_net [port_core_net $block scan_in\[$chain\]]
    set previous ""
    set order 0
    set latches 0
    set domains {}

    foreach flop [lrange $flops $first $last] {
        lassign $flop inst rank
        set domain [scan_clock_domain [scan_clock_pin $inst]]
        if {$previous ne ""} {
            lassign $previous previous_inst previous_rank previous_domain
            set source_net [[$previous_inst findITerm Q] getNet]

            # Lock-up latch beside the launching flop, closed while its
            # clock is high, so the data holds for half a cycle against
            # any skew of the next domain. A falling-edge group hands
            # over to the rising group of its own clock without one.
            set same_clock [string equal [lindex [split $previous_domain :] 0] [lindex [split $domain :] 0]]
            if {$rank != $previous_rank && !($same_clock && $rank == $previous_rank + 1)} {
                set clock_pin [scan_clock_pin $previous_inst]
                set falling [string equal [[$clock_pin getMTerm] getName] CLK_N]
                set name scan_lockup_${chain}_$latches
                set latch [odb::dbInst_create $block [expr {$falling ? $latch_fall : $latch_rise}] $name]
                $latch setOrient [$previous_inst getOrient]
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $source_net
                [$latch findITerm [expr {$falling ? "GATE" : "GATE_N"}]] connect [$clock_pin getNet]
                set source_net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $source_net
                lappend records [list $chain $order [$latch getName] $previous_domain [[$latch getMaster] getName]]
                incr order
                incr latches
            }
        }
        set scan_pin [$inst findITerm SCD]
        $scan_pin disconnect
        $scan_pin connect $source_net
        lappend records [list $chain $order [$inst getName] $domain [[$inst getMaster] getName]]
        incr order
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set previous [list $inst $rank $domain]
    }

    # The scan output was tied low until now
    set tail_net [[$inst findITerm Q] getNet]
    set tie [tie_load $block scan_out\[$chain\]]
    if {$tie eq ""} {
        error "scan_stitch: scan_out\[$chain\] is not tied low"
    }
    lassign $tie load tie_cell_inst
    $load disconnect
    $load connect $tail_net
    lappend tie_cells $tie_cell_inst

    puts [format "%-6d %7d %8d  %s" $chain [expr {$last - $first + 1}] $latches [join $domains " "]]
}

# Tie cells that drove only the scan outputs
foreach cell [lsort -unique $tie_cells] {
    set loads 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $cell
    }
}

# ============================================================
# Chain list
# ============================================================

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [format "%-7s %6s  %-60s %-10s %s" #chain order instance domain cell]
foreach record $records {
    puts $chain_file [format "%-7d %6d  %-60s %-10s %s" {*}$record]
}
close $chain_file

# ============================================================
# scan_en tree
# ============================================================

# The net is under case analysis in the functional constraints, so
# repair leaves it alone: its tree is built here. Buffers and inverter
# pairs that placement already put on it are taken out first.
source flow/fanout_tree.tcl

set scan_en_net   [[$block findBTerm scan_en] getNet]
set scan_en_loads [gather_loads $scan_en_net]

# Each group of loads gets a buffer at its centre, sized by the
# group's spread, and the port drives no long wire. The buffers are
# kept from repair, which sees only a constant net in functional mode
# and would take them out.
set core     [$block getCoreArea]
set pin_box  [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set start_x  [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
set start_y  [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
set scan_en_masters {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}
lassign [build_fanout_tree scan_en $scan_en_net $scan_en_loads $start_x $start_y 20 4 $scan_en_masters] tree level

puts "scan_stitch: $flop_count flops in $scan_chain_count chains,\
    [llength $scan_en_loads] scan_en loads on [llength $tree] buffers in $level levels"
