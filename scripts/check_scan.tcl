# ============================================================
# check_scan.tcl  Scan chain and scan_en tree checks
# ============================================================

source flow/config.tcl

set layout       $::env(SCAN_LAYOUT)
set chain_count  8
set length_limit 0.05
set fanout_limit 32

if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

# ============================================================
# Netlist tracing
# ============================================================

proc clock_domain {clock_pin} {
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

proc clock_pin {inst} {
    foreach pin {CLK CLK_N GATE GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Output of a buffer or inverter, or "" for any other cell
proc repeater_output {cell} {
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

# Scan inputs, latch inputs and ports that a net reaches through
# buffers and inverters, each with its inversion
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending] > 0} {
        lassign $pending net inverted
        set pending [lrange $pending 2 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list bterm $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$cell getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $cell $inverted]
            } elseif {$pin eq "D" && [string match *__dlx* $master]} {
                lappend found [list latch $cell $inverted]
            } else {
                set output [repeater_output $cell]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$inverted ^ ([[$output getMTerm] getName] eq "Y")}]
                }
            }
        }
    }
    return $found
}

set first_stage_pattern {(\.meta|_meta|\.[a-z]+_caught|_caught_stages\\?\[0\\?\])(\$|\\?\[|$)}
set ring_pattern {^(u_canceller\.g_lane\\?\[[0-9]+\\?\]\.u_lane\.(?:coef_i|coef_q|window))\\?\[([0-9]+)\\?\]\\?\[([0-9]+)\\?\]}

# ============================================================
# Chains
# ============================================================

set ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
        incr ports
    }
}
if {$ports != $chain_count} {
    fail "$ports scan inputs, $chain_count chains expected"
}

set on_chain  {}
set lengths   {}
set sequence  {}
set complete  0

puts [format "%-6s %7s %8s  %-10s %-10s %s" chain length latches first last result]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain has no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set inverted 0
    set flops {}
    set latches 0
    set pending_latch ""
    set previous ""
    set result broken

    for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_loads $net]
        set chain_loads {}
        foreach load $loads {
            lassign $load kind object parity
            if {$kind ne "bterm" || [$object getName] eq "scan_out\[$chain\]"} {
                lappend chain_loads $load
            }
        }
        if {[llength $chain_loads] != 1} {
            set where [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}]
            fail "chain $chain: [llength $chain_loads] scan loads after $where"
            break
        }
        lassign [lindex $chain_loads 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]

        if {$kind eq "bterm"} {
            set result ok
            break
        }
        if {[dict exists $on_chain $object]} {
            fail "chain $chain: [$object getName] is reached twice"
            break
        }
        dict set on_chain $object $chain
        set domain [clock_domain [clock_pin $object]]

        if {$kind eq "latch"} {
            incr latches
            set pending_latch [list $object $domain]
            set net [[$object findITerm Q] getNet]
            continue
        }

        # Domain change: the latch must sit between, on the launching
        # flop's clock
        if {$previous ne ""} {
            set previous_domain [clock_domain [clock_pin $previous]]
            set previous_clock  [lindex [split $previous_domain :] 0]
            set handover [expr {$previous_domain eq "$previous_clock:fall" && $domain eq $previous_clock}]
            if {$previous_domain ne $domain && !$handover} {
                if {$pending_latch eq ""} {
                    fail "chain $chain: $previous_domain to $domain at [$object getName] without a lock-up latch"
                } elseif {[lindex $pending_latch 1] ne $previous_domain} {
                    fail "chain $chain: lock-up latch [[lindex $pending_latch 0] getName] is clocked by [lindex $pending_latch 1], not $previous_domain"
                }
            }
        }
        set pending_latch ""
        lappend flops $object
        lappend sequence $object
        set previous $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: [$object getName] has no Q net"
            break
        }
    }

    if {$result eq "ok" && $inverted} {
        fail "chain $chain inverts"
    }
    if {$result eq "ok"} {
        incr complete
        lappend lengths [llength $flops]
    }
    if {[llength $flops] > 0} {
        set last [lindex $flops end]
        if {[regexp $first_stage_pattern [$last getName]]} {
            fail "chain $chain ends on synchronizer first stage [$last getName]"
        }
        set first_domain [clock_domain [clock_pin [lindex $flops 0]]]
        set last_domain  [clock_domain [clock_pin $last]]
    } else {
        set first_domain -
        set last_domain  -
    }
    puts [format "%-6d %7d %8d  %-10s %-10s %s" $chain [llength $flops] $latches $first_domain $last_domain $result]
}

