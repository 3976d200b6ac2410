# ============================================================
# report_resets.tcl  Reset distribution depth, delay and slack
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}

set stage      $::env(RESET_STAGE)
set corner     $::env(RESET_CORNER)
set parasitics $::env(RESET_PARASITICS)
set failures   0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc finish {} {
    puts "report_resets: $::stage $::corner, $::failures failures"
    exit [expr {$::failures > 0}]
}

set libraries [dict create ss $lib_slow tt $lib_typical ff $lib_fast]
if {![dict exists $libraries $corner]} {
    fail "corner $corner is one of [dict keys $libraries]"
    finish
}
foreach path [list $build_dir/$stage.odb {*}[expr {$parasitics eq "placement" ? "" : $parasitics}]] {
    if {![file exists $path]} {
        fail "$path exists"
        finish
    }
}

# ============================================================
# Design
# ============================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [dict get $libraries $corner]
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/$stage.odb

set ::clock_tree_built 1
read_sdc constraints/${design_top}_func.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
    set_wire_rc -signal -layer $signal_rc_layer
    set_wire_rc -clock  -layer $clock_rc_layer
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# ============================================================
# Distribution of each synchronizer
# ============================================================

source flow/fanout_tree.tcl

proc rise_arrival {pin_name} {
    with_output_to_variable text {report_arrival -digits 4 [get_pins $pin_name]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "arrival at $pin_name read"
        return 0.0
    }
    return $late
}

set block [ord::get_db_block]
set found 0
puts [format "%-26s %6s %6s  %-22s %15s %9s %9s" synchronizer loads stages "fanout by stage" "delay ns" recovery removal]
foreach held [$block getInsts] {
    if {![regexp {^(.*_reset)\.held} [$held getName] -> unit]} continue
    incr found

    # The bypass multiplexer, through any buffers after the flop
    set bypass ""
    set pending [list [[$held findITerm Q] getNet]]
    while {[llength $pending] && $bypass eq ""} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[string match *__mux2_* [[$cell getMaster] getName]]} {
                set bypass $cell
            } elseif {[single_input_cell $cell] ne "" && [[single_input_cell $cell] getNet] ne "NULL"} {
                lappend pending [[single_input_cell $cell] getNet]
            }
        }
    }
    if {$bypass eq ""} {
        fail "bypass multiplexer after [$held getName] found"
        continue
    }

    # Stage by stage from the multiplexer to the reset pins
    set source [$bypass findITerm X]
    set nets [list [$source getNet]]
    set stages 0
    set fanouts {}
    set sinks {}
    while {[llength $nets]} {
        set next {}
        set widest 0
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set output [single_input_cell [$iterm getInst]]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                } else {
                    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        lappend fanouts $widest
        set nets $next
        if {[llength $next]} {
            incr stages
        }
    }

    # Delay from the multiplexer output to the pins, and the worst
    # recovery and removal slack at the asynchronous pins
    set start [rise_arrival "[$bypass getName]/X"]
    set earliest 1e9
    set latest  -1e9
    set async_pins {}
    foreach sink $sinks {
        set arrival [expr {[rise_arrival $sink] - $start}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
        if {[regexp {/(RESET_B|SET_B)$} $sink]} {
            lappend async_pins $sink
        }
    }
    set slack {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -to [get_pins $async_pins] -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "$delay paths to the reset pins of $unit found"
            lappend slack "untimed"
            continue
        }
        lappend slack [format %+.3f [get_property [lindex $paths 0] slack]]
    }
    puts [format "%-26s %6d %6d  %-22s %7.3f-%7.3f %9s %9s" $unit [llength $sinks] $stages \
              [join $fanouts /] $earliest $latest {*}$slack]
}
if {$found == 0} {
    fail "reset synchronizers found"
}

# ============================================================
# Reset pins
# ============================================================

# Buffers from each reset pin to its loads (the synchronizers and
# bypass multiplexers), and the worst slack of the pin's bound of one
# core period
puts [format "%-26s %6s %7s %8s %9s" pin loads buffers deepest "max slack"]
foreach port {core_rst_n cfg_rst_n rx_rst_n tx_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "port $port found"
        continue
    }
    set nets [list [$bterm getNet]]
    set buffers 0
    set deepest 0
    set sinks {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set output [single_input_cell [$iterm getInst]]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                    incr buffers
                } else {
                    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        if {[llength $next]} {
            incr deepest
        }
        set nets $next
    }
    if {![llength $sinks]} {
        fail "loads of $port found"
        continue
    }
    set paths [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "max paths from $port found"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%-26s %6d %7d %8d %+9.3f" $port [llength $sinks] $buffers $deepest $slack]
}
finish
