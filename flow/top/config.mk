# ------------------------------------------------------------------
# config.mk  Flow settings of the swchip top level
# ------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = swchip
export DESIGN_NICKNAME = swchip

PARTITION_KINDS = hdr_parser pkt_buffer out_sched
view = $(VIEWS_DIR)/$(1)/views/$(1)$(2)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The partitions are black boxes whose ports come from their Liberty
# views in ADDITIONAL_LIBS.
export VERILOG_FILES      = $(TOP_RTL)
export VERILOG_DEFINES    = $(TOP_DEFINES)
export SYNTH_HDL_FRONTEND = slang

# The clock muxes and the divider are kit cells inside modules of their
# own (rtl/cells), which are kept under the name the frontend gives each
# copy, so that the cells are found as u_rootmux/mux, u_bypass/mux and
# u_div/register.
export SYNTH_KEEP_MODULES = swchip_clkmux$$swchip.u_rootmux swchip_clkmux$$swchip.u_bypass \
                            swchip_clkdiv2$$swchip.u_div

# Synthesis maps at the slow corner. The platform default is the fast one.
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = $(PERIOD_PS)
export SDC_FILE               = $(TOP_FLOW)/func.sdc
export TOP_SDC_FILE           = $(TOP_FLOW)/func.sdc

export ADDITIONAL_LEFS = $(foreach kind,$(PARTITION_KINDS),$(call view,$(kind),.lef))
export ADDITIONAL_LIBS = $(foreach kind,$(PARTITION_KINDS),$(call view,$(kind),_typical.lib))

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach kind,$(PARTITION_KINDS),$(call view,$(kind),_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach kind,$(PARTITION_KINDS),$(call view,$(kind),_fast.lib))
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# floorplan.tcl sets DIE_AREA and CORE_AREA from the arrangement and the
# partition abstracts before the floorplan is initialised.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pdn_check.tcl
export ARRANGEMENT_FILE    = $(TOP_FLOW)/arrangement_$(ARRANGEMENT).csv
export TOP_MIN_CHANNEL_UM  = 20
export TOP_UTILIZATION     = 0.65
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ------------------------------------------------------------------
# Placement and pins
# ------------------------------------------------------------------

export PLACE_DENSITY         = 0.65
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/dont_touch.tcl
export DONT_TOUCH_NETS       = test_mode rst_n sched_rst_n root_rst_n sched_sync_rst_n
export DONT_TOUCH_GROUP      = 8
# On B's start database the tree builder cloned the root clock mux, whose
# sinks lie far apart there, so B holds it in place. A keeps none.
export HELD_CLOCK_GATES      = $(if $(filter b,$(ARRANGEMENT)),u_rootmux/mux)

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# Port budgets follow the built tree, so timing repair runs in
# cts_post.tcl after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7
export OR_SEED               = $(ROUTER_SEED)
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW)/route_tracks.tcl

# ------------------------------------------------------------------
# Reports and extraction
# ------------------------------------------------------------------

# test_mode selects the clock ahead of the port delays' reference pin,
# where the stock report_checks -from never ends.
export SKIP_REPORT_METRICS  = 1
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
