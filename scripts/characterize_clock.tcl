# ============================================================
# characterize_clock.tcl  Clock stage delays by corner
# ============================================================

source flow/config.tcl
set out_dir [expr {[info exists ::env(CHAR_DIR)] ? $::env(CHAR_DIR) : "build/clock_stages"}]
set corner  [expr {[info exists ::env(CHAR_CORNER)] ? $::env(CHAR_CORNER) : "ss"}]
file mkdir $out_dir

set kit       sky130_fd_sc_hd__
set leaf      clkbuf_16
set register  sdfxtp_1
set buffers   {clkbuf_16 buf_16}
set tips      {sdlclkp_4 clkbuf_4 clkbuf_8}

# ============================================================
# Test structures
# ============================================================

# Each structure starts at a driver on one clock port. Positions are
# in um, and structures may overlap, because only their wires count.
# chain: five buffers back and forth along one line, measured from the
# third to the fourth, where the input slew has settled.
# fan: one buffer driving several buffers on a circle.
# tip: a gate or driver with leaves spread along a line, each leaf
# driving 28 registers over 150 um.
# direct: a gate driving registers with no leaf.
set spacings     {250 500 750 1000 1250 1500 2000}
set fanouts      {{4 150} {4 300} {6 150} {6 300} {8 150} {8 300} {12 300}}
set tip_loads    {{1 0} {2 150} {3 150} {4 150} {4 300} {6 300}}
set direct_loads {14 21 28}
set leaf_registers 28
set leaf_span      150.0

set cells  {}
set place  {}
set starts {}

proc cell {name master x y input output} {
    lappend ::cells [list $name $::kit$master $input $output]
    dict set ::place $name [list $x $y]
}

proc registers {prefix count x y net} {
    for {set bit 0} {$bit < $count} {incr bit} {
        cell ${prefix}_r$bit $::register \
            [expr {$x - $::leaf_span / 4.0 + ($bit % 7) * $::leaf_span / 12.0}] \
            [expr {$y - $::leaf_span / 4.0 + ($bit / 7) * $::leaf_span / 8.0}] $net ""
    }
}

# Every structure lies in the middle band, clear of the macros, which
# the estimates route round.
set y 500.0
foreach buffer $buffers {
    foreach spacing $spacings {
        set name chain_${buffer}_$spacing
        set net $name
        lappend starts $name
        for {set index 0} {$index < 5} {incr index} {
            cell ${name}_b$index $buffer [expr {200.0 + ($index % 2) * $spacing}] $y $net ${name}_n$index
            set net ${name}_n$index
        }
        set y [expr {$y + 25.0}]
    }
    foreach fan $fanouts {
        lassign $fan count radius
        set name fan_${buffer}_${count}_[expr {int($radius)}]
        set center_x 2500.0
        set center_y 1300.0
        lappend starts $name
        cell ${name}_drive $buffer [expr {$center_x - 200.0}] $center_y $name ${name}_a
        cell ${name}_root  $buffer $center_x $center_y ${name}_a ${name}_b
        for {set index 0} {$index < $count} {incr index} {
            set angle [expr {2.0 * acos(-1) * $index / $count}]
            cell ${name}_s$index $buffer [expr {$center_x + $radius * cos($angle)}] \
                [expr {$center_y + $radius * sin($angle)}] ${name}_b ${name}_s${index}_out
        }
    }
}

set y 1400.0
foreach tip $tips {
    foreach load $tip_loads {
        lassign $load count span
        set name tip_${tip}_${count}_[expr {int($span)}]
        set x0 400.0
        lappend starts $name
        cell ${name}_drive clkbuf_16 [expr {$x0 - 100.0}] $y $name ${name}_a
        cell ${name}_tip $tip $x0 $y ${name}_a ${name}_out
        for {set index 0} {$index < $count} {incr index} {
            set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
            set leaf_x [expr {$x0 - $span / 2.0 + $span * $fraction}]
            cell ${name}_leaf$index $leaf $leaf_x [expr {$y + 20.0}] ${name}_out ${name}_leaf${index}_out
            registers ${name}_leaf$index $leaf_registers $leaf_x [expr {$y + 20.0}] ${name}_leaf${index}_out
        }
        set y [expr {$y + 20.0}]
    }
}

set y 1000.0
foreach count $direct_loads {
    set name direct_$count
    lappend starts $name
    cell ${name}_drive clkbuf_16 2400.0 $y $name ${name}_a
    cell ${name}_tip sdlclkp_4 2500.0 $y ${name}_a ${name}_out
    registers $name $count 2500.0 $y ${name}_out
    set y [expr {$y + 40.0}]
}

