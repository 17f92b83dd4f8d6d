# ------------------------------------------------------------------
# Makefile  Partition hardening and views, one kind and variant
# ------------------------------------------------------------------

KIND      ?= hdr_parser
VARIANT   ?= reduced
PERIOD_PS ?= 1200
NUM_CORES ?= 3

PARTITION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT          := $(abspath $(PARTITION_DIR)/../..)
VIEWS_DIR     := $(ROOT)/flow/scripts/views
RUN_DIR       ?= $(ROOT)/build/partition/$(VARIANT)/$(KIND)
KIND_MK       ?= $(PARTITION_DIR)/$(KIND).mk
PARTITION_SDC ?= $(PARTITION_DIR)/$(KIND).sdc

ifeq ($(filter $(VARIANT),full reduced),)
  $(error VARIANT must be full or reduced, not '$(VARIANT)')
endif
ifeq ($(wildcard $(KIND_MK)),)
  $(error no flow settings $(KIND_MK) for KIND '$(KIND)')
endif

RESULTS = $(RUN_DIR)/results
STAMPS  = $(RUN_DIR)/stamps

export FLOW_HOME ?= /opt/orfs/flow
export PARTITION_PERIOD_PS = $(PERIOD_PS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_DIR)/config.mk \
  KIND=$(KIND) VARIANT=$(VARIANT) KIND_MK=$(KIND_MK) ROOT=$(ROOT) \
  PARTITION_DIR=$(PARTITION_DIR) PARTITION_SDC=$(PARTITION_SDC) \
  PERIOD_PS=$(PERIOD_PS) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(RUN_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(RUN_DIR)/logs \
  REPORTS_DIR=$(RUN_DIR)/reports OBJECTS_DIR=$(RUN_DIR)/objects

orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The stamp of each stage covers its own inputs and every setting.
SETTINGS = $(PARTITION_DIR)/config.mk $(KIND_MK) $(PARTITION_DIR)/parasitics.tcl
VALUES   = kind=$(KIND) variant=$(VARIANT) period=$(PERIOD_PS)
STAMP    = python3 $(PARTITION_DIR)/stamp.py

.PHONY: all synth floorplan place cts grt route finish views record gds trial

all: views record

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

RTL_FILES = $(call orfs_value,VERILOG_FILES)

synth:
	@mkdir -p $(RESULTS)
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL files for $(KIND)"; exit 1; }
	@$(STAMP) $(STAMPS)/synth.json \
	  --inputs $(SETTINGS) $(PARTITION_SDC) $(RTL_FILES) \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc \
	  -- bash -c 'echo $(PERIOD_PS) > $(RESULTS)/clock_period.txt && \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth'

# ------------------------------------------------------------------
# Floorplan, placement, clock tree
# ------------------------------------------------------------------

floorplan: synth
	@$(STAMP) $(STAMPS)/floorplan.json \
	  --inputs $(SETTINGS) $(PARTITION_DIR)/macros.tcl $(PARTITION_DIR)/pdn.tcl \
	    $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
	  -- $(ORFS) do-floorplan

# A kind whose pins come from another run names that run's files here.
PLACE_INPUTS ?=

place: floorplan
	@$(STAMP) $(STAMPS)/place.json \
	  --inputs $(SETTINGS) $(PARTITION_DIR)/pins.tcl $(PARTITION_DIR)/ports.tcl $(PLACE_INPUTS) \
	    $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	  -- $(ORFS) do-place

cts: place
	@$(STAMP) $(STAMPS)/cts.json \
	  --inputs $(SETTINGS) $(PARTITION_DIR)/cts_pre.tcl $(PARTITION_DIR)/cts_post.tcl $(PARTITION_SDC) \
	    $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc \
	  -- $(ORFS) do-cts

# ------------------------------------------------------------------
# Routing and extraction
# ------------------------------------------------------------------

# A trial of a period stops after global routing and its repair.
grt: cts
	@$(STAMP) $(STAMPS)/grt.json \
	  --inputs $(SETTINGS) $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/5_1_grt.odb \
	  -- $(ORFS) do-5_1_grt

route: cts
	@$(STAMP) $(STAMPS)/route.json \
	  --inputs $(SETTINGS) $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc \
	  -- $(ORFS) do-route

finish: route
	@$(STAMP) $(STAMPS)/finish.json \
	  --inputs $(SETTINGS) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
	  -- $(ORFS) do-finish

gds: finish
	@$(STAMP) $(STAMPS)/gds.json \
	  --inputs $(SETTINGS) $(RESULTS)/6_final.odb \
	  --values $(VALUES) \
	  --outputs $(RESULTS)/6_final.gds \
	  -- $(ORFS) do-gds

# ------------------------------------------------------------------
# Views and run record
# ------------------------------------------------------------------

trial: grt
	@python3 $(PARTITION_DIR)/record.py --trial --kind $(KIND) --run $(RUN_DIR) \
	  --sdc $(PARTITION_SDC) --period $(PERIOD_PS)

VIEW_SCRIPTS = $(wildcard $(VIEWS_DIR)/*.tcl $(VIEWS_DIR)/*.py)

views: finish
	@$(STAMP) $(STAMPS)/views.json \
	  --inputs $(PARTITION_SDC) $(VIEW_SCRIPTS) $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
	  --values $(VALUES) \
	  --outputs $(RUN_DIR)/views/$(KIND).latency.json \
	  -- python3 $(VIEWS_DIR)/write_views.py --kind $(KIND) --run $(RUN_DIR) \
	    --sdc $(PARTITION_SDC) --period $(PERIOD_PS) --jobs $(NUM_CORES) \
	    --slow "$(call orfs_value,SLOW_LIB_FILES)" --fast "$(call orfs_value,FAST_LIB_FILES)" \
	    --typical "$(call orfs_value,TYPICAL_LIB_FILES)"

record: finish
	@$(STAMP) $(STAMPS)/record.json \
	  --inputs $(PARTITION_SDC) $(PARTITION_DIR)/record.tcl $(PARTITION_DIR)/record.py \
	    $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(foreach stage,synth floorplan place cts route finish,$(STAMPS)/$(stage).json) \
	  --values $(VALUES) \
	  --outputs $(RUN_DIR)/record.json \
	  -- python3 $(PARTITION_DIR)/record.py --kind $(KIND) --run $(RUN_DIR) \
	    --sdc $(PARTITION_SDC) --period $(PERIOD_PS) \
	    --slow "$(call orfs_value,SLOW_LIB_FILES)" --fast "$(call orfs_value,FAST_LIB_FILES)"
