# ============================================================
# eco_finish.tcl  Database and netlists of the changed layout
# ============================================================

source flow/config.tcl
set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $eco_dir/7_splice.def

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_verilog -include_pwr_gnd $eco_dir/6_final_power.v
