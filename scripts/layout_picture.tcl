# ============================================================
# layout_picture.tcl  PNG picture of a DEF
# ============================================================

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the standard cells whose names match PICTURE_ONLY, if given,
# stay in the picture. Each is marked by a region box 10 um larger on
# every side, since a cell row is under two pixels at this scale.
if {[info exists ::env(PICTURE_ONLY)]} {
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    set marks [odb::dbRegion_create $block picture_marks]
    set kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![string match $::env(PICTURE_ONLY) [$inst getName]]} {
            odb::dbInst_destroy $inst
            continue
        }
        set box [$inst getBBox]
        odb::dbBox_create $marks [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        incr kept
    }
    if {$kept == 0} {
        error "layout_picture: no cell matches $::env(PICTURE_ONLY)"
    }
}

# For a change: only the cells listed in PICTURE_CELLS and the wiring
# of the nets listed in PICTURE_NETS stay, the cells marked as above.
proc names_in {path} {
    set names {}
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        dict set names [lindex $line 0] 1
    }
    close $file
    return $names
}
if {[info exists ::env(PICTURE_CELLS)]} {
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set cells [names_in $::env(PICTURE_CELLS)]
    set nets [names_in $::env(PICTURE_NETS)]
    set marks [odb::dbRegion_create $block picture_marks]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![dict exists $cells [$inst getName]]} {
            odb::dbInst_destroy $inst
            continue
        }
        set box [$inst getBBox]
        odb::dbBox_create $marks [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $nets [string map {\\ {}} [$net getName]]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The supply straps hide the placement at this scale
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
