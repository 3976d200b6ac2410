# ============================================================
# config.tcl  Kit, view and flow settings
# ============================================================

set design_top   ceanothus_ecr
set build_dir    build/flow
set thread_count 4

# ============================================================
# Kit
# ============================================================

set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef     $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef     $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set lib_slow     $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_typical  $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set lib_fast     $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

set site_name    unithd
set tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell     sky130_fd_sc_hd__conb_1
set fill_cells   {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Probe and low-power cells are kept out. Enable flops are kept out
# too, so every register maps to a flop whose scan twin only adds a
# multiplexer.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__dlxtp_*
    sky130_fd_sc_hd__dlxbp_*
    sky130_fd_sc_hd__dlrtp_*
    sky130_fd_sc_hd__dlrbp_*
}

# The kit lists the cells whose layouts can break its rules beside some
# neighbours. A routed layout with and2_0 cells failed npc.2 spacing in
# sign-off DRC, so every listed cell is kept out.
set drc_exclude_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
set input [open $drc_exclude_file]
foreach cell [split [string trim [read $input]] \n] {
    lappend dont_use_cells [string trim $cell]
}
close $input

# ============================================================
# SRAM views
# ============================================================

# Run-time copies without the 0.04 ns pin slew limit, and with gate
# area on every input pin for antenna repair.
set sram_masters {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_libs $build_dir/views/${master}_TT_1p8V_25C.lib
    lappend sram_lefs $build_dir/views/$master.lef
}

# ============================================================
# Floorplan
# ============================================================

# Sizes in um, derived in the floorplan document. The core is on the
# row and site grid. The macro rows put their upper edges about 0.8 um
# above a 6.9 um routing grid line, which lifts the south row 1.38 um
# off the bottom core edge.
set die_area        {0 0 3074.64 2206.0}
set core_area       {25.3 24.48 3049.34 2181.44}

set channel_width   60.0
set macro_halo      2.0
set south_row_lift  1.38
set northeast_keep  100.0
set southeast_keep  200.0

# Middle band macros: wrapper, west edge from the core origin, top edge
set middle_macros {
    u_tb_ram  720.0  1304.9
    u_cw_ram 1550.0  1304.9
}

# Guide regions in die coordinates, with the units held inside (their
# registers and their own logic); other cells may enter
set guide_regions {
    west { 25.3  700.0  680.0 1734.0} {u_canceller}
    east {2500.0 600.0 3049.34 1700.0} {u_regen u_tx_fifo u_tx_if}
}

# Pin stretches in die coordinates: west and east by y, north and
# south by x
set west_pin_span   {1250 1700}
set east_pin_span   { 980 1300}
set north_pin_span  {2950 3040}
set south_pin_span  {2350 3040}

set signal_layers   met1-met4
set clock_layers    met3-met4
set pin_layer_h     met3
set pin_layer_v     met2
set tap_distance    14

# ============================================================
# Scan
# ============================================================

set scan_chain_count  8
set scan_band_height  40.0
set scan_lockup_cell  sky130_fd_sc_hd__dlxtn_1

# ============================================================
# Placement
# ============================================================

set signal_rc_layer met2
set clock_rc_layer  met3
set place_density   0.60
set cell_pad        1
# Repair keeps 10% of each slew and load limit in hand, as the ECO
# stage does for routed slews (0.45 ns). With 20%, one layout with the
# reset trees and spare groups carried 29,800 um2 of slew buffers and
# reached 46.65% utilization, over the 46.5% bound; with 10% the next
# carried 16,600 um2 and reached 46.46%.
set slew_margin     10
set cap_margin      10
set setup_margin    0.0

# Options of the setup repair that the tool set adds (tools/)
set repair_setup_options {}
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}

# ============================================================
# Spare cells
# ============================================================

# Derived in the floorplan document, section 8. Each group is this mix
# in one row, with one tie cell that holds every input low.
set spare_mix {
    sky130_fd_sc_hd__dfrtp_1  2
    sky130_fd_sc_hd__nand2_2  2
    sky130_fd_sc_hd__nor2_2   2
    sky130_fd_sc_hd__a21oi_2  1
    sky130_fd_sc_hd__o21ai_2  1
    sky130_fd_sc_hd__mux2_2   2
    sky130_fd_sc_hd__inv_2    2
    sky130_fd_sc_hd__buf_4    1
}

# Grid over the core (columns, rows), then groups at control units:
# name, instance pattern and slices
set spare_grid        {11 5}
set spare_units {
    regs   u_regs.*         2
    sync   u_sync_detect.*  2
    regen  u_regen*         1
    canc   u_canceller.*    1
}
set spare_unit_skip   u_canceller.g_lane*
set spare_group_count 41
set spare_reach       300.0
set spare_sample      10.0
