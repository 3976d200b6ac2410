# ============================================================
# equiv_netlist.tcl  Stage netlist for the equivalence check
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/$::env(EQUIV_STAGE).odb

# Scan outputs are not compared, so they leave the netlist. Lock-up
# latches feed only scan inputs, which scan_en held low never selects,
# and have no partner in the RTL, so each is bridged from D to Q and
# removed. Taps have no function.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sky130_fd_sc_hd__dlxtn_* [$master getName]]} {
        set input [[$inst findITerm D] getNet]
        set output [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}

# The tree stage clones clock gates, each clone on the same clock,
# enable and test enable as its original. Their registers go back onto
# the original gate, so that each gate has its partner in the RTL.
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_clone_[0-9]+$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original getMaster] getName] ne [[$inst getMaster] getName]} {
        puts "equiv_netlist: clone [$inst getName] has no original"
        exit 1
    }
    set clone_net [[$inst findITerm GCLK] getNet]
    set gate_net  [[$original findITerm GCLK] getNet]
    foreach iterm [$clone_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $gate_net
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
}

# For the proof of release 1.2 against release 1.1: registers whose
# output is held at 1, and registers cut from the comparison, whose
# output becomes an input and whose output port is held at 0.
if {[info exists ::env(EQUIV_HIGH)]} {
    set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    foreach name $::env(EQUIV_HIGH) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "equiv_netlist: no register $name to hold"
            exit 1
        }
        set output [[$inst findITerm Q] getNet]
        $inst setDoNotTouch 0
        $output setDoNotTouch 0
        [$inst findITerm Q] disconnect
        set tie [odb::dbInst_create $block $tie_master ${name}_held]
        [$tie findITerm HI] connect $output
        puts "equiv_netlist: $name held at 1"
    }
}
if {[info exists ::env(EQUIV_CUT)]} {
    foreach {name port} $::env(EQUIV_CUT) {
        set inst [$block findInst $name]
        set bterm [$block findBTerm $port]
        if {$inst eq "NULL" || $bterm eq "NULL"} {
            puts "equiv_netlist: no register $name or port $port to cut"
            exit 1
        }
        set output [[$inst findITerm Q] getNet]
        set port_net [$bterm getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL"} {
            $port_net setDoNotTouch 0
            [$driver getInst] setDoNotTouch 0
            $driver disconnect
        }
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${name}_port_low]
        [$tie findITerm LO] connect $port_net
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        set input [odb::dbBTerm_create $output cut_[regsub -all {[^A-Za-z0-9]} $name _]]
        $input setIoType INPUT
        puts "equiv_netlist: $name cut, $port held at 0"
    }
}

write_verilog $::env(EQUIV_NETLIST)
