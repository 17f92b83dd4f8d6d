# ------------------------------------------------------------------
# swchip.toml  Sign-off of the swchip top level after a flow run
# ------------------------------------------------------------------

include = "signoff/swchip.limits.toml"
name = "swchip-$variant-$run"
design = "signoff/swchip_$variant.json"
patience = 4

[vars]
variant = "reduced"
top = "reduced"
run = "baseline"
stage = "6_final"
period_ps = "1200"

[files]
synth = "build/top/$top/start/results/1_2_yosys.v"
odb = "build/top/$top/$run/results/$stage.odb"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]
vars = { PERIOD_PS = "$period_ps" }

[[mode]]
name = "test"
sdc = ["flow/top/test.sdc"]
vars = { PERIOD_PS = "$period_ps" }

# ------------------------------------------------------------------
# Partitions and their SRAMs
# ------------------------------------------------------------------

[[macro]]
name = "hdr_parser"
lef = "build/partition/$variant/hdr_parser/views/hdr_parser.lef"
lib = { slow = "build/partition/$variant/hdr_parser/views/hdr_parser_slow.lib", typical = "build/partition/$variant/hdr_parser/views/hdr_parser_typical.lib", fast = "build/partition/$variant/hdr_parser/views/hdr_parser_fast.lib" }

[[macro]]
name = "pkt_buffer"
lef = "build/partition/$variant/pkt_buffer/views/pkt_buffer.lef"
lib = { slow = "build/partition/$variant/pkt_buffer/views/pkt_buffer_slow.lib", typical = "build/partition/$variant/pkt_buffer/views/pkt_buffer_typical.lib", fast = "build/partition/$variant/pkt_buffer/views/pkt_buffer_fast.lib" }

[[macro]]
name = "out_sched"
lef = "build/partition/$variant/out_sched/views/out_sched.lef"
lib = { slow = "build/partition/$variant/out_sched/views/out_sched_slow.lib", typical = "build/partition/$variant/out_sched/views/out_sched_typical.lib", fast = "build/partition/$variant/out_sched/views/out_sched_fast.lib" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"
