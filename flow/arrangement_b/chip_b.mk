# ------------------------------------------------------------------
# chip_b.mk  Arrangement B and the parser drop, from partitions to judge
# ------------------------------------------------------------------

# Arrangement B runs the flows of arrangement A, flow/partition/Makefile
# and flow/chip.mk, with a views folder of its own. Every kind is built
# with the arrangement's define, which adds the reset stage to each and
# the bank and egress stages to the packet buffer. The parser drop grows
# B's parser, keeps the other two kinds, and starts from B's placed top.
# This file is included by the top Makefile, after flow/chip.mk.

B_VIEWS_DIR    = $(CURDIR)/build/partition/$(VARIANT)_b
B_KINDS        = hdr_parser pkt_buffer out_sched
# At depth 2 the baselines of B and of the drop lie in the freeze's window
B_IFACE_DEPTH ?= 2
B_IFACE_TAIL  ?=
B_TOP_CORES   ?= 10
# Every kind of B and the drop's parser close at their own level
B_PARTITION_OPEN =
B_ARGS         = ARRANGEMENT=b VARIANT=$(VARIANT) VIEWS_DIR=$(B_VIEWS_DIR) \
                 IFACE_DEPTH=$(B_IFACE_DEPTH) $(if $(B_IFACE_TAIL),IFACE_TAIL=$(B_IFACE_TAIL))
B_TOP_DIR      = $(CURDIR)/build/top/$(VARIANT)_b_d$(B_IFACE_DEPTH)$(if $(B_IFACE_TAIL),_t$(B_IFACE_TAIL))

DROP_VIEWS_DIR = $(CURDIR)/build/partition/$(VARIANT)_drop
DROP_TOP_DIR   = $(CURDIR)/build/top/$(VARIANT)_drop_d$(B_IFACE_DEPTH)$(if $(B_IFACE_TAIL),_t$(B_IFACE_TAIL))
DROP_PINS_LEF  = $(B_VIEWS_DIR)/hdr_parser/views/hdr_parser.lef
DROP_ARGS      = ARRANGEMENT=b VARIANT=$(VARIANT) VIEWS_DIR=$(DROP_VIEWS_DIR) \
                 IFACE_DEPTH=$(B_IFACE_DEPTH) $(if $(B_IFACE_TAIL),IFACE_TAIL=$(B_IFACE_TAIL)) \
                 TOP_DIR=$(DROP_TOP_DIR) START_DEPENDENCY=drop_start

.PHONY: full_b partitions_b top_b judge_b freeze_b full_drop partition_drop top_drop drop_start signoff_b

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

partitions_b:
	rm -f $(B_VIEWS_DIR)/VIEWS_READY
	$(foreach kind,$(B_KINDS),$(MAKE) --no-print-directory -f flow/partition/Makefile KIND=$(kind) \
	  VARIANT=$(VARIANT) KIND_MK=$(CURDIR)/flow/arrangement_b/$(kind).mk RUN_DIR=$(B_VIEWS_DIR)/$(kind) \
	  PERIOD_PS=$(PARTITION_PERIOD_PS) NUM_CORES=$(PARTITION_CORES) all &&) true
	python3 flow/partition/views_ready.py $(B_VIEWS_DIR) --accept-open $(B_PARTITION_OPEN)

# The drop's parser is checked against B's for its outline and pins
# before its views are marked complete.
partition_drop:
	rm -f $(DROP_VIEWS_DIR)/VIEWS_READY
	$(MAKE) --no-print-directory -f flow/partition/Makefile KIND=hdr_parser VARIANT=$(VARIANT) \
	  KIND_MK=$(CURDIR)/flow/arrangement_b/hdr_parser_drop.mk RUN_DIR=$(DROP_VIEWS_DIR)/hdr_parser \
	  DROP_PINS_LEF=$(DROP_PINS_LEF) PLACE_INPUTS=$(DROP_PINS_LEF) \
	  PERIOD_PS=$(PARTITION_PERIOD_PS) NUM_CORES=$(PARTITION_CORES) all
	$(foreach kind,pkt_buffer out_sched,ln -sfn ../$(VARIANT)_b/$(kind) $(DROP_VIEWS_DIR)/$(kind) &&) true
	python3 flow/arrangement_b/same_abstract.py $(DROP_PINS_LEF) $(DROP_VIEWS_DIR)/hdr_parser/views/hdr_parser.lef
	python3 flow/partition/views_ready.py $(DROP_VIEWS_DIR) --accept-open $(B_PARTITION_OPEN)

