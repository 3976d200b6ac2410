# ============================================================
# ceanothus_ecr.toml  Sign-off configuration of the block
# ============================================================

include = ["signoff/ceanothus_ecr.limits.toml", "signoff/ceanothus_ecr.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/ceanothus_ecr.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
