# ============================================================
# scan_swap.tcl  Flops swapped to their scan twins
# ============================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Clock port and edge seen at a flop's clock pin, through buffers,
# inverters and clock gates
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

# ============================================================
# Swap
# ============================================================

# A synchronizer's first stage keeps its plain flop: its D input is
# asynchronous and scan would only add a path into the metastable node.
# The stages are ecr_sync's and ecr_reset_sync's meta, the FIFO pointer
# synchronizers' first stages (*_gray_meta), and the first two flops of
# each FIFO reset catch, whose first flop is cleared by another domain.
set swapped   {}
set excluded  {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} $master_name]} continue
    set name [$inst getName]
    set domain unknown
    foreach pin {CLK CLK_N} {
        set clock_pin [$inst findITerm $pin]
        if {$clock_pin ne "NULL"} {
            set domain [scan_clock_domain $clock_pin]
        }
    }

    if {[regexp {(\.meta|_meta|\.[a-z]+_caught|_caught_stages\\?\[0\\?\])(\$|\\?\[|$)} $name]} {
        dict incr excluded $domain
        continue
    }

    set scan_master [$db findMaster [string map {__df __sdf} $master_name]]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name ($name)"
    }

    # The twin has two pins more, which swapMaster refuses, so the flop
    # is made anew under its own name with its own connections.
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status

    # SCD hangs on the flop's own Q until the chains are stitched, so
    # the netlist stays functional and placement sees the final load.
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_scan]
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_en
    dict incr swapped $domain
}

# ============================================================
# Report
# ============================================================

puts [format "%-14s %8s %8s" domain scanned excluded]
foreach domain [lsort -unique [concat [dict keys $swapped] [dict keys $excluded]]] {
    set count_in  [expr {[dict exists $swapped $domain] ? [dict get $swapped $domain] : 0}]
    set count_out [expr {[dict exists $excluded $domain] ? [dict get $excluded $domain] : 0}]
    puts [format "%-14s %8d %8d" $domain $count_in $count_out]
}
if {[dict exists $swapped unknown]} {
    error "scan_swap: [dict get $swapped unknown] flops have no clock port"
}