# ============================================================
# Placement
# ============================================================

# The structures are added to the placed block, so that the wire
# estimates learn their layers from its nets. They are never written
# back.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [dict get [dict create ss $lib_slow tt $lib_typical ff $lib_fast] $corner]
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/2_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set port_net [odb::dbNet_create $block characterize_clock]
set port [odb::dbBTerm_create $port_net characterize_clock]
$port setIoType INPUT
$port setSigType CLOCK

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType CLOCK
    }
    return $net
}

foreach entry $cells {
    lassign $entry name master input output
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [dict get $place $name] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    switch -glob $master {
        *sdlclkp* { set pins {CLK GCLK} }
        *buf*     { set pins {A X} }
        default   { set pins {CLK {}} }
    }
    lassign $pins input_pin output_pin
    if {$input in $starts} {
        [$inst findITerm $input_pin] connect $port_net
    } else {
        [$inst findITerm $input_pin] connect [net_of $input]
    }
    if {$output_pin ne ""} {
        [$inst findITerm $output_pin] connect [net_of $output]
    }
}

set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_extraction_rules_file $rcx_rules.[dict get {ss max tt nom ff min} $corner].calibre

create_clock -name stages -period 12.5 [get_ports characterize_clock]
set_input_transition 0.10 [get_ports characterize_clock]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================
# Stage delays
# ============================================================

proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "characterize_clock: no arrival at $pin"
    }
    return $late
}

proc slew {pin} {
    return [format %.3f [get_property [get_pins $pin] slew_max]]
}

set report [open $out_dir/clock_stages_$corner.rpt w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "Corner $corner, estimates from the kit's RC rules of that corner"
line ""
line "Trunk stage: a buffer to the next one of its kind"
line [format "%-10s %-10s %10s %10s %10s" buffer spacing_um stage_ns slew_ns ns_per_mm]
foreach buffer $buffers {
    foreach spacing $spacings {
        set name chain_${buffer}_$spacing
        set stage [expr {[arrival ${name}_b3/A] - [arrival ${name}_b2/A]}]
        line [format "%-10s %-10d %10.3f %10s %10.3f" $buffer $spacing $stage [slew ${name}_b3/A] \
            [expr {$stage / ($spacing / 1000.0)}]]
    }
}

line ""
line "Fan-out stage: a buffer to K of its kind on a circle of radius R"
line [format "%-10s %-6s %8s %10s %10s" buffer loads radius_um stage_ns slew_ns]
foreach buffer $buffers {
    foreach fan $fanouts {
        lassign $fan count radius
        set name fan_${buffer}_${count}_[expr {int($radius)}]
        set stage [expr {[arrival ${name}_s0/A] - [arrival ${name}_root/A]}]
        line [format "%-10s %-6d %8d %10.3f %10s" $buffer $count $radius $stage [slew ${name}_s0/A]]
    }
}

line ""
line "Tip and leaf: a gate or driver to K leaves over S um, a leaf to 28 registers over $leaf_span um"
line [format "%-10s %-6s %8s %10s %10s %10s %10s" tip leaves span_um tip_ns slew_ns leaf_ns total_ns]
foreach tip $tips {
    foreach load $tip_loads {
        lassign $load count span
        set name tip_${tip}_${count}_[expr {int($span)}]
        set last [expr {$count - 1}]
        set input [expr {[string match sdlclkp* $tip] ? "CLK" : "A"}]
        set tip_in [arrival ${name}_tip/$input]
        set leaf_in [arrival ${name}_leaf$last/A]
        set register_in [arrival ${name}_leaf${last}_r27/CLK]
        line [format "%-10s %-6d %8d %10.3f %10s %10.3f %10.3f" $tip $count $span [expr {$leaf_in - $tip_in}] \
            [slew ${name}_leaf$last/A] [expr {$register_in - $leaf_in}] [expr {$register_in - $tip_in}]]
    }
}

line ""
line "Gate with no leaf: sdlclkp_4 to N registers over $leaf_span um"
line [format "%-10s %10s %10s" registers gate_ns slew_ns]
foreach count $direct_loads {
    set last [expr {$count - 1}]
    line [format "%-10d %10.3f %10s" $count [expr {[arrival direct_${count}_r$last/CLK] - [arrival direct_${count}_tip/CLK]}] \
        [slew direct_${count}_r$last/CLK]]
}
close $report
