# ============================================================
# pnr_settings.tcl  laypnr options of the repair steps
# ============================================================

# Setup repair changes only the cells of failing paths. By default
# laypnr sizes every cell for slack once no path fails, and at the
# placement of release 1.2's layout it upsized 5,494 cells on paths
# that met.
set repair_setup_options {-few_cells}