# ------------------------------------------------------------------
# Start database, baseline and noise run
# ------------------------------------------------------------------

# No cuamba-cts command runs on arrangement B or the drop here.
top_b:
	$(MAKE) --no-print-directory top_place $(B_ARGS) TOP_CORES=$(B_TOP_CORES)
	$(MAKE) --no-print-directory -j 2 baseline noise $(B_ARGS) TOP_CORES=$(shell expr $(B_TOP_CORES) / 2)
	$(MAKE) --no-print-directory judge_b $(B_ARGS)

# The drop's start database is B's placed top, copied as it is. The drop's
# parser has B's outline and pins, so only the views that it is read with
# change. The drop's figures count B's start database's time.
drop_start:
	@test "$(TOP_DIR)" = "$(DROP_TOP_DIR)" || { echo "chip_b.mk: drop_start needs $(DROP_ARGS)" >&2; exit 2; }
	mkdir -p $(TOP_DIR)/start/results
	$(TOP_STAMP) $(TOP_DIR)/start/stamps/place.json \
	  --inputs $(foreach file,3_place.odb 3_place.sdc,$(B_TOP_DIR)/start/results/$(file)) \
	  --values $(TOP_VALUES) \
	  --outputs $(START)/3_place.odb $(START)/3_place.sdc \
	  -- bash -c 'cp $(B_TOP_DIR)/start/results/3_place.odb $(B_TOP_DIR)/start/results/3_place.sdc $(START)/ && \
	    cp $(B_TOP_DIR)/start/results/dont_touch.txt $(B_TOP_DIR)/start/results/1_2_yosys.v $(START)/'

top_drop:
	$(MAKE) --no-print-directory drop_start $(DROP_ARGS)
	$(MAKE) --no-print-directory -j 2 baseline noise $(DROP_ARGS) TOP_CORES=$(shell expr $(B_TOP_CORES) / 2)
	$(MAKE) --no-print-directory judge_b $(DROP_ARGS)

# ------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------

# flow/top/judge_run.py takes the views from build/partition/VARIANT under
# the root it is given, so B's runs are described from a folder of links
# that gives B's views there. The noise run stands as the candidate of the
# comparison, which then lists every figure of both runs.
B_JUDGE_ROOT = $(CURDIR)/build/judge_root/$(notdir $(VIEWS_DIR))

judge_b: $(if $(filter b,$(ARRANGEMENT)),judge_b_baseline judge_b_noise)
	@test "$(ARRANGEMENT)" = b || { echo "chip_b.mk: run judge_b through top_b, or give $(B_ARGS)" >&2; exit 2; }
	python3 flow/judge/judge.py compare $(JUDGE_DIR)/baseline/judge.json $(JUDGE_DIR)/noise/judge.json \
	  $(JUDGE_DIR)/noise/judge.json > $(JUDGE_DIR)/compare.txt; status=$$?; cat $(JUDGE_DIR)/compare.txt; \
	  test $$status -le 1
	python3 flow/top/figures.py --top $(TOP_DIR) --runs baseline noise \
	  $(if $(filter $(DROP_TOP_DIR),$(TOP_DIR)),--start $(B_TOP_DIR)/start)

