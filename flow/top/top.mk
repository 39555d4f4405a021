PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

include $(PROJECT_DIR)/flow/top/files.mk

TOP_CONFIG = $(PROJECT_DIR)/flow/top/config.mk
TOP_SRAM_LEFS = $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
TOP_WORK ?= $(PROJECT_DIR)/build/top
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/demod_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/demod_top/$(TOP_VARIANT)
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(NUM_CORES) PART_VIEWS=$(PART_VIEWS)
TOP_STAMPS = $(TOP_WORK)/stamps/$(TOP_VARIANT)

TOP_SETTINGS = $(TOP_CONFIG) $(addprefix $(PROJECT_DIR)/flow/, top/files.mk top/outline.tcl top/flow.sdc top/parasitics.tcl \
	part/strict.tcl) \
	$(wildcard $(PROJECT_DIR)/constraints/demod_top.*.sdc)
TOP_VIEWS = $(wildcard $(PROJECT_DIR)/views/pll/*)
TOP_PART_VIEWS = $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_TYP) $(PART_LIB_FAST)
TOP_FLOORPLAN = $(addprefix $(PROJECT_DIR)/flow/top/, pre_floorplan.tcl floorplan.tcl floorplan_util.tcl macros.tcl rows.tcl pdn.tcl \
	post_pdn.tcl tracks.tcl fastroute.tcl)
TOP_PLACE = $(addprefix $(PROJECT_DIR)/flow/top/, pins.tcl scan.tcl move_off_array.tcl)
TOP_CTS = $(addprefix $(PROJECT_DIR)/flow/top/, pre_cts.tcl post_cts.tcl clock_balance.tcl ref_balance.tcl \
	forward_balance.tcl shift_hold.tcl) $(PROJECT_DIR)/scripts/view_latency.tcl
TOP_GRT = $(addprefix $(PROJECT_DIR)/flow/top/, pre_global_route.tcl post_global_route.tcl floorplan_util.tcl \
	clock_balance.tcl ref_balance.tcl forward_balance.tcl) $(PROJECT_DIR)/scripts/view_latency.tcl

# views of the PLL
$(PROJECT_DIR)/views/pll/demod_pll.lef: $(PROJECT_DIR)/scripts/make_pll_views.tcl
	cd $(PROJECT_DIR) && tclsh scripts/make_pll_views.tcl views/pll

# stages
# Sources are compared by content through stamps (flow/flow.mk), the partition's views and the databases
# by date.
$(TOP_RESULTS)/1_synth.odb: $(call content_stamp,$(TOP_STAMPS)/synth,$(TOP_VERILOG) $(TOP_SETTINGS) $(TOP_VIEWS)) \
		$(TOP_PART_VIEWS) | $(TOP_VERILOG) $(TOP_SETTINGS) $(TOP_VIEWS)
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# the netlist is written with the database
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RESULTS)/1_synth.odb ;

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call content_stamp,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN)) \
		| $(TOP_FLOORPLAN)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call content_stamp,$(TOP_STAMPS)/place,$(TOP_PLACE)) \
		| $(TOP_PLACE)
	$(TOP_ORFS) do-place

# the tree, then hold in shift mode in a session of its own
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content_stamp,$(TOP_STAMPS)/cts,$(TOP_CTS)) | $(TOP_CTS)
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call content_stamp,$(TOP_STAMPS)/grt,$(TOP_GRT)) | $(TOP_GRT)
	$(TOP_ORFS) do-grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish

# The merge needs the routed partition's layout. The PLL has none yet, so its cell stays empty, like the
# SRAM kit's empty cells, which the platform's own pattern lets through.
TOP_GDS_EMPTY = RM_IHPSG13_.P_BITKIT_.*|demod_pll
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(PART_GDS)
	$(TOP_ORFS) do-gds 'GDS_ALLOW_EMPTY=$(TOP_GDS_EMPTY)'

# ECO against sign-off's parasitics, in two rounds, each a variant of its own
# Each round first balances the core tree on the extraction at slow (flow/top/eco_clock.tcl), then
# repairs both modes. The repairs time the nets they change on estimates from placement, and the detailed
# router moves some neighbours too, so the first round (eco, on the flow's database) left shift hold misses
# of up to 0.033 ns that its estimate did not show. The second round (eco2) repairs the first's database
# against sign-off's parasitics of that database, where only the few nets it changes are estimated.
TOP_ECO_SPEF ?= $(SIGNOFF_OUT)/demod_top-base/parasitics
TOP_ECO2_SPEF ?= $(SIGNOFF_OUT)/demod_top-eco/parasitics
TOP_ECO_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/top/, eco.tcl eco_util.tcl eco_clock.tcl eco_forwarded.tcl eco_route.tcl) \
	$(PROJECT_DIR)/scripts/forwarded_budgets.tcl $(PROJECT_DIR)/scripts/view_latency.tcl
# The tree session aims the latest sink at ECO_CLOCK_TARGET. In run top-24 its new delay cells, once placed,
# took the latest sink 0.093 ns past the estimate it balanced on and the routes another 0.071 ns, so that a
# target of 4.95 ns gave 5.126 ns in flat timing against the limit of 5.1 ns. On top-24's first round, a
# target of 4.80 ns gives 4.905 ns after placement and 4.85 ns gives 4.936 ns.
TOP_ECO_ARGS = ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 ECO_ESTIMATE_HOLD_MARGIN=0.2 \
	ECO_FORWARD_HOLD_MARGIN=0.15 ECO_LOAD_BUFFER=sg13g2_buf_4 ECO_ROW_REACH=20 ECO_CLOCK_TARGET=4.80 \
	ECO_MACRO_CAP_FRACTION=0.95

# call: $(eval $(call top_eco_rules,VARIANT,DATABASE,SPEF)) gives the rules that repair DATABASE against
# sign-off's parasitics SPEF as VARIANT
define top_eco_rules
TOP_ECO_RESULTS_$(1) = $$(TOP_WORK)/results/ihp-sg13g2/demod_top/$(1)
TOP_ECO_REPORTS_$(1) = $$(TOP_WORK)/reports/ihp-sg13g2/demod_top/$(1)
TOP_ECO_LOGS_$(1) = $$(TOP_WORK)/logs/ihp-sg13g2/demod_top/$(1)
TOP_ECO_$(1) = $$(MAKE) -j1 --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(TOP_CONFIG) WORK_HOME=$$(TOP_WORK) \
	FLOW_VARIANT=$(1) NUM_CORES=$$(NUM_CORES) PART_VIEWS=$$(PART_VIEWS)
TOP_ECO_RUN_$(1) = $$(TOP_ECO_$(1)) run ECO_SPEF_DIR=$(3) ECO_CONSTRAINTS_DIR=$$(PROJECT_DIR)/constraints \
	$$(TOP_ECO_ARGS)
TOP_ECO_REPAIR_$(1) = $$(TOP_ECO_RUN_$(1)) RUN_SCRIPT=$$(PROJECT_DIR)/flow/top/eco.tcl 'CORNERS=slow fast'
TOP_ECO_FORWARDED_$(1) = $$(TOP_ECO_RUN_$(1)) RUN_SCRIPT=$$(PROJECT_DIR)/flow/top/eco_forwarded.tcl
TOP_ECO_CLOCK_$(1) = $$(TOP_ECO_RUN_$(1)) RUN_SCRIPT=$$(PROJECT_DIR)/flow/top/eco_clock.tcl CORNERS=slow
$$(TOP_ECO_RESULTS_$(1))/6_1_fill.odb: $(2) \
		$$(call content_stamp,$$(TOP_STAMPS)/$(1),$$(TOP_ECO_SCRIPTS) $$(wildcard $$(PROJECT_DIR)/constraints/demod_top.*.sdc),$$(TOP_ECO_ARGS) $(2)) \
		| $$(TOP_ECO_SCRIPTS)
	rm -f $$(TOP_ECO_RESULTS_$(1))/6_eco_*.odb $$(TOP_ECO_LOGS_$(1))/6_eco_*.log
	$$(TOP_ECO_REPAIR_$(1)) RUN_LOG_NAME_STEM=6_eco_0_shift_before ECO_MODE=shift ECO_INPUT=$(2)
	$$(TOP_ECO_CLOCK_$(1)) RUN_LOG_NAME_STEM=6_eco_1_clock ECO_INPUT=$(2) ECO_OUTPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_clock.odb
	$$(TOP_ECO_REPAIR_$(1)) RUN_LOG_NAME_STEM=6_eco_2_func ECO_MODE=func ECO_INPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_clock.odb \
		ECO_OUTPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_func.odb
	$$(TOP_ECO_REPAIR_$(1)) RUN_LOG_NAME_STEM=6_eco_3_shift ECO_MODE=shift ECO_INPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_func.odb \
		ECO_OUTPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_shift.odb
	$$(TOP_ECO_FORWARDED_$(1)) RUN_LOG_NAME_STEM=6_eco_4_forwarded_fast CORNERS=fast \
		ECO_INPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_shift.odb ECO_OUTPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_forwarded.odb
	$$(TOP_ECO_FORWARDED_$(1)) RUN_LOG_NAME_STEM=6_eco_5_forwarded_slow CORNERS=slow \
		ECO_INPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_forwarded.odb
	$$(TOP_ECO_REPAIR_$(1)) RUN_LOG_NAME_STEM=6_eco_6_func_after ECO_MODE=func \
		ECO_INPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_forwarded.odb
	$$(TOP_ECO_REPAIR_$(1)) RUN_LOG_NAME_STEM=6_eco_7_shift_after ECO_MODE=shift \
		ECO_INPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_forwarded.odb
	$$(TOP_ECO_RUN_$(1)) 'CORNERS=slow fast' RUN_SCRIPT=$$(PROJECT_DIR)/flow/top/eco_route.tcl \
		RUN_LOG_NAME_STEM=6_eco_8_route ECO_INPUT=$$(TOP_ECO_RESULTS_$(1))/6_eco_forwarded.odb ECO_SDC=$$(TOP_RESULTS)/6_final.sdc
	mkdir -p $$(TOP_ECO_REPORTS_$(1))
	grep -h -e FLW-1101 -e FLW-1104 -e FLW-1105 -e FLW-1122 -e FLW-1126 -e FLW-1130 -e FLW-1142 -e FLW-1143 -e FLW-1144 \
		$$(TOP_ECO_LOGS_$(1))/6_eco_[0-8]_*.log \
		> $$(TOP_ECO_REPORTS_$(1))/6_eco_figures.log

$$(TOP_ECO_RESULTS_$(1))/6_final.odb: $$(TOP_ECO_RESULTS_$(1))/6_1_fill.odb
	cp $$(TOP_ECO_RESULTS_$(1))/6_1_fill.sdc $$(TOP_ECO_RESULTS_$(1))/6_final.sdc
	$$(TOP_ECO_$(1)) do-6_report

$$(TOP_ECO_RESULTS_$(1))/6_final.gds: $$(TOP_ECO_RESULTS_$(1))/6_final.odb $$(PART_GDS)
	$$(TOP_ECO_$(1)) do-gds 'GDS_ALLOW_EMPTY=$$(TOP_GDS_EMPTY)'

.PHONY: top-$(1)
top-$(1): $$(TOP_ECO_RESULTS_$(1))/6_final.gds
endef
$(eval $(call top_eco_rules,eco,$(TOP_RESULTS)/6_final.odb,$(TOP_ECO_SPEF)))
$(eval $(call top_eco_rules,eco2,$(TOP_WORK)/results/ihp-sg13g2/demod_top/eco/6_final.odb,$(TOP_ECO2_SPEF)))
TOP_ECO_RESULTS = $(TOP_ECO_RESULTS_eco)

# third round
# The second round's sessions after its functional repair (shift, forwarded clocks) can take setup back on
# the lookup's paths, and its tree session can move the clock again (run top-18). The third round repairs
# both modes on the second round's database against sign-off's parasitics of it, and routes, with no tree
# or forwarded session, so that nothing after the repair moves the clock or the forwarded ports.
TOP_ECO3_SPEF ?= $(PROJECT_DIR)/build/signoff/demod_top-eco2/parasitics
TOP_ECO3_INPUT = $(TOP_ECO_RESULTS_eco2)/6_final.odb
TOP_ECO_RESULTS_eco3 = $(TOP_WORK)/results/ihp-sg13g2/demod_top/eco3
TOP_ECO_LOGS_eco3 = $(TOP_WORK)/logs/ihp-sg13g2/demod_top/eco3
TOP_ECO_REPORTS_eco3 = $(TOP_WORK)/reports/ihp-sg13g2/demod_top/eco3
TOP_ECO_eco3 = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=eco3 NUM_CORES=$(NUM_CORES) PART_VIEWS=$(PART_VIEWS)
TOP_ECO3_RUN = $(TOP_ECO_eco3) run ECO_SPEF_DIR=$(TOP_ECO3_SPEF) ECO_CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints $(TOP_ECO_ARGS)
TOP_ECO3_REPAIR = $(TOP_ECO3_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/top/eco.tcl 'CORNERS=slow fast'
$(TOP_ECO_RESULTS_eco3)/6_1_fill.odb: $(TOP_ECO3_INPUT) \
		$(call content_stamp,$(TOP_STAMPS)/eco3,$(TOP_ECO_SCRIPTS) $(wildcard $(PROJECT_DIR)/constraints/demod_top.*.sdc),$(TOP_ECO_ARGS)) \
		| $(TOP_ECO_SCRIPTS)
	rm -f $(TOP_ECO_RESULTS_eco3)/6_eco_*.odb $(TOP_ECO_LOGS_eco3)/6_eco_*.log
	$(TOP_ECO3_REPAIR) RUN_LOG_NAME_STEM=6_eco_2_func ECO_MODE=func ECO_INPUT=$(TOP_ECO3_INPUT) \
		ECO_OUTPUT=$(TOP_ECO_RESULTS_eco3)/6_eco_func.odb
	$(TOP_ECO3_REPAIR) RUN_LOG_NAME_STEM=6_eco_3_shift ECO_MODE=shift ECO_INPUT=$(TOP_ECO_RESULTS_eco3)/6_eco_func.odb \
		ECO_OUTPUT=$(TOP_ECO_RESULTS_eco3)/6_eco_shift.odb
	$(TOP_ECO3_REPAIR) RUN_LOG_NAME_STEM=6_eco_6_func_after ECO_MODE=func ECO_INPUT=$(TOP_ECO_RESULTS_eco3)/6_eco_shift.odb
	$(TOP_ECO3_RUN) 'CORNERS=slow fast' RUN_SCRIPT=$(PROJECT_DIR)/flow/top/eco_route.tcl \
		RUN_LOG_NAME_STEM=6_eco_8_route ECO_INPUT=$(TOP_ECO_RESULTS_eco3)/6_eco_shift.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc
	mkdir -p $(TOP_ECO_REPORTS_eco3)
	grep -h -e FLW-1101 -e FLW-1104 -e FLW-1105 $(TOP_ECO_LOGS_eco3)/6_eco_[0-8]_*.log > $(TOP_ECO_REPORTS_eco3)/6_eco_figures.log

$(TOP_ECO_RESULTS_eco3)/6_final.odb: $(TOP_ECO_RESULTS_eco3)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS_eco3)/6_1_fill.sdc $(TOP_ECO_RESULTS_eco3)/6_final.sdc
	$(TOP_ECO_eco3) do-6_report

$(TOP_ECO_RESULTS_eco3)/6_final.gds: $(TOP_ECO_RESULTS_eco3)/6_final.odb $(PART_GDS)
	$(TOP_ECO_eco3) do-gds 'GDS_ALLOW_EMPTY=$(TOP_GDS_EMPTY)'

.PHONY: top-eco3
top-eco3: $(TOP_ECO_RESULTS_eco3)/6_final.gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-report top-early top-feeds
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# timing at the slow corner, channel tracks and the layout picture of the placed top, with the README's
# small copy
top-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/report.tcl RUN_LOG_NAME_STEM=3_report_slow CORNERS=slow
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/image.tcl RUN_LOG_NAME_STEM=3_image \
		IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_DEF=$(TOP_RESULTS)/3_place.def
	mkdir -p $(PROJECT_DIR)/doc/images
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/top/image.py $(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/3_place.png \
		$(PROJECT_DIR)/doc/images/top_placed.png 800 -- $(PROJECT_DIR)/views/pll/demod_pll.lef $(PART_LEF) $(TOP_SRAM_LEFS)

# constraints before routing, on the synthesized netlist unless TOP_EARLY names a database
# (TOP_EARLY=3_place.odb), with the partition's views of this build
TOP_EARLY ?= 1_2_yosys.v
top-early: $(TOP_RESULTS)/$(TOP_EARLY)
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/demod_top.toml -j $(NUM_CORES) -D part_views=$(PART_VIEWS) \
		--early $< --out $(SIGNOFF_OUT)/top-early

# the sign-off configuration's feed points follow the outline, so they are written again from the floorplan
top-feeds: $(TOP_RESULTS)/2_floorplan.odb
	FEEDS_ODB=$< FEEDS_TOML=$(PROJECT_DIR)/signoff/demod_top.toml \
		$(OPENROAD) -no_init -no_splash -exit $(PROJECT_DIR)/scripts/feed_points.tcl
