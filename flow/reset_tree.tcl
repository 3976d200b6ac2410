# ============================================================
# reset_tree.tcl  Buffer trees for the synchronized resets
# ============================================================

# Every reset synchronizer ends in its scan bypass multiplexer, whose
# output drives the reset pins of its domain. Left to repair, the core
# reset (3,348 pins over the whole die) became a chain of 24 buffers.
# Each output gets a tree instead, built from the pins' locations, and
# the tree's buffers are kept from repair.
source flow/fanout_tree.tcl

# A leaf is a buf_8 over at most 24 reset pins within 250 um, about
# 160 fF with its wire. Upper levels take four branches each, on buf_12
# or, over 1,000 um, buf_16. Every branch gets a buf_8 repeater each
# 300 um, so that no buffer drives much more than 1,200 um of wire, and
# the line from the multiplexer to the root one each 600 um. Split by
# count alone, leaves over sparse registers spread past 1,000 um, and
# branches of up to 600 um left a buffer driving 2,400 um of wire.
set reset_leaf_fanout  24
set reset_trunk_fanout 4
set reset_masters      {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set reset_leaf_span    250.0
set reset_reach        300.0
set reset_repeater     sky130_fd_sc_hd__buf_8

set block [ord::get_db_block]
set synchronizers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*_reset)\.held} [$inst getName] -> unit]} {
        lappend synchronizers $inst $unit
    }
}
if {![llength $synchronizers]} {
    error "reset_tree: no reset synchronizer found"
}

foreach {held unit} $synchronizers {
    set bypass ""
    foreach iterm [gather_loads [[$held findITerm Q] getNet]] {
        if {[string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
            set bypass [$iterm getInst]
        }
    }
    if {$bypass eq ""} {
        error "reset_tree: no bypass multiplexer after [$held getName]"
    }

    set reset_net [[$bypass findITerm X] getNet]
    set loads [gather_loads $reset_net]
    lassign [$bypass getLocation] start_x start_y
    lassign [build_fanout_tree [string map {. _} $unit]_tree $reset_net $loads $start_x $start_y \
                 $reset_leaf_fanout $reset_trunk_fanout $reset_masters $reset_leaf_span $reset_reach $reset_repeater] tree levels
    # Repair sees the trees' nets as too long or too exposed to their
    # neighbours and put 46 buffers on them at the tree stage, up to
    # 18 stages deep. Their nets are kept as built, and any slew left
    # on them is mended by resizing in the ECO stage.
    $reset_net setDoNotTouch 1
    foreach buffer $tree {
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    puts "reset_tree: [$held getName], [llength $loads] loads on [llength $tree] buffers in $levels levels"
}

# ============================================================
# Reset pins
# ============================================================

# Each reset pin reaches its own domain's synchronizer and scan bypass
# multiplexer, which may lie far from the pin. Each pin's port buffer
# gets a tree of the same kind, with a buf_12 repeater every 600 um on
# its branches, so that repair does not chain buffers on it.
set pin_reach    600.0
set pin_repeater sky130_fd_sc_hd__buf_12

foreach port {core_rst_n cfg_rst_n rx_rst_n tx_rst_n} {
    set port_buffer ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "reset_tree: no port buffer on $port"
    }
    set pin_net [[single_input_cell $port_buffer] getNet]
    set loads [gather_loads $pin_net]
    lassign [$port_buffer getLocation] start_x start_y
    lassign [build_fanout_tree ${port}_tree $pin_net $loads $start_x $start_y \
                 $reset_leaf_fanout $reset_trunk_fanout $reset_masters $reset_leaf_span $pin_reach $pin_repeater] tree levels
    $pin_net setDoNotTouch 1
    foreach buffer $tree {
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    puts "reset_tree: $port, [llength $loads] loads on [llength $tree] buffers in $levels levels"
}
