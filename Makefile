SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3

include flow/flow.mk
-include flow/top/top.mk
include flow/sim.mk
include flow/checks.mk
include flow/handoff.mk

.PHONY: help ci ci-flow ci-flow-rest ci-scan lock bench bench-top bench-part early model-check cases clean

help:
	@echo "make ci            what CI runs: lock, design, bench, mutants and coverage at both levels, the four-state reset"
	@echo "                   simulation, the partition to placement with its floorplan check, scan shift, early"
	@echo "                   sign-off and views, the top's synthesis, floorplan and early sign-off"
	@echo "make bench         signoff's lock, design, bench, mutants and coverage at both levels"
	@echo "make cases         regenerate tests/cases from the stimulus generator"
	@echo "make model-check   the reference model against the generator's packets"
	@echo "make part-place    the partition through placement (also part-synth, part-floorplan, part-cts)"
	@echo "make top-place     the top through placement (also top-synth, top-floorplan)"
	@echo "make part-views    the partition's abstract and Liberty views for the top"
	@echo "make part-check    the floorplan and scan check of the placed partition"
	@echo "make check-scan    scan shift through every chain of a level's netlist (SCAN_TOP=demod_top for the top)"
	@echo "make check-reset-x the four-state reset simulation of both levels in Icarus"
	@echo "make check-sim-cases  the bad inputs that each simulation must fail on"
	@echo "make check-load    the packet buffer at full load, maximum-length packets on all 24 channels (check-load-cases: its bad inputs)"
	@echo "make check-timing  flat timing of both routed levels in OpenSTA, both modes, slow and fast"
	@echo "make check-clock   clock insertion delay and skew from u_pll/CLKOUT, flat (check-clock-part: the partition)"
	@echo "make check-utilization  utilization of each routed level"
	@echo "make check-cases   the bad inputs that each of those checks must fail on"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both routed levels and the PLL's views"
	@echo "make check-handoff-sta  the top's hand-off Liberty in a wrapper against flat timing, slow and fast"
	@echo "make signoff       both levels from a clean checkout to GDS, the sign-off of each and the project's checks"
	@echo "make part-eco      the scripted ECO on the routed partition against sign-off's parasitics (top-eco: the top's)"
	@echo "make release       after make signoff, signoff's release bars at both levels and the hand-off views"
	@echo "make check-views   the partition's timing views against flat timing at its pins, slow and fast"
	@echo "make budgets       the partitions' port budgets at each placement, alone, on views and flat, into doc/integration.rst"
	@echo "                   (BUDGETS_PART_RUN and BUDGETS_TOP_RUN name the runs of PART_FINAL and TOP_FINAL)"

lock:
	$(SIGNOFF) lock

# function
bench: bench-top bench-part

bench-top:
	$(SIGNOFF) run signoff/demod_top.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/ci-top-bench

bench-part:
	$(SIGNOFF) run signoff/demod_part.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/ci-part-bench

cases:
	$(PYTHON) model/cases.py --out tests/cases
	$(PYTHON) model/part_cases.py --out tests/cases

model-check:
	$(PYTHON) model/check_model.py tests/cases

# constraints before routing
early: part-early top-early

# the top's early run reads the partition's views from its placed database, so it follows the partition
# run with make -j3 to put the two benches and the flow side by side, each on NUM_CORES threads
ci: lock bench-top bench-part ci-flow check-reset-x

# after placement, the scan shift of the placed partition runs beside the rest
ci-flow:
	$(MAKE) --no-print-directory part-place
	$(MAKE) --no-print-directory -j2 ci-flow-rest ci-scan

ci-flow-rest:
	$(MAKE) --no-print-directory part-check part-check-cases part-early part-views top-synth top-floorplan top-early

ci-scan:
	$(MAKE) --no-print-directory check-scan SCAN_PART_NETLIST=$(SIM_WORK)/demod_part_3_place.v

clean:
	rm -rf build/part build/top build/signoff

