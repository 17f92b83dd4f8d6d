# ------------------------------------------------------------------
# partition.toml  Sign-off of one hardened swchip partition
# ------------------------------------------------------------------

include = ["signoff/partition.limits.toml", "signoff/supply/${kind}_$variant.toml"]
name = "$kind-$variant"
design = "signoff/$kind.json"
patience = 2

[vars]
kind = "hdr_parser"
variant = "full"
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

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Activity is counted over the workload's full-load window alone
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
