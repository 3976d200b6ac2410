# ============================================================
# spare_cells.tcl  Spare cell groups for metal-only changes
# ============================================================

# Groups go on a regular grid over the logic band and at the control
# units, by the spare cell settings of the configuration. Each group
# is one row of cells from its tie cell; the legalizer moves them onto
# free sites later.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================
# Obstacles
# ============================================================

# Macros with their halos, and the placement blockages that keep the
# west channels free, in dbu
set spare_macros {}
set spare_halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_macros [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
                               [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
}
if {![llength $spare_macros]} {
    error "spare_cells: no macro found"
}
set spare_obstacles $spare_macros
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Masters and the width of one group's row
set spare_masters {}
set spare_width 0
foreach {name count} [concat $tie_cell 1 $spare_mix] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare_cells: no master $name"
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            error "spare_cells: $name is a dont_use cell"
        }
    }
    dict set spare_masters $name $master
    set spare_width [expr {$spare_width + $count * [$master getWidth]}]
}
set spare_height [[dict get $spare_masters $tie_cell] getHeight]

# The first of the boxes that a group's row at x, y would overlap
proc spare_overlap {x y boxes} {
    set half [expr {$::spare_width / 2}]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x + $half > $bx0 && $x - $half < $bx1 && $y + $::spare_height > $by0 && $y < $by1} {
            return $box
        }
    }
    return ""
}

# A point in a channel, or a unit's point in a macro, moves out by the
# shortest way.
proc spare_clear {x y} {
    set half [expr {$::spare_width / 2 + 1}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set box [spare_overlap $x $y $::spare_obstacles]
        if {$box eq ""} {
            return [list $x $y]
        }
        lassign $box bx0 by0 bx1 by1
        set moves [list [list [expr {$x + $half - $bx0}] [expr {$bx0 - $half}] $y] \
                        [list [expr {$bx1 - $x + $half}] [expr {$bx1 + $half}] $y] \
                        [list [expr {$y + $::spare_height - $by0}] $x [expr {$by0 - $::spare_height}]] \
                        [list [expr {$by1 - $y}] $x $by1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    error "spare_cells: no free place near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
}

# ============================================================
# Group positions
# ============================================================

set core [$block getCoreArea]
lassign $spare_grid spare_columns spare_rows
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]
set spare_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        if {[spare_overlap $x $y $spare_macros] eq ""} {
            lappend spare_points [format "c%02dr%d" $column $row] {*}[spare_clear $x $y]
        }
    }
}
set grid_groups [expr {[llength $spare_points] / 3}]

# Each control unit's cells are cut into equal slices along the longer
# side of their box, and a group goes to the median of each slice.
foreach {label pattern slices} $spare_units {
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] && ![string match $spare_unit_skip $name]} {
            lappend cells [$inst getLocation]
        }
    }
    if {[llength $cells] < $slices} {
        error "spare_cells: $pattern matches [llength $cells] cells"
    }
    set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set cells [lsort -integer -index $axis $cells]
    for {set slice 0} {$slice < $slices} {incr slice} {
        set part [lrange $cells [expr {$slice * [llength $cells] / $slices}] \
                               [expr {($slice + 1) * [llength $cells] / $slices - 1}]]
        set xs [lsort -integer [lmap cell $part {lindex $cell 0}]]
        set ys [lsort -integer [lmap cell $part {lindex $cell 1}]]
        set middle [expr {[llength $part] / 2}]
        lappend spare_points $label$slice {*}[spare_clear [lindex $xs $middle] [lindex $ys $middle]]
    }
}

set group_count [expr {[llength $spare_points] / 3}]
if {$group_count != $spare_group_count} {
    error "spare_cells: $group_count groups ($grid_groups on the grid), designed $spare_group_count"
}

# ============================================================
# Groups
# ============================================================

# Site and row of a point, so that the row starts on the grid
proc spare_row_of {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set site [[$row getSite] getWidth]
            return [list $row [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]]
        }
    }
    return ""
}

# The legalizer pushes any cell that is not in a guide region's group
# out of the region, so a group that lies in a region joins it.
set spare_regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend spare_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $group
    }
}

proc spare_region_of {x y} {
    foreach {box group} $::spare_regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $group
        }
    }
    return ""
}

# Every input, the flop's clock and reset included, is held low by
# the group's tie cell. Low on RESET_B keeps Q at 0.
set spare_area 0.0
foreach {group x y} $spare_points {
    set start_x [expr {$x - $spare_width / 2}]
    set place [spare_row_of $start_x $y]

    # A median that falls where rows are cut (beside a macro) moves to
    # the nearest row, up or down in steps of one row height.
    for {set step 1} {$place eq "" && $step <= 40} {incr step} {
        foreach offset [list [expr {$step * $spare_height}] [expr {-$step * $spare_height}]] {
            set place [spare_row_of $start_x [expr {$y + $offset}]]
            if {$place ne ""} {
                set y [expr {$y + $offset}]
                break
            }
        }
    }
    if {$place eq ""} {
        error "spare_cells: group $group at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is on no row"
    }
    lassign $place row cell_x cell_y
    set tie_net [odb::dbNet_create $block spare_${group}_lo]
    $tie_net setSigType SIGNAL
    set members {}
    foreach {name count} [concat $tie_cell 1 $spare_mix] {
        set master [dict get $spare_masters $name]
        regsub {^.*__(.*)_[0-9]+$} $name {\1} short
        for {set index 0} {$index < $count} {incr index} {
            set cell_name [expr {$name eq $tie_cell ? "spare_${group}_tie" : "spare_${group}_${short}_$index"}]
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
            lappend members $inst
            if {$name eq $tie_cell} {
                [$inst findITerm LO] connect $tie_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            set cell_x [expr {$cell_x + [$master getWidth]}]
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }

    # Kept from repair once connected
    set region_group [spare_region_of $x $y]
    foreach inst $members {
        if {$region_group ne ""} {
            $region_group addInst $inst
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
}

puts [format "spare_cells: %d groups (%d on the grid, %d at control units), %.0f um2" \
          $group_count $grid_groups [expr {$group_count - $grid_groups}] $spare_area]
