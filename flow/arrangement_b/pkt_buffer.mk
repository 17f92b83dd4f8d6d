# ------------------------------------------------------------------
# pkt_buffer.mk  Arrangement B's packet buffer, flow settings
# ------------------------------------------------------------------

# The master serves three parsers in arrangement B, so its RTL is built
# with the arrangement's define. Every other setting is arrangement A's.
# The override keeps config.mk, which sets the defines after this file is
# read, from dropping it.
include $(PARTITION_DIR)/pkt_buffer.mk

override export VERILOG_DEFINES = $(VARIANT_DEFINES_$(VARIANT)) -DSWCHIP_ARRANGEMENT_B
