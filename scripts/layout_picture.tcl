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

# The supply straps hide the placement at this scale
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
