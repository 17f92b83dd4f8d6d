# ------------------------------------------------------------------
# hdr_parser_drop.mk  Grown header parser of the netlist drop
# ------------------------------------------------------------------

# The drop's parser has a deeper ingress FIFO (SWCHIP_PARSER_DROP) and is
# hardened in the outline of arrangement B's parser, with every pin where
# B's parser has it, so that B's placed top takes its views unchanged. The
# floorplan is therefore given by area, not by utilization.
export CORE_UTILIZATION =

include $(PARTITION_DIR)/../arrangement_b/hdr_parser.mk

override export VERILOG_DEFINES = $(VARIANT_DEFINES_$(VARIANT)) -DSWCHIP_ARRANGEMENT_B -DSWCHIP_PARSER_DROP

# B's parser, as its floorplan made it at 55% utilization
DIE_AREA_full  = 0 0 69.89 69.89
CORE_AREA_full = 1.512 1.62 68.364 68.31
export DIE_AREA  = $(DIE_AREA_$(VARIANT))
export CORE_AREA = $(CORE_AREA_$(VARIANT))

# B's parser abstract, whose pins the drop takes
export DROP_PINS_LEF
override export PRE_IO_PLACEMENT_TCL = $(PARTITION_DIR)/../arrangement_b/pins_drop.tcl
