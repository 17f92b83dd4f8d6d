# ------------------------------------------------------------------
# out_sched.mk  Arrangement B's output scheduler, flow settings
# ------------------------------------------------------------------

# The master queues three parsers' rings for each buffer in arrangement
# B, so its RTL is built with the arrangement's define. Every other setting
# is arrangement A's. The override keeps config.mk, which sets the defines
# after this file is read, from dropping it.
include $(PARTITION_DIR)/out_sched.mk

override export VERILOG_DEFINES = $(VARIANT_DEFINES_$(VARIANT)) -DSWCHIP_ARRANGEMENT_B
