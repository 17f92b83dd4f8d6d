# ------------------------------------------------------------------
# chip_b.mk  Arrangement B partitions, start database and baseline
# ------------------------------------------------------------------

# Arrangement B runs the flows of arrangement A, flow/partition/Makefile
# and flow/chip.mk, with a views folder of its own. The packet buffer and
# the scheduler are built again with the arrangement's define. The header
# parser's netlist is the same in both arrangements, so B links A's parser
# run. This file is included by the top Makefile, after flow/chip.mk.

B_VIEWS_DIR    = $(CURDIR)/build/partition/$(VARIANT)_b
B_KINDS        = pkt_buffer out_sched
B_IFACE_DEPTH ?= 4
B_IFACE_TAIL  ?=
B_TOP_CORES   ?= 10
B_ARGS         = ARRANGEMENT=b VARIANT=$(VARIANT) VIEWS_DIR=$(B_VIEWS_DIR) \
                 IFACE_DEPTH=$(B_IFACE_DEPTH) $(if $(B_IFACE_TAIL),IFACE_TAIL=$(B_IFACE_TAIL))

.PHONY: full_b partitions_b top_b judge_b freeze_b

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

partitions_b:
	rm -f $(B_VIEWS_DIR)/VIEWS_READY
	$(MAKE) --no-print-directory -f flow/partition/Makefile KIND=hdr_parser VARIANT=$(VARIANT) \
	  PERIOD_PS=$(PARTITION_PERIOD_PS) NUM_CORES=$(PARTITION_CORES) all
	mkdir -p $(B_VIEWS_DIR) && ln -sfn ../$(VARIANT)/hdr_parser $(B_VIEWS_DIR)/hdr_parser
	$(foreach kind,$(B_KINDS),$(MAKE) --no-print-directory -f flow/partition/Makefile KIND=$(kind) \
	  VARIANT=$(VARIANT) KIND_MK=$(CURDIR)/flow/arrangement_b/$(kind).mk RUN_DIR=$(B_VIEWS_DIR)/$(kind) \
	  PERIOD_PS=$(PARTITION_PERIOD_PS) NUM_CORES=$(PARTITION_CORES) all &&) true
	python3 flow/partition/views_ready.py $(B_VIEWS_DIR) --accept-open $(PARTITION_OPEN)

# ------------------------------------------------------------------
# Start database, baseline and noise run
# ------------------------------------------------------------------

# No cuamba-cts command runs on arrangement B here.
top_b:
	$(MAKE) --no-print-directory top_place $(B_ARGS) TOP_CORES=$(B_TOP_CORES)
	$(MAKE) --no-print-directory -j 2 baseline noise $(B_ARGS) TOP_CORES=$(shell expr $(B_TOP_CORES) / 2)
	$(MAKE) --no-print-directory judge_b $(B_ARGS)

# ------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------

# flow/top/judge_run.py takes the views from build/partition/VARIANT under
# the root it is given, so B's runs are described from a folder of links
# that gives B's views there. The noise run stands as the candidate of the
# comparison, which then lists every figure of both runs.
B_JUDGE_ROOT = $(CURDIR)/build/judge_root/$(VARIANT)_b

judge_b: $(if $(filter b,$(ARRANGEMENT)),judge_b_baseline judge_b_noise)
	@test "$(ARRANGEMENT)" = b || { echo "chip_b.mk: run judge_b through top_b, or give $(B_ARGS)" >&2; exit 2; }
	python3 flow/judge/judge.py compare $(JUDGE_DIR)/baseline/judge.json $(JUDGE_DIR)/noise/judge.json \
	  $(JUDGE_DIR)/noise/judge.json > $(JUDGE_DIR)/compare.txt; status=$$?; cat $(JUDGE_DIR)/compare.txt; \
	  test $$status -le 1
	python3 flow/top/figures.py --top $(TOP_DIR) --runs baseline noise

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
# Every result of arrangement B from committed files
# ------------------------------------------------------------------

freeze_b:
	python3 flow/freeze.py check --arrangement b

full_b:
	$(MAKE) --no-print-directory partitions_b VARIANT=full
	$(MAKE) --no-print-directory top_b VARIANT=full
	$(MAKE) --no-print-directory top_picture $(B_ARGS) VARIANT=full PICTURE_RUN=baseline
	python3 flow/freeze.py check --arrangement b
