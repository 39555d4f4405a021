PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

include $(PROJECT_DIR)/flow/part/files.mk

PART_CONFIG = $(PROJECT_DIR)/flow/part/config.mk
PART_WORK = $(PROJECT_DIR)/build/part
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/demod_part/base
PART_REPORTS = $(PART_WORK)/reports/ihp-sg13g2/demod_part/base
PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) NUM_CORES=$(NUM_CORES)

PART_SETTINGS = $(PART_CONFIG) $(addprefix $(PROJECT_DIR)/flow/part/, files.mk strict.tcl flow.sdc) \
	$(wildcard $(PROJECT_DIR)/constraints/demod_part.*.sdc)

# stages
# The project's rules decide what is rebuilt, from the RTL, the constraints and the hooks, and run ORFS's
# do- targets, which check no dependencies of their own.
$(PART_RESULTS)/1_synth.odb: $(PART_VERILOG) $(PART_SETTINGS)
	rm -f $(PART_RESULTS)/1_* $(PART_RESULTS)/clock_period.txt
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(addprefix $(PROJECT_DIR)/flow/part/, \
		floorplan.tcl macros.tcl rows.tcl pdn.tcl supplies.tcl tracks.tcl fastroute.tcl)
	$(PART_ORFS) do-floorplan

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/2_floorplan.odb $(addprefix $(PROJECT_DIR)/flow/part/, \
		pins.tcl scan.tcl)
	$(PART_ORFS) do-place

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/part/post_cts.tcl
	$(PART_ORFS) do-cts

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb
	$(PART_ORFS) do-grt

.PHONY: part-synth part-floorplan part-place part-cts part-grt
part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place: $(PART_RESULTS)/3_place.odb
part-cts: $(PART_RESULTS)/4_cts.odb
part-grt: $(PART_RESULTS)/5_1_grt.odb

# checks and reports on the placed partition
.PHONY: part-check part-check-cases part-report part-early
CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

part-check: $(PART_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_CONFIG=$(PART_CONFIG) $(CHECK_FLOORPLAN)

# each bad case must make the check fail
part-check-cases: $(PART_RESULTS)/3_place.odb
	! CHECK_ODB=$< CHECK_CONFIG=$(PROJECT_DIR)/tests/cases/floorplan_bad_layers.mk $(CHECK_FLOORPLAN)
	! CHECK_ODB=$< CHECK_CONFIG=$(PART_CONFIG) CHECK_EDIT=$(PROJECT_DIR)/tests/cases/floorplan_bad_orientation.tcl \
		$(CHECK_FLOORPLAN)

part-report: $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/part/report.tcl RUN_LOG_NAME_STEM=3_report_slow CORNERS=slow
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/part/image.tcl RUN_LOG_NAME_STEM=3_image \
		IMAGE_ODB=$(PART_RESULTS)/3_place.odb IMAGE_DEF=$(PART_RESULTS)/3_place.def
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/part/image.py $(PART_RESULTS)/3_place.def $(PART_REPORTS)/3_place.png

part-early: $(PART_RESULTS)/3_place.odb
	cd $(PROJECT_DIR) && signoff run signoff/demod_part.toml --early $(PART_RESULTS)/3_place.odb
