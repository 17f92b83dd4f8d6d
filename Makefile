# ------------------------------------------------------------------
# Makefile  Tests and full-size runs of cuamba-cts
# ------------------------------------------------------------------
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)
# Most OpenROAD threads of the tool at once: each routing session runs this
# many, and its one-thread timing sessions run at most this many (and four)
# side by side. The trunk's detailed routing gave the same database on 3 and
# 12 threads, so this sets only the run time.
export CUAMBA_THREADS ?= 8

.PHONY: test test_pytest test_refined test_eco test_rest test_bench test_faults netlists_a unit tool rtl faults full small leg_rounds offsets setup_guard test_chain chain_baseline chain_cuamba ir_drop top_picture_routed

# ==================================================================
# CI
# ==================================================================

# The testbench and the planted faults work in copies of their own, so they
# run beside the tests. The tests of the routed small case (the flow
# stand-in's routing and the refine step on it) run in a pytest process of
# their own, beside the rest; each process builds the small case's trunk in
# its own scratch folder. The reduced chip's chain is the longest, and
# starts with them. Only the pytest processes read the small case, so
# they alone wait for it. The chain sets the time of the whole run, so the
# other groups run at a lower priority and take the cores that it leaves
# idle. In earlier CI runs the last of them ended at least 12 minutes
# before the chain.
REFINE_TESTS = tests/tool/test_refine.py tests/tool/test_connectivity.py tests/tool/test_refine_twice.py
SIDE_NICE ?=
# The eco's tests build, route and refine the small case twice, once on
# the drop's views as the full rebuild, then run the eco, the flow after it
# and two replays. Their module starts each run in a thread as soon as its
# inputs exist, and they take a pytest process of their own. On two cores
# the group took 32 minutes (59 minutes of CPU), most of it in the two
# build, route and refine chains.
ECO_TESTS = tests/tool/test_eco.py

test:
	$(MAKE) --no-print-directory -j 6 --output-sync=target test_chain test_refined test_eco test_rest test_bench test_faults \
	  SIDE_NICE="nice -n 5"

test_pytest: test_refined test_eco test_rest

test_refined test_eco test_rest: small

test_refined:
	$(SIDE_NICE) $(PYTHON) -m pytest -q -rfEX -p no:cacheprovider $(REFINE_TESTS)

test_eco:
	$(SIDE_NICE) $(PYTHON) -m pytest -q -rfEX -p no:cacheprovider $(ECO_TESTS)

test_rest:
	$(SIDE_NICE) $(PYTHON) -m pytest -q -rfEX -p no:cacheprovider tests $(REFINE_TESTS:%=--ignore=%) $(ECO_TESTS:%=--ignore=%) --ignore=tests/chain

test_bench:
	$(SIDE_NICE) $(PYTHON) tb/reset_reach.py
	$(SIDE_NICE) tb/run.sh reduced A icarus
	$(SIDE_NICE) tb/run.sh reduced B icarus
	$(SIDE_NICE) tb/run.sh reduced B icarus drop
	$(SIDE_NICE) tb/run.sh full A icarus
	$(SIDE_NICE) tb/run.sh full B icarus
	$(SIDE_NICE) tb/run.sh full B icarus drop

# Arrangement A's partition netlists, which B's changes of the shared RTL
# must leave as they were hardened
netlists_a:
	$(PYTHON) flow/netlist_hash.py check

test_faults:
	cd faults && $(SIDE_NICE) $(PYTHON) run.py

# The reduced chip through the whole chain: the partitions side by side,
# the start database, the stock baseline and the cuamba run, each judged
# as soon as it ends, then the bars. The noise run is left out, since
# every recorded noise run gave the baseline's figures. Each sub-make gets
# its own -j, so the chain does not wait for the other tests' job slots.
# The start database runs with one job, because the flow's synthesis steps
# read each other's outputs and broke when make ran them side by side.
# The cores set only the run time: every partition and top database, the
# views, the change list and the judged figures came out the same with 1
# or 2 cores per kind and 2 to 4 per top as with 4 to 10.
CHAIN_KINDS = hdr_parser pkt_buffer out_sched
CHAIN_START_CORES    = 8
CHAIN_BASELINE_CORES = 8
CHAIN_CUAMBA_CORES   = 14

