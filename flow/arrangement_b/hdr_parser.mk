# ------------------------------------------------------------------
# hdr_parser.mk  Arrangement B's header parser, flow settings
# ------------------------------------------------------------------

# B's parser registers its reset on its own clock, so its RTL is built with
# the arrangement's define. Every other setting is arrangement A's. The
# override keeps config.mk, which sets the defines after this file is read,
# from dropping it.
include $(PARTITION_DIR)/hdr_parser.mk

override export VERILOG_DEFINES = $(VARIANT_DEFINES_$(VARIANT)) -DSWCHIP_ARRANGEMENT_B