if {$complete != $chain_count} {
    fail "$complete of $chain_count chains run from scan_in to scan_out"
}
if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest > (1.0 + $length_limit) * $shortest} {
        fail "chain lengths $shortest to $longest differ by more than [expr {round($length_limit * 100)}]%"
    }
}

# ============================================================
# Flops left out
# ============================================================

# Spare flops have their clock tied off until a change uses them, so
# they stay off the chains.
set scanned  0
set excluded 0
set spares   0
set missing  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__s?df[a-z]+_[0-9]+$} $master]} continue
    set name [$inst getName]
    if {[regexp $first_stage_pattern $name]} {
        if {[dict exists $on_chain $inst]} {
            fail "synchronizer first stage $name is on chain [dict get $on_chain $inst]"
        }
        incr excluded
        continue
    }
    if {[string match spare_* $name]} {
        if {[dict exists $on_chain $inst]} {
            fail "spare flop $name is on chain [dict get $on_chain $inst]"
        }
        incr spares
        continue
    }
    if {![dict exists $on_chain $inst]} {
        if {$missing < 10} {
            fail "$name ($master) is on no chain"
        }
        incr missing
        continue
    }
    incr scanned
}

if {$missing > 10} {
    fail "[expr {$missing - 10}] more flops are on no chain"
}

# ============================================================
# Canceller rings
# ============================================================

# Every ring must run as one stretch, bit by bit and each bit from
# position 6 down to 0
set rings {}
set index 0
foreach inst $sequence {
    if {[regexp $ring_pattern [$inst getName] -> ring position bit]} {
        dict lappend rings $ring [list $index $bit $position]
    }
    incr index
}
set ring_faults 0
dict for {ring members} $rings {
    set expected [lsort -integer -decreasing -index 2 $members]
    set expected [lsort -integer -index 1 $expected]
    set start [lindex $members 0 0]
    set step 0
    foreach member $members wanted $expected {
        if {[lindex $member 0] != $start + $step || [lrange $member 1 2] ne [lrange $wanted 1 2]} {
            fail "ring $ring leaves ring order at position [lindex $member 2], bit [lindex $member 1]"
            incr ring_faults
            break
        }
        incr step
    }
}

# ============================================================
# scan_en tree
# ============================================================

set tree_buffers 0
set tree_depth   0
set widest       0
set scan_enable_pins 0
set pending [list [[$block findBTerm scan_en] getNet] 0 0]
while {[llength $pending] > 0} {
    lassign $pending net inverted depth
    set pending [lrange $pending 3 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set cell [$iterm getInst]
        set output [repeater_output $cell]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$inverted} {
                fail "[$cell getName] takes scan_en inverted"
            }
            incr scan_enable_pins
        } elseif {$output ne "" && [$output getNet] ne "NULL"} {
            incr tree_buffers
            lappend pending [$output getNet] [expr {$inverted ^ ([[$output getMTerm] getName] eq "Y")}] [expr {$depth + 1}]
        }
    }
    set widest [expr {max($widest, $loads)}]
    set tree_depth [expr {max($tree_depth, $depth)}]
}
set sce_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
        incr sce_total
    }
}
if {$scan_enable_pins != $sce_total} {
    fail "scan_en reaches $scan_enable_pins of $sce_total SCE pins"
}
if {$widest > $fanout_limit} {
    fail "a scan_en net drives $widest loads, more than $fanout_limit"
}

# ============================================================
# Result
# ============================================================

puts ""
puts [format "%-28s %8d" "flops on chains"         $scanned]
puts [format "%-28s %8d" "synchronizer first stages" $excluded]
puts [format "%-28s %8d" "spare flops"             $spares]
puts [format "%-28s %8d" "canceller rings"         [dict size $rings]]
puts [format "%-28s %8d" "scan_en buffers"         $tree_buffers]
puts [format "%-28s %8d" "scan_en levels"          $tree_depth]
puts [format "%-28s %8d" "scan_en widest fanout"   $widest]
puts [format "%-28s %8d" "SCE pins"                $scan_enable_pins]

if {$failures > 0} {
    puts "FAIL  check_scan: $failures faults in $layout"
    exit 1
}
puts "PASS  check_scan: $layout"
