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

write_verilog $::env(EQUIV_NETLIST)
