# ============================================================
# ceanothus_ecr_eco.toml  Sign-off configuration of the metal-only ECO
# ============================================================

include = ["signoff/ceanothus_ecr.limits.toml", "signoff/ceanothus_ecr.common.toml"]
name    = "ceanothus_ecr"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/ceanothus_ecr.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

# ============================================================
# Frozen layout
# ============================================================

# The start is release 1.1's routed layout, rebuilt by the flow. The
# change uses spare cells and new wiring on met1 to met3 only.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
except = ["spare_regs1_dfrtp_0", "spare_c02r2_dfrtp_0", "spare_c02r2_dfrtp_1"]
reason = "the three spare flops that hold CONTROL bit 2, its slot copy and the error sample's valid flag join the core clock tree as sinks; li1 and mcon change where the router enters the pins of the spare cells and of the cells whose nets changed"
