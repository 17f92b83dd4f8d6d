# ------------------------------------------------------------------
# pkt_buffer.mk  Arrangement B's packet buffer, flow settings
# ------------------------------------------------------------------

# The master serves three parsers in arrangement B, so its RTL is built
# with the arrangement's define. The override keeps config.mk, which sets
# the defines after this file is read, from dropping it.
include $(PARTITION_DIR)/pkt_buffer.mk

override export VERILOG_DEFINES = $(VARIANT_DEFINES_$(VARIANT)) -DSWCHIP_ARRANGEMENT_B

# A third input adds half again to the input logic and its pins on the
# left edge. At arrangement A's 55% and aspect 0.45 the full buffer's
# global routing ended with 2102 overflows, all in the left half. At 48%
# and 0.55 it had none, but the repair after it stopped on an OpenROAD
# fault in the incremental router (GRT-0183, heap underflow in 3D maze
# routing). The core is therefore lower and taller than A's, and at 40%,
# since a stage at each input (registered beats) overflowed global routing
# at 48% (279 overflows, GRT-0116), and at 44% the hold repair's buffers
# overflowed the incremental global route (GRT-0232). The bank row still
# fits along the top edge.
CORE_UTILIZATION_full  = 40
CORE_ASPECT_RATIO_full = 0.58

# With that core and the stock hold margin of 15 ps, global routing left
# the SRAMs' address and write-data pins 15 ps of hold at the fast corner,
# and detailed routing took up to 25 ps of it (-9.8 ps on addr_in, whose
# clock pins sit 76 ps after the address registers' clock). The full
# buffer therefore repairs hold to 40 ps.
HOLD_SLACK_MARGIN_full = 40
export HOLD_SLACK_MARGIN = $(or $(HOLD_SLACK_MARGIN_$(VARIANT)),15)