# full sign-off
# Each level's ECO repairs it against the parasitics of a first sign-off run of extraction, slack and
# electrical, and the ECO's database is signed off in full. The top's sign-off waits for the partition's,
# because the top's levels check reads the partition's run. A level that fails still lets the rest run, and
# the target fails at the end. Two jobs of NUM_CORES threads run side by side.
# A sign-off run is stamped with the checksums of what it reads, taken once the stages before it are done,
# and runs again only when they change or when its last run failed. The flow's stages are called each time
# and follow their own stamps. The project's checks have no stamp and run each time, since they take
# minutes and also read the kit.
SIGNOFF_STATUS = build/signoff/status
SIGNOFF_BASE_STATUS = build/signoff/base-status
SIGNOFF_STAMPS = build/signoff/stamps
PART_BASE_SIGNOFF = build/signoff/demod_part-base
TOP_BASE_SIGNOFF = build/signoff/demod_top-base
TOP_ECO_SIGNOFF = build/signoff/demod_top-eco
PART_ECO_VIEWS = $(PROJECT_DIR)/build/part/results/ihp-sg13g2/demod_part/eco
TOP_ECO2_SIGNOFF = build/signoff/demod_top-eco2
TOP_ECO_FINAL = $(PROJECT_DIR)/build/top/results/ihp-sg13g2/demod_top/eco3
SIGNOFF_FINAL = PART_FINAL=$(PART_ECO_VIEWS) SIM_PART_RESULTS=$(PART_ECO_VIEWS) PART_FINAL_VARIANT=eco \
	TOP_FINAL=$(TOP_ECO_FINAL) SIM_TOP_RESULTS=$(TOP_ECO_FINAL) TOP_FINAL_VARIANT=eco3
SIGNOFF_CHECKS = check-timing check-views check-clock check-clock-part check-utilization check-reset-x check-scan \
	check-load
SIGNOFF_RESULTS = demod_part demod_top $(SIGNOFF_CHECKS) check-scan-top
.PHONY: signoff signoff-part-base signoff-part-eco signoff-part signoff-top-gds signoff-top-base signoff-top-eco \
	signoff-top-eco-base signoff-top-eco2 signoff-top-eco2-base signoff-top-eco3 signoff-top signoff-checks signoff-inputs

