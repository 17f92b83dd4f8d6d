# ------------------------------------------------------------------
# config.mk  Flow settings shared by every partition kind
# ------------------------------------------------------------------

export PLATFORM    = asap7
export DESIGN_NAME = $(KIND)

include $(KIND_MK)

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

RTL_DIR = $(ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/swchip_pkg.sv $(RTL_DIR)/swchip_fifo.sv \
  $(RTL_DIR)/swchip_mix.sv $(RTL_DIR)/$(KIND).sv
export SYNTH_HDL_FRONTEND = slang

VARIANT_DEFINES_full    =
VARIANT_DEFINES_reduced = -DSWCHIP_REDUCED
export VERILOG_DEFINES = $(VARIANT_DEFINES_$(VARIANT))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Synthesis maps at the slow corner. The platform default is the fast one.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = $(PERIOD_PS)

# The platform's adder map gives ripple chains of FAx1, which are far too
# slow for the check stages. ABC maps the adders instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SDC_FILE = $(PARTITION_SDC)

FAKERAM_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
FAKERAM_LEFS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)
export ADDITIONAL_LEFS = $(FAKERAM_LEFS)
export GDS_ALLOW_EMPTY = fakeram.*

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# The fakeram macros have a single view, so it goes in both lists.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export LAYER_PARASITICS_FILE = $(PARTITION_DIR)/parasitics.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export CORE_ASPECT_RATIO ?= 1
export CORE_MARGIN       ?= 1.5
export MACRO_PLACE_HALO  ?= 4 4
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
export SRAM_CHANNEL      ?= 8
export SRAM_ROW_GAP      ?= 4
export PLACE_DENSITY_LB_ADDON ?= 0.20
export PDN_TCL           = $(PARTITION_DIR)/pdn.tcl

# ------------------------------------------------------------------
# Placement and pins
# ------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(PARTITION_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/ports.tcl

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(PARTITION_DIR)/cts_pre.tcl
export POST_CTS_TCL       = $(PARTITION_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN  ?= 15
export SETUP_SLACK_MARGIN ?= 0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_DIR)/grt_post.tcl

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Where an input gates the clock ahead of a reference pin, report_checks
# in the stock metrics never ends.
export SKIP_REPORT_METRICS = 1
