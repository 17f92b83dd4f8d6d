# ------------------------------------------------------------------
# chip.mk  swchip top-level runs, from start database to judge
# ------------------------------------------------------------------

VARIANT     ?= reduced
ARRANGEMENT ?= a
TOP_CORES   ?= 4
NOISE_SEED  ?= 7

CHIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_FLOW  := $(CHIP_ROOT)/flow/top
VIEWS_DIR  = $(CHIP_ROOT)/build/partition/$(VARIANT)
TOP_DIR    = $(CHIP_ROOT)/build/top/$(VARIANT)$(if $(filter-out a,$(ARRANGEMENT)),_$(ARRANGEMENT))$(if $(IFACE_DEPTH),_d$(IFACE_DEPTH))$(if $(IFACE_TAIL),_t$(IFACE_TAIL))
TOP_STAMP  = python3 $(CHIP_ROOT)/flow/partition/stamp.py

export FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# The period is the one the partitions' views were written at, from each
# kind's run record, and every kind must agree on it. A run's own
# clock_period.txt is written when it starts, so it can be ahead of the
# views. It is read once, so that a partition run that ends meanwhile
# cannot change it between stages.
TOP_PERIOD_PS := $(shell python3 -c 'import json, sys; print(*sorted({int(json.load(open(path))["period_ps"]) for path in sys.argv[1:]}))' \
                  $(wildcard $(VIEWS_DIR)/*/record.json))
TOP_KINDS     = hdr_parser pkt_buffer out_sched
TOP_DEFINES   = $(if $(filter reduced,$(VARIANT)),-D SWCHIP_REDUCED) \
                $(if $(filter b,$(ARRANGEMENT)),-D SWCHIP_ARRANGEMENT_B) \
                -D SWCHIP_CLOCK_CELLS \
                $(if $(IFACE_DEPTH),-D SWCHIP_IFACE_DEPTH=$(IFACE_DEPTH)) \
                $(if $(IFACE_TAIL),-D SWCHIP_IFACE_TAIL=$(IFACE_TAIL))

# The partitions are black boxes at the top, with ports from their
# Liberty views, so their sources stay out of the top's file list. The
# clock muxes and the divider come from their kit-cell versions.
TOP_RTL = $(addprefix $(CHIP_ROOT)/,$(filter-out $(TOP_KINDS:%=rtl/%.sv),\
            $(shell grep -v '^\s*\#' $(CHIP_ROOT)/rtl/swchip.f)) rtl/cells/swchip_clock_cells.sv)
TOP_LEFS      = $(foreach kind,$(TOP_KINDS),$(VIEWS_DIR)/$(kind)/views/$(kind).lef)
TOP_LIBS      = $(foreach kind,$(TOP_KINDS),$(foreach corner,slow fast typical,\
                  $(VIEWS_DIR)/$(kind)/views/$(kind)_$(corner).lib))
TOP_VALUES    = variant=$(VARIANT) arrangement=$(ARRANGEMENT) period=$(TOP_PERIOD_PS) iface=$(IFACE_DEPTH)$(if $(IFACE_TAIL), tail=$(IFACE_TAIL))

# ORFS in the run folder $(1), detailed router seed $(2)
top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk TOP_FLOW=$(TOP_FLOW) VIEWS_DIR=$(VIEWS_DIR) \
  ARRANGEMENT=$(ARRANGEMENT) PERIOD_PS=$(TOP_PERIOD_PS) \
  TOP_RTL="$(TOP_RTL)" TOP_DEFINES="$(TOP_DEFINES)" ROUTER_SEED=$(2) NUM_CORES=$(TOP_CORES) \
  WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

START = $(TOP_DIR)/start/results

# Every view a top-level run reads, with its digest recorded in the run
TOP_VIEWS = $(TOP_LEFS) $(TOP_LIBS) \
            $(foreach kind,$(TOP_KINDS),$(VIEWS_DIR)/$(kind)/views/$(kind).latency.json \
              $(VIEWS_DIR)/$(kind)/views/$(kind).v \
              $(foreach corner,slow fast typical,$(VIEWS_DIR)/$(kind)/views/$(kind)_$(corner).spef))
top_views_record = mkdir -p $(1) && (cd $(CHIP_ROOT) && sha256sum $(TOP_VIEWS:$(CHIP_ROOT)/%=%)) > $(1)/views.sha256

.PHONY: top_inputs top_synth top_floorplan top_place baseline noise cuamba judge \
        baseline_cts noise_cts depth_trial top_picture \
        judge_baseline judge_noise judge_cuamba top_figures top_signoff partitions

# The partition flow writes VIEWS_READY once every kind's views are
# complete, and removes it while it rewrites any of them.
top_inputs:
	@test -f $(VIEWS_DIR)/VIEWS_READY || \
	  { echo "chip.mk: $(VIEWS_DIR)/VIEWS_READY is missing, the partition views are being written" >&2; exit 2; }
	@test "$(words $(TOP_PERIOD_PS))" = 1 || \
	  { echo "chip.mk: partition periods under $(VIEWS_DIR) are '$(TOP_PERIOD_PS)', one value needed" >&2; exit 2; }
	@for file in $(TOP_VIEWS) $(TOP_KINDS:%=$(VIEWS_DIR)/%/record.json); do \
	  test -s $$file || { echo "chip.mk: partition view $$file is missing" >&2; exit 2; }; done

# ------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------

top_synth: top_inputs
	@$(TOP_STAMP) $(TOP_DIR)/start/stamps/synth.json \
	  --inputs $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(TOP_RTL) $(TOP_LEFS) $(TOP_LIBS) \
	  --values $(TOP_VALUES) \
	  --outputs $(START)/1_synth.odb $(START)/1_synth.sdc \
	  -- bash -c '$(call top_views_record,$(TOP_DIR)/start) && \
	    $(call top_orfs,$(TOP_DIR)/start) do-yosys-canonicalize do-yosys do-1_synth'

top_floorplan: top_synth
	@$(TOP_STAMP) $(TOP_DIR)/start/stamps/floorplan.json \
	  --inputs $(TOP_FLOW)/config.mk $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/floorplan.py \
	    $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_check.tcl \
	    $(TOP_FLOW)/arrangement_$(ARRANGEMENT).csv $(START)/1_synth.odb $(START)/1_synth.sdc $(TOP_VIEWS) \
	  --values $(TOP_VALUES) \
	  --outputs $(START)/2_floorplan.odb $(START)/2_floorplan.sdc \
	  -- $(call top_orfs,$(TOP_DIR)/start) do-floorplan

top_place: top_floorplan
	@$(TOP_STAMP) $(TOP_DIR)/start/stamps/place.json \
	  --inputs $(TOP_FLOW)/config.mk $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/pins.tcl \
	    $(TOP_FLOW)/dont_touch.tcl $(START)/2_floorplan.odb $(START)/2_floorplan.sdc $(TOP_VIEWS) \
	  --values $(TOP_VALUES) \
	  --outputs $(START)/3_place.odb $(START)/3_place.sdc $(START)/dont_touch.txt \
	  -- $(call top_orfs,$(TOP_DIR)/start) do-place

# ------------------------------------------------------------------
# Baseline and noise run
# ------------------------------------------------------------------

# Routing and final report of the run folder $(1), detailed router seed
# $(2). The baseline, the noise run and the cuamba run share them. The
# global-route hooks go with this stage alone, so that the start database
# does not depend on them.
top_route = $(TOP_STAMP) $(1)/stamps/route.json \
  --inputs $(TOP_FLOW)/config.mk $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/route_tracks.tcl \
    $(TOP_FLOW)/grt_lift.tcl $(TOP_FLOW)/grt_restore.tcl $(CHIP_ROOT)/cuamba_cts/tcl/common.tcl \
    $(1)/results/4_cts.odb $(1)/results/4_cts.sdc $(TOP_VIEWS) \
  --values $(TOP_VALUES) seed=$(2) \
  --outputs $(1)/results/5_route.odb $(1)/results/5_route.sdc \
  -- $(call top_orfs,$(1),$(2)) PRE_GLOBAL_ROUTE_TCL=$(TOP_FLOW)/grt_lift.tcl \
    POST_GLOBAL_ROUTE_TCL=$(TOP_FLOW)/grt_restore.tcl do-route

top_final = $(TOP_STAMP) $(1)/stamps/final.json \
  --inputs $(TOP_FLOW)/config.mk $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/final_report.tcl \
    $(1)/results/5_route.odb $(1)/results/5_route.sdc $(TOP_VIEWS) \
  --values $(TOP_VALUES) seed=$(2) \
  --outputs $(1)/results/6_final.odb $(1)/results/6_final.v $(1)/results/6_final.spef \
    $(1)/results/6_final_slow.spef $(1)/results/6_final_fast.spef $(1)/reports/6_figures.json \
  -- $(call top_orfs,$(1),$(2)) do-finish

# The start database is top_place's, unless a run names another target
# that provides it (the parser drop takes arrangement B's).
START_DEPENDENCY ?= top_place

# The stock tree builder, repair and routing on a copy of the start
# database. $(1) names the run, $(2) gives the detailed router seed.
define top_run
$(1): $(1)_cts
	@$$(call top_route,$$(TOP_DIR)/$(1),$(2))
	@$$(call top_final,$$(TOP_DIR)/$(1),$(2))

$(1)_cts: $$(START_DEPENDENCY)
	@mkdir -p $$(TOP_DIR)/$(1)/results
	@$$(TOP_STAMP) $$(TOP_DIR)/$(1)/stamps/cts.json \
	  --inputs $$(TOP_FLOW)/config.mk $$(TOP_FLOW)/parasitics.tcl $$(TOP_FLOW)/cts_post.tcl \
	    $$(TOP_FLOW)/divided_clock.tcl $$(TOP_FLOW)/divided_clock_measure.tcl \
	    $$(TOP_FLOW)/func.sdc $$(START)/3_place.odb $$(START)/3_place.sdc $$(TOP_VIEWS) \
	  --values $$(TOP_VALUES) seed=$(2) \
	  --outputs $$(TOP_DIR)/$(1)/results/4_cts.odb $$(TOP_DIR)/$(1)/results/4_cts.sdc \
	  -- bash -c '$$(call top_views_record,$$(TOP_DIR)/$(1)) && cp $$(START)/3_place.odb $$(START)/3_place.sdc $$(TOP_DIR)/$(1)/results/ && \
	    $$(call top_orfs,$$(TOP_DIR)/$(1),$(2)) do-cts'
endef

$(eval $(call top_run,baseline,))
$(eval $(call top_run,noise,$(NOISE_SEED)))

# ------------------------------------------------------------------
# cuamba run
# ------------------------------------------------------------------

# The tool builds the trunk on the start database in place of the stock
# tree builder. The flow then runs the baseline's repair, routing and
# extraction, the tool's last refine round, and the final report again
# on the refined database in a folder of its own.
CUAMBA_CTS     ?= env PYTHONPATH=$(CHIP_ROOT) python3 -m cuamba_cts.cli
CUAMBA_CONFIG   = $(TOP_FLOW)/cuamba_$(VARIANT).toml
CUAMBA_DIR      = $(TOP_DIR)/cuamba
CUAMBA_TOOL     = $(CUAMBA_DIR)/tool
CUAMBA_FINAL    = $(CUAMBA_DIR)/final
CUAMBA_SOURCES  = $(wildcard $(CHIP_ROOT)/cuamba_cts/*.py $(CHIP_ROOT)/cuamba_cts/tcl/*.tcl)

# Exit status 1 is a trunk that misses a bar of its own report, which the
# judge reads later. Status 2 and 3 stop the run.
cuamba_step = cd $(CHIP_ROOT) && PERIOD_PS=$(TOP_PERIOD_PS) $(CUAMBA_CTS) $(1); \
  status=$$?; echo $$status > $(CUAMBA_TOOL)/$(2)_status; test $$status -le 1

cuamba: top_place
	@python3 -c 'import sys, tomllib; period = tomllib.load(open(sys.argv[1], "rb"))["balance"]["period_ps"]; \
	  sys.exit(None if float(period) == float(sys.argv[2]) else \
	  f"chip.mk: {sys.argv[1]} gives period_ps {period}, the partition views {sys.argv[2]}")' \
	  $(CUAMBA_CONFIG) $(TOP_PERIOD_PS)
	@mkdir -p $(CUAMBA_DIR)/results $(CUAMBA_TOOL)
	@$(TOP_STAMP) $(CUAMBA_DIR)/stamps/build.json \
	  --inputs $(CUAMBA_CONFIG) $(TOP_FLOW)/func.sdc $(TOP_FLOW)/test.sdc \
	    $(START)/3_place.odb $(TOP_VIEWS) $(CUAMBA_SOURCES) \
	  --values $(TOP_VALUES) \
	  --outputs $(CUAMBA_TOOL)/trunk.odb $(CUAMBA_TOOL)/changes.tcl $(CUAMBA_TOOL)/report.json \
	  -- bash -c '$(call top_views_record,$(CUAMBA_DIR)) && \
	    $(call cuamba_step,build --config $(CUAMBA_CONFIG) --database $(START)/3_place.odb --output $(CUAMBA_TOOL),build)'
	@$(TOP_STAMP) $(CUAMBA_DIR)/stamps/cts.json \
	  --inputs $(TOP_FLOW)/config.mk $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/cts_post.tcl \
	    $(TOP_FLOW)/divided_clock.tcl $(TOP_FLOW)/divided_clock_measure.tcl \
	    $(TOP_FLOW)/cuamba_tree.tcl $(TOP_FLOW)/func.sdc $(CUAMBA_TOOL)/trunk.odb $(START)/3_place.sdc \
	    $(TOP_VIEWS) \
	  --values $(TOP_VALUES) seed= \
	  --outputs $(CUAMBA_DIR)/results/4_cts.odb $(CUAMBA_DIR)/results/4_cts.sdc \
	  -- bash -c 'rm -f $(CUAMBA_DIR)/results/4_1_cts.odb $(CUAMBA_DIR)/results/4_cts.sdc && \
	    cp $(CUAMBA_TOOL)/trunk.odb $(CUAMBA_DIR)/results/3_trunk.odb && \
	    cp $(START)/3_place.sdc $(CUAMBA_DIR)/results/3_place.sdc && \
	    $(call top_orfs,$(CUAMBA_DIR),) run RUN_SCRIPT=$(TOP_FLOW)/cuamba_tree.tcl RUN_LOG_NAME_STEM=4_1_cts && \
	    cp $(CUAMBA_DIR)/results/4_1_cts.odb $(CUAMBA_DIR)/results/4_cts.odb'
	@$(call top_route,$(CUAMBA_DIR),)
	@$(call top_final,$(CUAMBA_DIR),)
	@$(TOP_STAMP) $(CUAMBA_DIR)/stamps/refine.json \
	  --inputs $(CUAMBA_CONFIG) $(TOP_FLOW)/func.sdc $(TOP_FLOW)/test.sdc $(TOP_VIEWS) $(CUAMBA_SOURCES) \
	    $(CUAMBA_TOOL)/trunk.odb $(CUAMBA_DIR)/results/6_final.odb $(CUAMBA_DIR)/results/6_final.spef \
	  --values $(TOP_VALUES) \
	  --outputs $(CUAMBA_TOOL)/final.odb $(CUAMBA_TOOL)/final.spef \
	  -- bash -c '$(call cuamba_step,refine --config $(CUAMBA_CONFIG) --output $(CUAMBA_TOOL) \
	    --database $(CUAMBA_DIR)/results/6_final.odb --spef $(CUAMBA_DIR)/results/6_final.spef,refine)'
	@$(TOP_STAMP) $(CUAMBA_DIR)/stamps/report.json \
	  --inputs $(TOP_FLOW)/config.mk $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/final_report.tcl \
	    $(CUAMBA_TOOL)/final.odb $(CUAMBA_DIR)/results/5_route.sdc $(TOP_VIEWS) \
	  --values $(TOP_VALUES) \
	  --outputs $(CUAMBA_FINAL)/results/6_final.odb $(CUAMBA_FINAL)/results/6_final.v \
	    $(CUAMBA_FINAL)/results/6_final_slow.spef $(CUAMBA_FINAL)/results/6_final_fast.spef \
	    $(CUAMBA_FINAL)/reports/6_figures.json \
	  -- bash -c 'mkdir -p $(CUAMBA_FINAL)/results && \
	    cp $(CUAMBA_TOOL)/final.odb $(CUAMBA_FINAL)/results/6_1_fill.odb && \
	    cp $(CUAMBA_DIR)/results/5_route.sdc $(CUAMBA_FINAL)/results/6_1_fill.sdc && \
	    $(call top_orfs,$(CUAMBA_FINAL),) do-6_report'

# ------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------

# Each run is judged on its final netlist, SPEF and database, and again
# only when one of them, a partition view or the judge changed.
JUDGE_DIR     = $(TOP_DIR)/judge
JUDGE_SOURCES = $(wildcard $(CHIP_ROOT)/flow/judge/*.py $(CHIP_ROOT)/flow/judge/*.tcl)
judge_results = $(if $(filter cuamba,$(1)),$(CUAMBA_FINAL),$(TOP_DIR)/$(1))/results

define judge_run
judge_$(1): $(1)
	@mkdir -p $$(JUDGE_DIR)
	@python3 $$(TOP_FLOW)/judge_run.py --root $$(CHIP_ROOT) --variant $$(VARIANT) --period $$(TOP_PERIOD_PS) \
	  --results $$(call judge_results,$(1)) --out $$(JUDGE_DIR)/$(1).toml
	@$$(TOP_STAMP) $$(JUDGE_DIR)/stamps/$(1).json \
	  --inputs $$(JUDGE_DIR)/$(1).toml $$(JUDGE_SOURCES) $$(TOP_FLOW)/func.sdc $$(TOP_FLOW)/test.sdc $$(TOP_VIEWS) \
	    $$(addprefix $$(call judge_results,$(1))/,6_final.v 6_final.odb 6_final_slow.spef 6_final_fast.spef) \
	  --values $$(TOP_VALUES) \
	  --outputs $$(JUDGE_DIR)/$(1)/judge.json \
	  -- python3 $$(CHIP_ROOT)/flow/judge/judge.py run $$(JUDGE_DIR)/$(1).toml --out $$(JUDGE_DIR)/$(1) \
	    --jobs $$(TOP_CORES)
endef

$(eval $(call judge_run,baseline))
$(eval $(call judge_run,noise))
$(eval $(call judge_run,cuamba))

judge: judge_baseline judge_noise judge_cuamba
	python3 $(CHIP_ROOT)/flow/judge/judge.py compare $(JUDGE_DIR)/baseline/judge.json \
	  $(JUDGE_DIR)/noise/judge.json $(JUDGE_DIR)/cuamba/judge.json

TOP_FIGURE_RUNS ?= baseline noise
PICTURE_RUN     ?= cuamba

# The cuamba run is drawn from the tool's trunk database, the others
# from their final database.
top_picture:
	python3 $(CHIP_ROOT)/flow/picture/picture.py \
	  $(if $(filter cuamba,$(PICTURE_RUN)),$(CUAMBA_TOOL)/trunk.odb,$(TOP_DIR)/$(PICTURE_RUN)/results/6_final.odb) \
	  $(TOP_DIR)/$(PICTURE_RUN).png --nets clk \
	  --title "swchip $(VARIANT), arrangement $(ARRANGEMENT), $(PICTURE_RUN)"

top_figures:
	python3 $(TOP_FLOW)/figures.py --top $(TOP_DIR) --runs $(TOP_FIGURE_RUNS)

# ------------------------------------------------------------------
# Sign-off of the baseline
# ------------------------------------------------------------------

TOP_SIGNOFF_CHECKS ?= placement,routing,electrical,equiv

top_signoff: baseline
	cd $(CHIP_ROOT) && signoff run signoff/swchip.toml -j $(TOP_CORES) \
	  -D variant=$(VARIANT) -D top=$(notdir $(TOP_DIR)) -D run=baseline -D period_ps=$(TOP_PERIOD_PS) \
	  --only $(TOP_SIGNOFF_CHECKS) --out $(TOP_DIR)/signoff

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# VIEWS_READY goes while the kinds are rebuilt, and comes back only when
# every kind has its views and closed at the same period.
PARTITION_PERIOD_PS ?= 1200
PARTITION_CORES     ?= 3
# pkt_buffer misses 1200 ps by 34.9 ps, a listed known issue
PARTITION_OPEN      ?= $(if $(filter full,$(VARIANT)),pkt_buffer=-34.9)

partitions:
	rm -f $(VIEWS_DIR)/VIEWS_READY
	$(foreach kind,$(TOP_KINDS),$(MAKE) -f $(CHIP_ROOT)/flow/partition/Makefile KIND=$(kind) VARIANT=$(VARIANT) \
	  PERIOD_PS=$(PARTITION_PERIOD_PS) NUM_CORES=$(PARTITION_CORES) all &&) true
	python3 $(CHIP_ROOT)/flow/partition/views_ready.py $(VIEWS_DIR) --accept-open $(PARTITION_OPEN)

# ------------------------------------------------------------------
# Interface depth trial
# ------------------------------------------------------------------

# The baseline's tree and repair on a start database built with
# IFACE_DEPTH steps, timed at the slow corner from placement parasitics.
depth_trial: baseline_cts
	cd $(TOP_DIR)/baseline && TRIAL_DB=results/4_cts.odb TOP_FLOW=$(TOP_FLOW) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PERIOD_PS=$(TOP_PERIOD_PS) \
	  TRIAL_LIBS="$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
	    $(foreach kind,$(TOP_KINDS),$(VIEWS_DIR)/$(kind)/views/$(kind)_slow.lib)" \
	  openroad -exit -no_splash -threads $(TOP_CORES) $(TOP_FLOW)/depth_trial.tcl > depth_trial.log 2>&1
	grep -E "^worst slack|^tns" $(TOP_DIR)/baseline/depth_trial.log
