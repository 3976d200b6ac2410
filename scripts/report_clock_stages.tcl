# ============================================================
# report_clock_stages.tcl  Core clock insertion delay by stage
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set_thread_count $thread_count

proc fail {text} {
    puts "FAIL $text"
    puts "report_clock_stages: failed"
    exit 1
}

# Settings
foreach name {CLOCK_STAGE CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is set"
    }
}
set stage  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

set libraries [dict create ss $lib_slow tt $lib_typical ff $lib_fast]
if {![dict exists $libraries $corner]} {
    fail "corner $corner is one of [dict keys $libraries]"
}

# ============================================================
# Design
# ============================================================

# Layout and extracted parasitics
set database   $build_dir/$stage.odb
set parasitics $build_dir/${stage}_$corner.spef
if {[info exists ::env(CLOCK_PARASITICS)]} {
    set parasitics $::env(CLOCK_PARASITICS)
}
if {![file exists $database]} {
    fail "database $database exists"
}
if {![file exists $parasitics]} {
    fail "parasitics $parasitics exist"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [dict get $libraries $corner]
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/${design_top}_func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

puts "layout     $database"
puts "parasitics $parasitics"
puts "corner     $corner"

# Drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    if {[string trim $line] ne ""} {
        dict set unannotated [string trim $line] 1
    }
}

# ============================================================
# Stages
# ============================================================

# The spine and every hub count as distribution, and a region's line
# from its feed up to its hub as region feeds.
set stage_patterns {
    {^clock_trunk_core_root$}        {pin and trunk}
    {^clock_trunk_core_hub}          {distribution}
    {^clock_branch_}                 {distribution}
    {^clock_region_[0-9]+$}          {distribution}
    {^clock_region_[0-9]+_branch_}   {distribution}
    {^clock_region_}                 {region feeds}
    {^clock_pad_}                    {tap pads}
    {^clock_leaf_driver_}            {leaf drivers}
    {^clock_leaf_}                   {leaves}
    {^clock_trim_}                   {trims}
    {^clock_trunk_cfg}               {cfg trunk}
    {^clkbuf_}                       {tree builder}
}

proc stage_of {name master} {
    if {[string match *sdlclkp* $master]} {
        return "gates and clones"
    }
    foreach {pattern stage} $::stage_patterns {
        if {[regexp $pattern $name]} {
            return $stage
        }
    }
    return "other cells"
}

# A pin's latency is the middle of its early and late arrival from the
# rising clock edge, as the clock limits take it, so the derates do not
# count. Empty where the clock does not rise.
set clock   core_clk
set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]

proc latency {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp $::pattern $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc short_master {master} {
    regsub {^sky130_fd_sc_hd__} $master {} master
    return $master
}

# ============================================================
# Register clock pins
# ============================================================

# The timer counts the SRAMs' clock pins among the registers.
set latencies {}
set kinds {}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [latency $pin]
    if {$time eq ""} continue
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    dict set latencies [get_full_name $pin] $time
    dict set kinds [get_full_name $pin] [expr {[$master isBlock] ? "sram" : "flop"}]
}
if {![dict size $latencies]} {
    fail "$clock reaches register clock pins"
}

proc extremes {kind} {
    set count 0
    set earliest ""
    set latest ""
    dict for {pin time} $::latencies {
        if {$kind ne "all" && [dict get $::kinds $pin] ne $kind} continue
        incr count
        if {$earliest eq "" || $time < [dict get $::latencies $earliest]} {
            set earliest $pin
        }
        if {$latest eq "" || $time > [dict get $::latencies $latest]} {
            set latest $pin
        }
    }
    list $count $earliest $latest
}

# Population
puts ""
puts [format "%-6s %6s %9s %9s  %s" kind pins earliest latest "latest pin"]
foreach kind {flop sram all} {
    lassign [extremes $kind] count earliest latest
    if {!$count} continue
    puts [format "%-6s %6d %9.3f %9.3f  %s" $kind $count \
        [dict get $latencies $earliest] [dict get $latencies $latest] $latest]
}

# ============================================================
# Clock paths
# ============================================================