test_chain:
	$(MAKE) --no-print-directory -j 3 $(CHAIN_KINDS:%=chain_partition_%)
	$(MAKE) --no-print-directory -j 1 partitions VARIANT=reduced
	$(MAKE) --no-print-directory -j 1 top_place VARIANT=reduced TOP_CORES=$(CHAIN_START_CORES)
	$(MAKE) --no-print-directory -j 2 chain_baseline chain_cuamba
	$(PYTHON) -m pytest -q -rfEX -p no:cacheprovider tests/chain

# The cuamba run and its judge end about four minutes after the baseline's,
# so the baseline runs at a lower priority and takes the cores that the
# tool's one-thread timing sessions leave idle.
chain_baseline:
	nice -n 5 $(MAKE) --no-print-directory -j 1 judge_baseline VARIANT=reduced TOP_CORES=$(CHAIN_BASELINE_CORES)

chain_cuamba:
	$(MAKE) --no-print-directory -j 1 judge_cuamba VARIANT=reduced TOP_CORES=$(CHAIN_CUAMBA_CORES) \
	  CUAMBA_THREADS=$(CHAIN_CUAMBA_CORES)

# One kind's flow with one job up to its finished database, for the same
# reason as the start database. The views and the run record read only
# that database, so they are written side by side. Detailed routing takes
# most of each kind's time, and it took 1,417, 767 and 564 s of CPU for the
# packet buffer, the scheduler and the parser, so the cores follow that
# order. Their sum is over 15, because the kinds route at the same time
# for only part of the run.
CHAIN_CORES_hdr_parser = 4
CHAIN_CORES_pkt_buffer = 10
CHAIN_CORES_out_sched  = 5
chain_flow = $(MAKE) --no-print-directory -f flow/partition/Makefile KIND=$(1) VARIANT=reduced \
  PERIOD_PS=$(PARTITION_PERIOD_PS) NUM_CORES=$(CHAIN_CORES_$(1))

chain_partition_%:
	$(call chain_flow,$*) -j 1 finish
	$(call chain_flow,$*) -j 2 views record

unit:
	$(PYTHON) -m pytest -q -m "not openroad" tests/unit

tool: small
	$(PYTHON) -m pytest -q -m openroad tests

# placed databases of the small case and its bad variants
SMALL_VARIANTS = rotated unplaced dont_touch_sink missing_corner

small:
	rm -f build/cases/SMALL_READY
	$(PYTHON) tests/cases/small/build.py
	for variant in $(SMALL_VARIANTS); do $(PYTHON) tests/cases/small/build.py --variant $$variant || exit 1; done
	echo "$(PYTHON) tests/cases/small/build.py" > build/cases/SMALL_READY

rtl:
	tb/run.sh reduced A icarus
	tb/run.sh full A icarus
	tb/run.sh full B verilator
	tb/run.sh full B verilator drop

faults:
	cd faults && $(PYTHON) run.py

# ==================================================================
# Full-size runs, outside CI
# ==================================================================

# Every full-size result from committed files: partitions and their views
# (the kinds side by side), the start database, the stock baseline and
# noise run, the cuamba run, the judge (the three runs side by side), the
# figure table, the pictures, the replay of the change list and the
# baseline's sign-off.
# The comparison exits 1 on a missed bar, which the known issues list, so
# only its failure (exit 2) stops the target. The sign-off comes last,
# because its electrical check fails on the baseline (known issue 6).
full:
	$(MAKE) -j 3 $(TOP_KINDS:%=full_partition_%)
	$(MAKE) partitions VARIANT=full
	$(MAKE) top_place VARIANT=full
	$(MAKE) -j 3 baseline noise cuamba VARIANT=full TOP_CORES=5
	$(MAKE) -j 3 judge_baseline judge_noise judge_cuamba VARIANT=full TOP_CORES=3
	$(PYTHON) flow/judge/judge.py compare build/top/full/judge/baseline/judge.json \
	  build/top/full/judge/noise/judge.json build/top/full/judge/cuamba/judge.json \
	  > build/top/full/judge/compare.txt; status=$$?; cat build/top/full/judge/compare.txt; \
	  test $$status -le 1
	$(MAKE) leg_rounds offsets top_figures top_picture top_picture_routed replay VARIANT=full
	python3 flow/freeze.py check
	$(PYTHON) flow/netlist_hash.py check
	$(MAKE) top_signoff VARIANT=full

