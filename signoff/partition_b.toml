# ------------------------------------------------------------------
# partition_b.toml  Sign-off of a partition of arrangement B
# ------------------------------------------------------------------

# The feed points of signoff/partition.toml come from A's routed top, so
# B's partitions are signed off without them, and power and ir stay out.
include = ["signoff/partition.limits.toml"]
name = "$kind-$variant"
design = "signoff/${kind}_$variant.json"
patience = 2

[vars]
kind = "hdr_parser"
variant = "full_b"
period_ps = "1200"

[files]
synth = "build/partition/$variant/$kind/results/1_2_yosys.v"
odb = "build/partition/$variant/$kind/results/6_final.odb"

[[mode]]
name = "func"
sdc = ["flow/partition/$kind.sdc"]
vars = { PARTITION_PERIOD_PS = "$period_ps" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"