# Path cells from the port down
proc clock_path {pin} {
    set rows {}
    set sink $pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $sink]
        if {$net eq ""} {
            fail "[get_full_name $sink] is connected"
        }
        set port [get_ports -quiet -of_objects $net -filter "direction==input"]
        if {$port ne ""} {
            if {[get_full_name $port] ne $::clock} {
                fail "the clock path of [get_full_name $pin] starts at $::clock, not [get_full_name $port]"
            }
            return [linsert $rows 0 [list $::clock port "" $port $net]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            fail "net [get_full_name $net] has one driver"
        }
        set cell [get_cells -of_objects $driver]
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            foreach found [get_property $input clocks] {
                if {[get_name $found] eq $::clock} {
                    lappend inputs $input
                }
            }
        }
        if {[llength $inputs] != 1} {
            fail "[get_full_name $cell] has one clock input on the path of [get_full_name $pin]"
        }
        set rows [linsert $rows 0 [list [get_full_name $cell] [get_property $cell ref_name] [lindex $inputs 0] $driver $net]]
        set sink [lindex $inputs 0]
    }
    fail "the clock path of [get_full_name $pin] ends within 64 cells"
}

# Cell delays with their input wires
proc report_path {title name} {
    set pin [get_pins $name]
    set arrival [dict get $::latencies $name]
    set rows [clock_path $pin]
    puts ""
    puts [format "%s %s register: %s (%s), %.3f ns" $title $::clock $name [dict get $::kinds $name] $arrival]
    puts [format "  %-56s %-11s %-16s %5s %7s %7s %7s %8s" cell master stage loads wire cell delay arrival]

    # Cells
    set previous 0.0
    set total 0.0
    set stage_delays {}
    foreach row $rows {
        lassign $row cell master input output net
        set driver [get_full_name $output]
        if {[dict exists $::unannotated $driver]} {
            fail "$driver drives a net with parasitics"
        }
        set output_time [latency $output]
        if {$output_time eq ""} {
            fail "$::clock rises at $driver"
        }
        if {$master eq "port"} {
            set stage "pin and trunk"
            set input_time 0.0
        } else {
            set stage [stage_of $cell $master]
            set input_time [latency $input]
            if {$input_time eq ""} {
                fail "$::clock rises at [get_full_name $input]"
            }
        }
        set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
        set wire  [expr {$input_time - $previous}]
        set delay [expr {$output_time - $previous}]
        puts [format "  %-56s %-11s %-16s %5d %7.3f %7.3f %7.3f %8.3f" $cell [short_master $master] $stage \
            $loads $wire [expr {$delay - $wire}] $delay $output_time]
        if {![dict exists $stage_delays $stage]} {
            dict set stage_delays $stage 0.0
        }
        dict set stage_delays $stage [expr {[dict get $stage_delays $stage] + $delay}]
        set total [expr {$total + $delay}]
        set previous $output_time
    }

    # Register pin
    set wire [expr {$arrival - $previous}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts [format "  %-56s %-11s %-16s %5s %7.3f %7.3f %7.3f %8.3f" $name [short_master $master] \
        "register wire" "" $wire 0.0 $wire $arrival]
    dict set stage_delays "register wire" $wire
    set total [expr {$total + $wire}]

    # Stage summary
    puts ""
    puts [format "  %-18s %10s %11s" stage "delay (ns)" cumulative]
    set cumulative 0.0
    dict for {stage delay} $stage_delays {
        set cumulative [expr {$cumulative + $delay}]
        puts [format "  %-18s %10.3f %11.3f" $stage $delay $cumulative]
    }
    if {abs($total - $arrival) > 0.001} {
        fail [format "stage delays of %s sum to %.4f ns against its arrival of %.4f ns" $name $total $arrival]
    }
    puts [format "PASS stage delays sum to the arrival of %.3f ns within 1 ps" $arrival]
}

# ============================================================
# Latest and earliest registers
# ============================================================

lassign [extremes all] count earliest latest
report_path latest $latest
report_path earliest $earliest

puts ""
puts [format "%s %s %s: latest %.3f ns, earliest %.3f ns, skew %.3f ns" $clock $stage $corner \
    [dict get $latencies $latest] [dict get $latencies $earliest] \
    [expr {[dict get $latencies $latest] - [dict get $latencies $earliest]}]]
puts "report_clock_stages: $stage $corner, 0 failures"
exit 0
