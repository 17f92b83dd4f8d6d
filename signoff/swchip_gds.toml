# ------------------------------------------------------------------
# swchip_gds.toml  swchip top-level sign-off with a streamed GDS
# ------------------------------------------------------------------

# The flow's final stage writes no GDS, so the release run streams one
# from each top's final DEF and names it here for drc and lvs.
include = "signoff/swchip.toml"

[vars]
gds = "build/top/reduced/signoff_gds/baseline/results/6_final.gds"

[files]
gds = "$gds"
