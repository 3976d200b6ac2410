# ============================================================
# eco_route.tcl  Router options for the metal-only ECO
# ============================================================

# laypnr's detailed_route cures antenna violations at its end with
# diodes and repeaters unless told otherwise. A metal-only change may
# add no cell, so the cure uses metal bridges alone.
set route_options {-bridge_antennas}
