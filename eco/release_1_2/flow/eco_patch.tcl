# ============================================================
# eco_patch.tcl  Erasure rule mapped onto spare cells
# ============================================================

source flow/config.tcl
set base_dir $build_dir
set eco_dir  $::env(ECO_DIR)

read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================
# Spare groups
# ============================================================

# Cells of a group are named spare_GROUP_KIND_INDEX and hang on the
# group's tie net spare_GROUP_lo until the change takes them.
set spare_cells {}
set spare_ties  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([a-z0-9]+)_tie$} $name -> group]} {
        dict set spare_ties $group $inst
    } elseif {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind index]} {
        dict lappend spare_cells $group [list $kind $index $inst]
    }
}
puts "eco_patch: [dict size $spare_ties] spare groups"

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name"
    }
    return $inst
}

proc free_cells {group kind} {
    set cells {}
    foreach cell [lsort -index 1 -integer [dict get $::spare_cells $group]] {
        lassign $cell cell_kind index inst
        if {$cell_kind ne $kind || [dict exists $::used [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne "spare_${group}_lo"} {
                    set free 0
                }
            }
        }
        if {$free} {
            lappend cells $inst
        }
    }
    return $cells
}

# The group nearest to a point that still holds every kind asked for
proc nearest_group {point kinds} {
    lassign $point x y
    set best ""
    set best_distance 0
    dict for {group tie} $::spare_ties {
        set need {}
        foreach kind $kinds {
            dict incr need $kind
        }
        set enough 1
        dict for {kind count} $need {
            if {[llength [free_cells $group $kind]] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        lassign [center $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_patch: no spare group holds $kinds"
    }
    return $best
}

proc centroid {names} {
    set sx 0
    set sy 0
    foreach name $names {
        lassign [center [inst_of $name]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]
}

set used {}
proc take {group kind role} {
    set inst [lindex [free_cells $group $kind] 0]
    if {$inst eq ""} {
        error "eco_patch: group $group has no free $kind"
    }
    dict set ::used [$inst getName] $role
    return $inst
}

# ============================================================
# Netlist edits
# ============================================================

set changed_nets {}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        puts "eco_patch: new net $name"
    }
    return $net
}

proc join_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    # Spare cells and their tie nets are kept from repair, so the flag
    # is lifted for the edit and set again after it.
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    set net [net_of $net_name]
    set net_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_keep
    $inst setDoNotTouch $keep
    dict set ::changed_nets $net_name 1
}

# ============================================================
# Clock and reset leaves
# ============================================================

# A net's path to its source: clock gates and the source pin. Buffers
# and inverters are passed, gates are named, so two leaves with equal
# paths carry the same gated or free clock.
proc source_path {net stop_at_logic} {
    set path {}
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                lappend path [[lindex $bterms 0] getName]
            } else {
                lappend path undriven
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            lappend path [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|clkinv)} $master -> - kind]} {
            if {[string match *inv $kind]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            lappend path [expr {$stop_at_logic ? [$net getName] : [$inst getName]}]
            break
        }
    }
    lappend path $inverted
    return $path
}

proc has_upper_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set upper 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getName] in {met4 met5}} {
            set upper 1
            break
        }
    }
    return $upper
}