# what the runs read
SIGNOFF_SOURCES = doc/specification.rst $(wildcard signoff/pending tb/pending rtl/*.v tb/*.sv tb/*.v model/*.py \
	model/*.v model/*.sv tests/cases/*)
PART_SIGNOFF_SETUP = signoff/demod_part.toml signoff/demod_part.limits.toml designs/demod_part.json \
	$(wildcard signoff/pending constraints/demod_part.*.sdc)
TOP_SIGNOFF_SETUP = signoff/demod_top.toml signoff/demod_top.limits.toml design.json \
	$(wildcard signoff/pending constraints/demod_top.*.sdc views/pll/*) \
	$(addprefix $(PART_ECO_VIEWS)/, demod_part.lef demod_part_slow.lib demod_part_typ.lib demod_part_fast.lib 6_final.gds)

PART_BASE_RUN = signoff/demod_part.toml --only parasitics,slack,electrical --out $(PART_BASE_SIGNOFF)
PART_BASE_INPUTS = $(addprefix $(PART_RESULTS)/, 1_2_yosys.v 6_final.odb 6_final.gds) $(PART_SIGNOFF_SETUP)
PART_RUN = signoff/demod_part.toml -D variant=eco --record --out build/signoff/demod_part
PART_INPUTS = $(PART_RESULTS)/1_2_yosys.v $(addprefix $(PART_ECO_VIEWS)/, 6_final.odb 6_final.gds) \
	$(PART_SIGNOFF_SETUP) $(SIGNOFF_SOURCES)
TOP_BASE_RUN = signoff/demod_top.toml --only parasitics,slack,electrical -D part_views=$(PART_ECO_VIEWS) \
	--out $(TOP_BASE_SIGNOFF)
TOP_BASE_INPUTS = $(addprefix $(TOP_RESULTS)/, 1_2_yosys.v 6_final.odb 6_final.gds) $(TOP_SIGNOFF_SETUP)
TOP_ECO_BASE_RUN = signoff/demod_top.toml --only parasitics,slack,electrical -D part_views=$(PART_ECO_VIEWS) \
	-D variant=eco --out $(TOP_ECO_SIGNOFF)
TOP_ECO_BASE_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(addprefix $(TOP_ECO_RESULTS_eco)/, 6_final.odb 6_final.gds) \
	$(TOP_SIGNOFF_SETUP)
TOP_ECO2_BASE_RUN = signoff/demod_top.toml --only parasitics,slack,electrical -D part_views=$(PART_ECO_VIEWS) \
	-D variant=eco2 --out $(TOP_ECO2_SIGNOFF)
TOP_ECO2_BASE_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(addprefix $(TOP_ECO_RESULTS_eco2)/, 6_final.odb 6_final.gds) \
	$(TOP_SIGNOFF_SETUP)
TOP_RUN = signoff/demod_top.toml -D part_views=$(PART_ECO_VIEWS) -D variant=eco3 --record --out build/signoff/demod_top
TOP_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(addprefix $(TOP_ECO_FINAL)/, 6_final.odb 6_final.gds) \
	$(TOP_SIGNOFF_SETUP) $(SIGNOFF_SOURCES) build/signoff/demod_part/report.json

# call: $(eval $(call signoff_run,TARGET,RUN,INPUTS,STATUS,AFTER)) gives TARGET, which runs signoff with the
# arguments in the variable RUN after AFTER, on the files in the variable INPUTS, and writes its exit code to
# STATUS
# The checksums are taken under make -n too, so that it lists only the runs that are due. A run that is not
# due takes the status of its last run, which passed.
define signoff_run
$(SIGNOFF_STAMPS)/$(1).inputs: signoff-inputs | $(5)
	+$$(call content_sums,$$@,$$($(3)),$$(subst $$(PROJECT_DIR)/,,$$($(2))))

$(SIGNOFF_STAMPS)/$(1): $(SIGNOFF_STAMPS)/$(1).inputs
	mkdir -p $(dir $(4))
	$$(SIGNOFF) run $$($(2)) -j $$(NUM_CORES); echo $$$$? > $(4)
	if grep -q -x 0 $(4); then cp $(4) $$@; fi

$(1): $(SIGNOFF_STAMPS)/$(1)
	@test -f $(4) || { mkdir -p $(dir $(4)) && cp $$< $(4) && echo "$(notdir $(4)): inputs unchanged since its passing run"; }
endef

signoff-inputs: ;

# The flow's ECO rules compare their source database by date and do not see the parasitics, so the ECO's
# first database is removed when the parasitics differ from those of its last finished run. The SPEF's date
# line is left out of their checksums, because every extraction writes a new one.
# call: $(call eco_parasitics,STAMP,DIR,DATABASE) writes STAMP.new, which the ECO's target keeps when it ends
eco_parasitics = mkdir -p $(dir $(1)) && \
	for spef in $(2)/*.spef; do echo "$$(grep -v '^\*DATE ' $$spef | sha1sum | cut -c 1-40) $$spef"; done > $(1).new && \
	{ cmp -s $(1).new $(1) || rm -f $(3); }

# partition
# The base runs' verdicts are kept apart, since the ECOs repair what they find. A base run that fails is run
# again by the next make, but the ECO after it is redone only if the parasitics differ.
$(eval $(call signoff_run,signoff-part-base,PART_BASE_RUN,PART_BASE_INPUTS,$(SIGNOFF_BASE_STATUS)/demod_part-base,part-gds))

signoff-part-eco: signoff-part-base
	$(call eco_parasitics,$(SIGNOFF_STAMPS)/part-eco,$(PART_BASE_SIGNOFF)/parasitics,$(PART_ECO_RESULTS)/6_1_fill.odb)
	$(MAKE) --no-print-directory part-eco PART_VIEW_STAGE=6_final \
		PART_ECO_SPEF=$(PROJECT_DIR)/$(PART_BASE_SIGNOFF)/parasitics
	$(MAKE) --no-print-directory -j3 part-views PART_VIEW_STAGE=6_final PART_VIEW_VARIANT=eco
	mv $(SIGNOFF_STAMPS)/part-eco.new $(SIGNOFF_STAMPS)/part-eco

$(eval $(call signoff_run,signoff-part,PART_RUN,PART_INPUTS,$(SIGNOFF_STATUS)/demod_part,signoff-part-eco))

# top
signoff-top-gds: signoff-part-eco
	$(MAKE) --no-print-directory top-gds PART_VIEW_STAGE=6_final PART_VIEW_VARIANT=eco PART_VIEWS=$(PART_ECO_VIEWS)

$(eval $(call signoff_run,signoff-top-base,TOP_BASE_RUN,TOP_BASE_INPUTS,$(SIGNOFF_BASE_STATUS)/demod_top-base,signoff-top-gds))

signoff-top-eco: signoff-top-base
	$(call eco_parasitics,$(SIGNOFF_STAMPS)/top-eco,$(TOP_BASE_SIGNOFF)/parasitics,$(TOP_ECO_RESULTS_eco)/6_1_fill.odb)
	$(MAKE) --no-print-directory top-eco PART_VIEWS=$(PART_ECO_VIEWS) TOP_ECO_SPEF=$(PROJECT_DIR)/$(TOP_BASE_SIGNOFF)/parasitics
	mv $(SIGNOFF_STAMPS)/top-eco.new $(SIGNOFF_STAMPS)/top-eco

# the second round repairs the first's database against sign-off's parasitics of it
$(eval $(call signoff_run,signoff-top-eco-base,TOP_ECO_BASE_RUN,TOP_ECO_BASE_INPUTS,$(SIGNOFF_BASE_STATUS)/demod_top-eco,signoff-top-eco))

signoff-top-eco2: signoff-top-eco-base
	$(call eco_parasitics,$(SIGNOFF_STAMPS)/top-eco2,$(TOP_ECO_SIGNOFF)/parasitics,$(TOP_ECO_RESULTS_eco2)/6_1_fill.odb)
	$(MAKE) --no-print-directory top-eco2 PART_VIEWS=$(PART_ECO_VIEWS) TOP_ECO2_SPEF=$(PROJECT_DIR)/$(TOP_ECO_SIGNOFF)/parasitics
	mv $(SIGNOFF_STAMPS)/top-eco2.new $(SIGNOFF_STAMPS)/top-eco2

# the third round repairs the second's database against sign-off's parasitics of it
$(eval $(call signoff_run,signoff-top-eco2-base,TOP_ECO2_BASE_RUN,TOP_ECO2_BASE_INPUTS,$(SIGNOFF_BASE_STATUS)/demod_top-eco2,signoff-top-eco2))

signoff-top-eco3: signoff-top-eco2-base
	$(call eco_parasitics,$(SIGNOFF_STAMPS)/top-eco3,$(TOP_ECO2_SIGNOFF)/parasitics,$(TOP_ECO_RESULTS_eco3)/6_1_fill.odb)
	$(MAKE) --no-print-directory top-eco3 PART_VIEWS=$(PART_ECO_VIEWS) TOP_ECO3_SPEF=$(PROJECT_DIR)/$(TOP_ECO2_SIGNOFF)/parasitics
	mv $(SIGNOFF_STAMPS)/top-eco3.new $(SIGNOFF_STAMPS)/top-eco3

$(eval $(call signoff_run,signoff-top,TOP_RUN,TOP_INPUTS,$(SIGNOFF_STATUS)/demod_top,signoff-top-eco3 signoff-part))

# the project's checks
signoff-checks: signoff-top
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory -k $$check $(SIGNOFF_FINAL); echo $$? > $(SIGNOFF_STATUS)/$$check; done
	$(MAKE) --no-print-directory -k check-scan SCAN_TOP=demod_top $(SIGNOFF_FINAL); \
		echo $$? > $(SIGNOFF_STATUS)/check-scan-top

# A status that is missing fails too, since the flow may have stopped before a run.
signoff:
	rm -rf $(SIGNOFF_STATUS) $(SIGNOFF_BASE_STATUS)
	-$(MAKE) --no-print-directory -j2 signoff-checks
	@for status in $(SIGNOFF_BASE_STATUS)/*; do test ! -f $$status || echo "$$(basename $$status): exit $$(cat $$status)"; done
	@for name in $(SIGNOFF_RESULTS); do status=$(SIGNOFF_STATUS)/$$name; \
		if [ -f $$status ]; then echo "$$name: exit $$(cat $$status)"; else echo "$$name: not run"; fi; done
	@for name in $(SIGNOFF_RESULTS); do grep -q -s -x 0 $(SIGNOFF_STATUS)/$$name || exit 1; done

# release bars and hand-off on the databases of make signoff
RELEASE_RUN ?= release
.PHONY: release
release:
	mkdir -p $(SIGNOFF_STATUS)
	{ $(SIGNOFF) run signoff/demod_part.toml -j $(NUM_CORES) -D variant=eco --release \
		--out build/signoff/demod_part-release > build/signoff/demod_part-release.log 2>&1; \
		echo $$? > $(SIGNOFF_STATUS)/demod_part-release; } & \
	{ $(SIGNOFF) run signoff/demod_top.toml -j $(NUM_CORES) -D part_views=$(PART_ECO_VIEWS) -D variant=eco3 --release \
		--out build/signoff/demod_top-release > build/signoff/demod_top-release.log 2>&1; \
		echo $$? > $(SIGNOFF_STATUS)/demod_top-release; } ; wait
	tail -n 3 build/signoff/demod_part-release.log build/signoff/demod_top-release.log
	$(MAKE) --no-print-directory handoff PART_FINAL_VARIANT=eco TOP_FINAL_VARIANT=eco3 PART_VIEWS=$(PART_ECO_VIEWS) \
		HANDOFF_RUN=$(RELEASE_RUN)
