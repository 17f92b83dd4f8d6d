# ------------------------------------------------------------------
# swchip_power.toml  Power and IR drop of the swchip top level
# ------------------------------------------------------------------

# The top's own settings stay in swchip.toml, whose [vars] are given here
# with -D, since an including file may not set them again.
include = ["signoff/swchip.toml", "signoff/supply/swchip_$variant.toml"]

# Activity is counted over the workload's full-load window alone
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Each partition draws the power of its own run at the same workload
# (runs/2026-12-23-ir-drop.md), since its views state none.
macro_mw = { hdr_parser = 9.922, pkt_buffer = 26.78, out_sched = 7.271 }
