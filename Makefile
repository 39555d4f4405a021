SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3

include flow/flow.mk
-include flow/top/top.mk
include flow/sim.mk

.PHONY: help ci ci-flow lock bench bench-top bench-part early model-check cases clean

help:
	@echo "make ci            what CI runs: lock, design and bench at both levels, the partition to placement with"
	@echo "                   its floorplan check, early sign-off and views, the top's synthesis and early sign-off"
	@echo "make bench         signoff's lock, design, bench and mutants at both levels"
	@echo "make cases         regenerate tests/cases from the stimulus generator"
	@echo "make model-check   the reference model against the generator's packets"
	@echo "make part-place    the partition through placement (also part-synth, part-floorplan, part-cts)"
	@echo "make top-place     the top through placement (also top-synth, top-floorplan)"
	@echo "make part-views    the partition's abstract and Liberty views for the top"
	@echo "make part-check    the floorplan and scan check of the placed partition"
	@echo "make check-scan    scan shift through every chain of a level's netlist (SCAN_TOP=demod_top for the top)"
	@echo "make check-reset-x the four-state reset simulation of both levels in Icarus"
	@echo "make check-sim-cases  the bad inputs that each simulation must fail on"

lock:
	$(SIGNOFF) lock

# function
bench: bench-top bench-part

bench-top:
	$(SIGNOFF) run signoff/demod_top.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/ci-top-bench

bench-part:
	$(SIGNOFF) run signoff/demod_part.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/ci-part-bench

cases:
	$(PYTHON) model/cases.py --out tests/cases

model-check:
	$(PYTHON) model/check_model.py tests/cases

# constraints before routing
early: part-early top-early

# the partition's views come from its placed database, so the top's early run follows the partition; run with
# make -j3 so that the two benches and the flow go side by side, each on NUM_CORES threads
ci: lock bench-top bench-part ci-flow

ci-flow:
	$(MAKE) --no-print-directory part-place part-check part-check-cases part-early part-views top-synth top-floorplan top-early

clean:
	rm -rf build/part build/top build/signoff
