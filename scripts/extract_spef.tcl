# ============================================================
# extract_spef.tcl  Parasitics of the final layout at one corner
# ============================================================

source flow/config.tcl

set def_file $::env(SPEF_DEF)
set corner   $::env(SPEF_CORNER)
set spef     $::env(SPEF_OUT)

if {![file exists $def_file]} {
    puts "extract_spef: $def_file missing"
    exit 1
}
set rules [dict create ss max tt nom ff min]
if {![dict exists $rules $corner]} {
    puts "extract_spef: corner $corner is not one of [dict keys $rules]"
    exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $def_file

# Each RC corner takes the kit's extraction rules of its own corner,
# as the sign-off extraction does.
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $spef
