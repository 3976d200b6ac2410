# ============================================================
# report_utilization.tcl  Utilization of the core
# ============================================================

source flow/config.tcl
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}

set stage    $::env(UTIL_STAGE)
set target            46.0
set target_tolerance   0.5
set aspect_target      1.40
set aspect_tolerance   0.01
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc finish {} {
    puts "report_utilization: $::stage, $::failures failures"
    exit [expr {$::failures > 0}]
}

set database $build_dir/$stage.odb
if {![file exists $database]} {
    result 0 "database $database exists"
    finish
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $database

if {[info exists ::env(UTIL_EDIT)]} {
    source $::env(UTIL_EDIT)
}

# ============================================================
# Areas
# ============================================================

# Standard cells count with taps, clock, repair and hold buffers, and
# without fill and decap. Macros count in full.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set groups {macro 0.0 tap 0.0 clock 0.0 hold 0.0 logic 0.0}
set counts {macro 0 tap 0 clock 0 hold 0 logic 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {__(fill|decap)_} $name]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set instance [$inst getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match *tapvpwrvgnd* $name]} {
        set group tap
    } elseif {[regexp {^hold(_eco)?[0-9]+$} $instance]} {
        set group hold
    } elseif {[regexp {^(clock_|clkbuf_)} $instance]} {
        set group clock
    } else {
        set group logic
    }
    dict set groups $group [expr {[dict get $groups $group] + $area}]
    dict incr counts $group
}

result [expr {$core_area > 0.0}] [format "core area %.0f um2" $core_area]
result [expr {[dict get $counts logic] > 0}] "[dict get $counts logic] logic cells found"
if {$core_area <= 0.0} {
    finish
}

puts [format "%-8s %8s %12s %7s" group cells area_um2 percent]
set total 0.0
dict for {group area} $groups {
    puts [format "%-8s %8d %12.0f %7.2f" $group [dict get $counts $group] $area [expr {100.0 * $area / $core_area}]]
    set total [expr {$total + $area}]
}
set utilization [expr {100.0 * $total / $core_area}]
puts [format "%-8s %8s %12.0f %7.2f" total "" $total $utilization]
result [expr {abs($utilization - $target) <= $target_tolerance}] \
    [format "utilization %.2f %%, target %.1f +/- %.1f %%" $utilization $target $target_tolerance]

# The core is a whole number of sites and rows, so 1.4:1 is met to
# within one percent.
set aspect [expr {[$core dx] / double([$core dy])}]
result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core aspect %.3f:1, target %.2f:1 +/- %.2f" $aspect $aspect_target $aspect_tolerance]

finish
