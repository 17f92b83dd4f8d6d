# ------------------------------------------------------------------
# signoff.mk  Release sign-off of the baseline and cuamba tops
# ------------------------------------------------------------------

# Included after flow/chip.mk, whose TOP_DIR, CUAMBA_FINAL, top_orfs and
# TOP_PERIOD_PS it uses.

SIGNOFF_CHECKS ?= placement routing antenna drc electrical equiv
SIGNOFF_RUNS    = baseline cuamba
SIGNOFF_CORES  ?= 3
SIGNOFF_VIEW    = $(TOP_DIR)/signoff_view

signoff_empty :=
signoff_space := $(signoff_empty) $(signoff_empty)
signoff_comma := ,

.PHONY: release_signoff signoff_view

# ------------------------------------------------------------------
# Inputs of each top
# ------------------------------------------------------------------

# The configuration names the run's folder in the design's name, which may
# hold no '/', so the cuamba top is read through a folder of links.
signoff_view: baseline cuamba
	mkdir -p $(SIGNOFF_VIEW)
	ln -sfn ../cuamba/final $(SIGNOFF_VIEW)/cuamba
	ln -sfn ../start $(SIGNOFF_VIEW)/start

signoff_results_baseline = $(TOP_DIR)/baseline/results
signoff_results_cuamba   = $(CUAMBA_FINAL)/results
signoff_top_baseline     = $(notdir $(TOP_DIR))
signoff_top_cuamba       = $(notdir $(TOP_DIR))/signoff_view

# The flow's final stage writes no GDS. The DEF is copied, not linked,
# because KLayout finds the LEFs relative to the DEF's real folder and a
# link loses every via with warnings only. The partitions have no GDS at
# the top and stay empty cells, which sign-off takes as their LEF pins.
define signoff_gds
signoff_gds_$(1): signoff_view
	mkdir -p $$(TOP_DIR)/signoff_gds/$(1)/results $$(TOP_DIR)/signoff_gds/$(1)/logs
	cp $$(signoff_results_$(1))/6_final.def $$(TOP_DIR)/signoff_gds/$(1)/results/6_final.def
	$$(call top_orfs,$$$$(realpath $$(TOP_DIR)/signoff_gds/$(1)),) \
	  GDS_ALLOW_EMPTY='$$(subst $$(signoff_space),|,$$(TOP_KINDS))' do-gds
endef

$(foreach run,$(SIGNOFF_RUNS),$(eval $(call signoff_gds,$(run))))

# ------------------------------------------------------------------
# One sign-off run a check and a top
# ------------------------------------------------------------------

# Every check gets a folder of its own, since a run empties its --out.
# signoff's own exit status is not used: signoff_compare.py reads each
# report and fails on one that is missing or on a check that did not run.
define signoff_check
signoff_$(1)_$(2): signoff_gds_$(1)
	-cd $$(CHIP_ROOT) && signoff run signoff/swchip_gds.toml -j $$(if $$(filter drc,$(2)),$$(SIGNOFF_CORES),1) \
	  -D variant=$$(VARIANT) -D top=$$(signoff_top_$(1)) -D run=$(1) -D period_ps=$$(TOP_PERIOD_PS) \
	  -D gds=$$(TOP_DIR:$$(CHIP_ROOT)/%=%)/signoff_gds/$(1)/results/6_final.gds \
	  --only $(2) --out $$(TOP_DIR)/signoff_$(1)_$(2)
endef

$(foreach run,$(SIGNOFF_RUNS),$(foreach check,$(SIGNOFF_CHECKS),\
  $(eval $(call signoff_check,$(run),$(check)))))

# ------------------------------------------------------------------
# Release run
# ------------------------------------------------------------------

# Exit status 1 of the comparison is a failed check or a violation new in
# the cuamba top, which the known issues list. Status 2 stops the target.
release_signoff: $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_CHECKS:%=signoff_$(run)_%))
	python3 $(CHIP_ROOT)/flow/signoff_compare.py $(TOP_DIR) --checks $(subst $(signoff_space),$(signoff_comma),$(SIGNOFF_CHECKS)) \
	  --out $(TOP_DIR)/signoff_compare.txt; status=$$?; test $$status -le 1