# The three kinds are hardened side by side, each with the cores that
# `make partitions` gives it, so that the serial `make partitions` after
# them finds every stage's stamp current and only checks the views.
full_partition_%:
	$(MAKE) --no-print-directory -f flow/partition/Makefile KIND=$* VARIANT=full \
	  PERIOD_PS=$(PARTITION_PERIOD_PS) NUM_CORES=$(PARTITION_CORES) all

# The cuamba top as judged, routed, with its trunk. top_picture in
# flow/chip.mk draws the tool's trunk database, where the clock input's net
# into the root mux is not routed yet.
top_picture_routed:
	$(PYTHON) flow/picture/picture.py $(CUAMBA_FINAL)/results/6_final.odb $(TOP_DIR)/cuamba_routed.png \
	  --nets clk --title "swchip $(VARIANT), arrangement $(ARRANGEMENT), cuamba, routed"

# The cuamba run's refine rounds on one mode's own leg, and how far each
# moved the other mode's leaf arrivals in the tool's own timing. It lives
# here, because flow/chip.mk is part of the frozen manifest.
leg_rounds: cuamba
	$(PYTHON) flow/top/cuamba_leg_rounds.py $(CUAMBA_TOOL) --json $(TOP_DIR)/leg_rounds.json

# Each partition leaf's offset in the tool's place stage, in its final
# stage on the routed database, and in the judge's reading of that database.
offsets: judge_cuamba
	$(PYTHON) flow/top/cuamba_offsets.py $(CUAMBA_TOOL) $(JUDGE_DIR)/cuamba/judge.json \
	  --json $(TOP_DIR)/offsets.json

# The stock baseline's routed database timed by the tool's own session
# against the judge's failing endpoints, which gives balance.setup_guard_ps.
setup_guard: judge_baseline
	PERIOD_PS=$(TOP_PERIOD_PS) $(PYTHON) flow/top/setup_guard.py $(JUDGE_DIR)/baseline/judge.json \
	  --config $(CUAMBA_CONFIG) --database $(TOP_DIR)/baseline/results/6_final.odb \
	  --spef $(TOP_DIR)/baseline/results/6_final.spef --work $(TOP_DIR)/setup_guard \
	  --json $(TOP_DIR)/setup_guard.json

# Static IR drop of each full partition and of the baseline top against
# their shares (datasheet, section 11.4), each run in a folder of its own.
# The feed points are written from the baseline top. The top is judged on a
# copy whose dont_touch repeaters have their supply pins joined, which the
# flow leaves on no net (known issue 14). A run over its share fails, and
# the target fails after all four have run.
IR_DIR = build/signoff/ir
IR_KINDS = hdr_parser pkt_buffer out_sched

ir_drop:
	openroad -python -no_splash -exit signoff/supply_sources.py --variant full
	IN_ODB=build/top/full/baseline/results/6_final.odb \
	  OUT_ODB=build/top/full/baseline_supply/results/6_final.odb \
	  openroad -no_init -no_splash -exit signoff/held_supplies.tcl
	status=0; \
	for kind in $(IR_KINDS); do \
	  signoff run signoff/partition.toml -D kind=$$kind -j 3 --only power,ir --out $(IR_DIR)/$$kind || status=1; \
	done; \
	signoff run signoff/swchip_power.toml -D variant=full -D top=full -D run=baseline_supply -j 3 \
	  --only power,ir --out $(IR_DIR)/swchip || status=1; \
	exit $$status

include flow/chip.mk
include flow/replay.mk
include flow/signoff.mk
include flow/arrangement_b/chip_b.mk
