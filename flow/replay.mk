# ------------------------------------------------------------------
# replay.mk  Replay of the cuamba run's change list
# ------------------------------------------------------------------

ifeq ($(filter %flow/chip.mk,$(MAKEFILE_LIST)),)
$(error replay.mk: include flow/chip.mk ahead of this file)
endif

.PHONY: replay

# The target reads the cuamba run's results and has no prerequisite,
# because a stamp that no longer matches would start a new tool run.
REPLAY_DIR      = $(TOP_DIR)/replay
REPLAY_CHANGES ?= $(CUAMBA_TOOL)/changes.tcl
REPLAY_INPUTS   = $(REPLAY_CHANGES) $(CUAMBA_CONFIG) \
                  $(START)/3_place.odb $(CUAMBA_TOOL)/trunk.odb \
                  $(CUAMBA_DIR)/results/6_final.odb $(CUAMBA_FINAL)/results/6_final.odb

# Digest of the database $(1), into the file $(2)
replay_digest = REPLAY_DB=$(1) openroad -exit -no_init -threads 1 \
  $(CHIP_ROOT)/flow/replay_digest.tcl > $(2).log 2>&1 && \
  sed -n 's/^digest //p' $(2).log > $(2) && test -s $(2)

# Stage $(1) onto a fresh copy of $(2), compared with the reference $(3).
# The times cover the replay with its comparison, and the digests apart.
define replay_stage
cp $(2) $(REPLAY_DIR)/$(1)_input.odb
@start=$$(date +%s); \
	  $(CUAMBA_CTS) replay --config $(CUAMBA_CONFIG) --changes $(REPLAY_CHANGES) --stage $(1) \
	    --database $(REPLAY_DIR)/$(1)_input.odb --output $(REPLAY_DIR)/$(1).odb --compare $(3) \
	    > $(REPLAY_DIR)/$(1)_compare.txt 2>&1; \
	  status=$$?; cat $(REPLAY_DIR)/$(1)_compare.txt; \
	  echo "stage $(1): replay and compare $$(( $$(date +%s) - start )) s, exit status $$status" \
	    >> $(REPLAY_DIR)/summary.txt; \
	  test $$status -eq 0 || { echo "replay.mk: stage $(1) of $(REPLAY_CHANGES) does not reproduce $(3)" >&2; exit 1; }
@start=$$(date +%s); \
	  $(call replay_digest,$(REPLAY_DIR)/$(1).odb,$(REPLAY_DIR)/$(1)_replayed.digest) && \
	  $(call replay_digest,$(3),$(REPLAY_DIR)/$(1)_reference.digest) || \
	  { echo "replay.mk: stage $(1): no digest, see $(REPLAY_DIR)/$(1)_*.digest.log" >&2; exit 1; }; \
	  echo "stage $(1): replayed $$(cat $(REPLAY_DIR)/$(1)_replayed.digest), reference" \
	    "$$(cat $(REPLAY_DIR)/$(1)_reference.digest), $$(( $$(date +%s) - start )) s" >> $(REPLAY_DIR)/summary.txt; \
	  cmp -s $(REPLAY_DIR)/$(1)_replayed.digest $(REPLAY_DIR)/$(1)_reference.digest || \
	  { echo "replay.mk: stage $(1): netlist, placement and wire digest differs from $(3)" >&2; exit 1; }
endef

replay:
	@for file in $(REPLAY_INPUTS); do test -s $$file || \
	  { echo "replay.mk: $$file is missing; make cuamba VARIANT=$(VARIANT) writes it" >&2; exit 2; }; done
	rm -rf $(REPLAY_DIR)
	mkdir -p $(REPLAY_DIR)
	@echo "changes $(REPLAY_CHANGES)" > $(REPLAY_DIR)/summary.txt
	$(call replay_stage,place,$(START)/3_place.odb,$(CUAMBA_TOOL)/trunk.odb)
	$(call replay_stage,final,$(CUAMBA_DIR)/results/6_final.odb,$(CUAMBA_FINAL)/results/6_final.odb)
	@cat $(REPLAY_DIR)/summary.txt
