# ============================================================
# floorplan_no_spares.tcl  Placed design with its spare cells removed
# ============================================================

# Applied by the floorplan check to a good placed DEF: every spare
# cell and tie cell goes, and with them the nets of their tie cells.
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
if {$removed == 0} {
    error "floorplan_no_spares: the design has no spare cells"
}
