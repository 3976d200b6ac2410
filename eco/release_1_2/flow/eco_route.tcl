# ============================================================
# eco_route.tcl  Routing of the changed nets on met1 to met3
# ============================================================

source flow/config.tcl
set eco_dir $::env(ECO_DIR)
set_thread_count $thread_count

# A scratch session from the patched DEF. Every unchanged net becomes
# special wiring here, so the router cannot move it, and the changed
# nets are routed alone below met4.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $eco_dir/7_patch.def
set block [ord::get_db_block]

set changed {}
set file [open $eco_dir/eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}

# Names read from DEF keep the escapes of their brackets
proc plain {name} {
    string map {\\ {}} $name
}
close $file

# ============================================================
# Held wiring
# ============================================================

set held_nets 0
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {[dict exists $changed $name]} {
        if {[$net getWire] ne "NULL"} {
            error "eco_route: changed net $name still has wiring"
        }
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "eco_route: $held_nets nets held as special wiring, $held_shapes shapes"

# ============================================================
# Route
# ============================================================

set_routing_layers -signal met1-met3
global_route -verbose

# Options of the router's own, such as its antenna cure, come from the
# tool hook
set route_options {}
if {[info exists ::env(ECO_ROUTE_HOOK)]} {
    source $::env(ECO_ROUTE_HOOK)
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 \
    -output_drc $eco_dir/7_route_drc.rpt -verbose 1 {*}$route_options
check_antennas -report_file $eco_dir/7_antenna.rpt

set routed 0
foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {![dict exists $changed $name]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        error "eco_route: $name was not routed"
    }
    incr routed
}
puts "eco_route: $routed changed nets routed"

# Only the changed nets' wiring is spliced into the patched DEF, so the
# held wiring is dropped before the DEF is written.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net destroySWires
        $net clearSpecial
    }
}
write_def $eco_dir/7_route.def