# The leaf nearest to a cell among the nets that drive pin_name of
# registers like the reference, with the same path to the source and
# no wiring on met4 or above.
proc nearest_leaf {inst reference pin_name stop_at_logic} {
    set reference_net [[[inst_of $reference] findITerm $pin_name] getNet]
    set path [source_path $reference_net $stop_at_logic]
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    set seen {}
    foreach candidate [$::block getInsts] {
        set iterm [$candidate findITerm $pin_name]
        if {$iterm eq "NULL" || [string match spare_* [$candidate getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        set name [$net getName]
        if {![dict exists $seen $name]} {
            dict set seen $name [expr {[source_path $net $stop_at_logic] eq $path && ![has_upper_wiring $net]}]
        }
        if {[dict get $seen $name]} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_patch: no leaf like [$reference_net getName] for [$inst getName]"
    }
    puts [format "eco_patch: %-28s %-6s %-28s %.1f um from its nearest sink" [$inst getName] $pin_name $best \
              [expr {$best_distance / double($::dbu)}]]
    return $best
}

# ============================================================
# Register bit and read-back
# ============================================================

# CONTROL bit 2 sits with the core copy of ADAPT_EN. Its load enable
# (a CONTROL write with byte 0, or the core reset) and the buffered
# inverse of the core reset are the nets that feed ADAPT_EN's register.
set regs_group [nearest_group [centroid {u_regs.adapt_enable$_DFFE_PP_ _62726_ _48475_ {u_regs.write_data[2]$_DFFE_PP_}}] \
                    {dfrtp mux2 nand2 inv inv a21oi buf}]
puts "eco_patch: register group $regs_group"

set bit_reg   [take $regs_group dfrtp u_regs.erasure_adapt]
set bit_mux   [take $regs_group mux2  {load enable of erasure_adapt}]
set bit_nand  [take $regs_group nand2 {write data of erasure_adapt}]
set bit_inv   [take $regs_group inv   {write data of erasure_adapt}]
set read_inv  [take $regs_group inv   {RS_CORRECTED term of read bit 2}]
set read_gate [take $regs_group a21oi {CONTROL term of read bit 2}]
set bit_buf   [take $regs_group buf   {erasure_adapt to the canceller}]

# Write data bit 2 comes from a single-drive register 160 um away, so a
# buffer from the group beside that register drives the branch.
set data_group [nearest_group [center [inst_of {u_regs.write_data[2]$_DFFE_PP_}]] buf]
set data_buf [take $data_group buf {write data bit 2 to erasure_adapt}]
join_pin $data_buf A        {u_regs.write_data[2]}
join_pin $data_buf X        eco_write_data_2
puts "eco_patch: write data buffer in group $data_group"

join_pin $bit_nand A        net2308
join_pin $bit_nand B        eco_write_data_2
join_pin $bit_nand Y        eco_erasure_load_n
join_pin $bit_inv  A        eco_erasure_load_n
join_pin $bit_inv  Y        eco_erasure_load
join_pin $bit_mux  A0       eco_erasure_adapt
join_pin $bit_mux  A1       eco_erasure_load
join_pin $bit_mux  S        _17845_
join_pin $bit_mux  X        eco_erasure_next
join_pin $bit_reg  D        eco_erasure_next
join_pin $bit_reg  Q        eco_erasure_adapt
join_pin $bit_reg  CLK      [nearest_leaf $bit_reg u_regs.adapt_enable\$_DFFE_PP_ CLK 0]

# The register has a synchronous reset only, so its reset pin is held high
join_pin [dict get $spare_ties $regs_group] HI eco_${regs_group}_hi
join_pin $bit_reg  RESET_B  eco_${regs_group}_hi

# Read bit 2 ORs the CONTROL term into the RS_CORRECTED term, at the
# third input of the gate that collects the core registers' bit 2.
join_pin $read_inv  A       _18048_
join_pin $read_inv  Y       eco_read_rs_fixed
join_pin $read_gate A1      _16091_
join_pin $read_gate A2      eco_erasure_adapt
join_pin $read_gate B1      eco_read_rs_fixed
join_pin $read_gate Y       eco_read_bit2_n
join_pin [inst_of _48475_] A3 eco_read_bit2_n

join_pin $bit_buf  A        eco_erasure_adapt
join_pin $bit_buf  X        eco_erasure_adapt_1

# ============================================================
# Canceller
# ============================================================

# Both slot registers load in phase 6 like control_adapt. The phase 6
# decode _10801_ (an inverter of the decode's inverse) feeds the
# group's buffer, which drives both selects.
set canceller_group [nearest_group [centroid {u_canceller.control_adapt$_DFFE_PP0P_ remap18461 u_canceller.cln_valid$_DFFE_PP0P_ _42207_}] \
                         {dfrtp dfrtp mux2 mux2 o21ai inv buf}]
puts "eco_patch: canceller group $canceller_group"

set slot_reg   [take $canceller_group dfrtp u_canceller.control_erasure]
set slot_mux   [take $canceller_group mux2  {load enable of control_erasure}]
set valid_reg  [take $canceller_group dfrtp u_canceller.error_valid]
set valid_mux  [take $canceller_group mux2  {load enable of error_valid}]
set gate_or    [take $canceller_group o21ai {adaptation gate}]
set gate_inv   [take $canceller_group inv   {adaptation gate}]
set phase_buf  [take $canceller_group buf   {phase 6 select of both slot registers}]

# Repeaters from the register to the canceller: the path through groups
# with a free buffer with the fewest hops of at most 450 um, so that a
# buffer's output slew stays within the 0.5 ns limit at ss.
set hop_limit [expr {450 * $dbu}]
proc group_distance {a b} {
    lassign [center [dict get $::spare_ties $a]] xa ya
    lassign [center [dict get $::spare_ties $b]] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}
set best [dict create $regs_group [list 0 0 {}]]
set queue [list $regs_group]
while {[llength $queue]} {
    set here [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $best $here] hops length path
    foreach group [dict keys $spare_ties] {
        set step [group_distance $here $group]
        if {$group eq $here || $step > $hop_limit} {
            continue
        }
        if {$group ne $canceller_group && ![llength [free_cells $group buf]]} {
            continue
        }
        set cost [list [expr {$hops + 1}] [expr {$length + $step}]]
        if {[dict exists $best $group]} {
            lassign [dict get $best $group] old_hops old_length
            if {$old_hops < [lindex $cost 0] || ($old_hops == [lindex $cost 0] && $old_length <= [lindex $cost 1])} {
                continue
            }
        }
        dict set best $group [list {*}$cost [concat $path [list $group]]]
        if {$group ne $canceller_group} {
            lappend queue $group
        }
    }
}
if {![dict exists $best $canceller_group]} {
    error "eco_patch: no chain of spare buffers from $regs_group to $canceller_group"
}
set source eco_erasure_adapt_1
set k 0
foreach group [lrange [lindex [dict get $best $canceller_group] 2] 0 end-1] {
    incr k
    set repeater [take $group buf "repeater $k of erasure_adapt"]
    join_pin $repeater A $source
    set source eco_erasure_adapt_[expr {$k + 1}]
    join_pin $repeater X $source
    puts "eco_patch: repeater $k in group $group"
}

set clock_leaf [nearest_leaf $slot_reg u_canceller.control_adapt\$_DFFE_PP0P_ CLK 0]
set reset_leaf [nearest_leaf $slot_reg u_canceller.control_adapt\$_DFFE_PP0P_ RESET_B 1]

join_pin $phase_buf A       _10801_
join_pin $phase_buf X       eco_last_phase

join_pin $slot_mux  A0      eco_control_erasure
join_pin $slot_mux  A1      $source
join_pin $slot_mux  S       eco_last_phase
join_pin $slot_mux  X       eco_control_erasure_next
join_pin $slot_reg  D       eco_control_erasure_next
join_pin $slot_reg  Q       eco_control_erasure
join_pin $slot_reg  CLK     $clock_leaf
join_pin $slot_reg  RESET_B $reset_leaf

# The valid flag comes from cln_valid's clkbuf_4 copy net1482, through
# a buffer of the group nearest to that copy's driver, since neither
# the register nor the clkbuf_4 has slew to spare for the 350 um branch.
set valid_group [nearest_group [center [inst_of rebuffer1482]] buf]
set valid_buf [take $valid_group buf {valid flag to error_valid}]
join_pin $valid_buf A       net1482
join_pin $valid_buf X       eco_slot_valid
puts "eco_patch: valid flag buffer in group $valid_group"

join_pin $valid_mux A0      eco_error_valid
join_pin $valid_mux A1      eco_slot_valid
join_pin $valid_mux S       eco_last_phase
join_pin $valid_mux X       eco_error_valid_next
join_pin $valid_reg D       eco_error_valid_next
join_pin $valid_reg Q       eco_error_valid
join_pin $valid_reg CLK     $clock_leaf
join_pin $valid_reg RESET_B $reset_leaf

# update_on is the NAND of the ring and fill term (net13734), the phase
# term (slot_phase != 7) and control_adapt. The ring and fill input now
# takes that term AND (error_valid OR control_erasure). Of the three,
# control_adapt has the most slack but single drive for the 200 um
# branch, and the ring and fill term has more slack than the phase term.
join_pin $gate_or  A1       eco_error_valid
join_pin $gate_or  A2       eco_control_erasure
join_pin $gate_or  B1       net13734
join_pin $gate_or  Y        eco_adapt_gated_n
join_pin $gate_inv A        eco_adapt_gated_n
join_pin $gate_inv Y        eco_adapt_gated
join_pin [inst_of remap18461] A eco_adapt_gated

# ============================================================
# Changed nets
# ============================================================

# The old wiring of every changed net goes; it is routed again on met1
# to met3 only, so a net with wiring on met4 or above must not change.
set upper {}
dict for {name -} $changed_nets {
    set net [$block findNet $name]
    if {[has_upper_wiring $net]} {
        lappend upper $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[llength $upper]} {
    error "eco_patch: changed nets with wiring on met4 or above: $upper"
}

set out [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $out $name
}
close $out

set out [open $eco_dir/eco_cells.txt w]
dict for {name role} $used {
    set inst [inst_of $name]
    lassign [center $inst] x y
    puts $out [format "%-26s %-28s %8.1f %8.1f  %s" $name [[$inst getMaster] getName] \
                   [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $role]
}
close $out

# Registers of the RTL that spare flops now hold
set out [open $eco_dir/eco_registers.txt w]
foreach inst [list $bit_reg $slot_reg $valid_reg] {
    puts $out "[$inst getName] [dict get $used [$inst getName]]"
}
close $out

puts "eco_patch: [dict size $used] spare cells used, [dict size $changed_nets] nets changed"
write_db  $eco_dir/7_patch.odb
write_def $eco_dir/7_patch.def