judge_b_%:
	@test "$(ARRANGEMENT)" = b || { echo "chip_b.mk: $@ needs $(B_ARGS)" >&2; exit 2; }
	mkdir -p $(B_JUDGE_ROOT)/build/partition $(JUDGE_DIR)
	ln -sfn $(CURDIR)/flow $(B_JUDGE_ROOT)/flow
	ln -sfn $(VIEWS_DIR) $(B_JUDGE_ROOT)/build/partition/$(VARIANT)
	python3 flow/top/judge_run.py --root $(B_JUDGE_ROOT) --variant $(VARIANT) --period $(TOP_PERIOD_PS) \
	  --results $(TOP_DIR)/$*/results --out $(JUDGE_DIR)/$*.toml
	$(TOP_STAMP) $(JUDGE_DIR)/stamps/$*.json \
	  --inputs $(JUDGE_DIR)/$*.toml $(JUDGE_SOURCES) $(TOP_FLOW)/func.sdc $(TOP_FLOW)/test.sdc $(TOP_VIEWS) \
	    $(addprefix $(TOP_DIR)/$*/results/,6_final.v 6_final.odb 6_final_slow.spef 6_final_fast.spef) \
	  --values $(TOP_VALUES) \
	  --outputs $(JUDGE_DIR)/$*/judge.json \
	  -- python3 flow/judge/judge.py run $(JUDGE_DIR)/$*.toml --out $(JUDGE_DIR)/$* --jobs $(TOP_CORES)

# ------------------------------------------------------------------
# Sign-off of the baseline
# ------------------------------------------------------------------

# The checks of the release sign-off (flow/signoff.mk), on the baseline
# alone, since no cuamba run exists for B. Each check gets a folder of its
# own, because a run empties its --out, and the verdicts are read from
# their report.json files.
B_SIGNOFF_CHECKS ?= placement routing antenna drc electrical equiv
B_SIGNOFF_GDS     = $(TOP_DIR)/signoff_gds/baseline

signoff_b:
	@test "$(ARRANGEMENT)" = b || { echo "chip_b.mk: $@ needs $(B_ARGS) or $(DROP_ARGS)" >&2; exit 2; }
	mkdir -p $(B_SIGNOFF_GDS)/results $(B_SIGNOFF_GDS)/logs
	cp $(TOP_DIR)/baseline/results/6_final.def $(B_SIGNOFF_GDS)/results/6_final.def
	$(call top_orfs,$$(realpath $(B_SIGNOFF_GDS)),) GDS_ALLOW_EMPTY='$(subst $(signoff_space),|,$(TOP_KINDS))' do-gds
	-for check in $(B_SIGNOFF_CHECKS); do \
	  signoff run signoff/swchip_gds.toml -j $$(test $$check = drc && echo 3 || echo 1) \
	    -D variant=$(notdir $(VIEWS_DIR)) -D top=$(notdir $(TOP_DIR)) -D run=baseline -D period_ps=$(TOP_PERIOD_PS) \
	    -D gds=$(B_SIGNOFF_GDS:$(CURDIR)/%=%)/results/6_final.gds --only $$check --out $(TOP_DIR)/signoff_baseline_$$check; \
	done
	@for check in $(B_SIGNOFF_CHECKS); do printf '%-11s ' $$check; \
	  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(TOP_DIR)/signoff_baseline_$$check/report.json || exit 2; done

# ------------------------------------------------------------------
# Every result of arrangement B from committed files
# ------------------------------------------------------------------

freeze_b:
	python3 flow/freeze.py check --arrangement b

full_b:
	$(MAKE) --no-print-directory partitions_b VARIANT=full
	$(MAKE) --no-print-directory top_b VARIANT=full
	$(MAKE) --no-print-directory top_picture $(B_ARGS) VARIANT=full PICTURE_RUN=baseline
	python3 flow/freeze.py check --arrangement b

full_drop:
	$(MAKE) --no-print-directory partition_drop VARIANT=full
	$(MAKE) --no-print-directory top_drop VARIANT=full
	python3 flow/freeze.py check --arrangement b
