# ------------------------------------------------------------------
# Makefile  Tests and full-size runs of cuamba-cts
# ------------------------------------------------------------------
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: test unit tool rtl faults full small

# ==================================================================
# CI
# ==================================================================

test: small
	$(PYTHON) -m pytest -q -rfEX tests
	tb/run.sh reduced A icarus
	cd faults && $(PYTHON) run.py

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

faults:
	cd faults && $(PYTHON) run.py

# ==================================================================
# Full-size runs, outside CI
# ==================================================================

full:
	$(MAKE) partitions top_place baseline noise cuamba judge VARIANT=full

include flow/chip.mk
