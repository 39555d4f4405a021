export DESIGN_NAME = demod_top
export DESIGN_NICKNAME = demod_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow/top
include $(FLOW_DIR)/files.mk

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_VERILOG)
export TOP_FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/demod_top.func.sdc
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)
# a constraint that matches nothing stops the run, as in the partition's flow
export PLATFORM_TCL = $(PROJECT_DIR)/flow/part/strict.tcl
# wire parasitics for each corner, with TopMetal1 and TopMetal2 and sign-off's RC corners
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# the 512x32 memory is not in the platform folder, so both top SRAMs come from the kit
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
PLL_VIEWS = $(PROJECT_DIR)/views/pll
export ADDITIONAL_LEFS = $(PLL_VIEWS)/demod_pll.lef $(PART_LEF) $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(PLL_VIEWS)/demod_pll_slow_1p08V_125C.lib $(PART_LIB_SLOW) \
                              $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(PLL_VIEWS)/demod_pll_typ_1p20V_25C.lib $(PART_LIB_TYP) \
                             $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# the kit's fast SRAM views are characterized at -55 C, the nearest to the cells' -40 C
export ADDITIONAL_FAST_LIBS = $(PLL_VIEWS)/demod_pll_fast_1p32V_m40C.lib $(PART_LIB_FAST) \
                              $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
# the partition's layout joins the merge once its flow has written it
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(wildcard $(PART_GDS))
export CORNERS = slow fast
export SKIP_REPORT_METRICS = 1

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# the outline follows from the partition's abstract, the channels, the strip and the east column
export TOP_VERTICAL_CHANNEL = 39.84
export TOP_HORIZONTAL_CHANNEL = 37.80
export TOP_STRIP_HEIGHT = 370.0
export TOP_EAST_COLUMN = 190.0
TOP_OUTLINE := $(shell tclsh $(FLOW_DIR)/outline.tcl $(PART_LEF) $(TOP_VERTICAL_CHANNEL) $(TOP_HORIZONTAL_CHANNEL) \
	$(TOP_STRIP_HEIGHT) $(TOP_EAST_COLUMN))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/move_off_array.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/move_off_array.tcl
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
# repair margins, since run top-08 left 100 slew and 41 load misses at sign-off on long nets
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Each partition's clock pin is a leaf of its own, so that the four pins are reached about together. The
# arguments replace the flow's own, so the two settings above are repeated in them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_size 1
export PART_LIB_SLOW
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# hold in shift mode is repaired after the tree with the shift constraints (shift_hold.tcl)
export TOP_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/demod_top.shift.sdc
export SHIFT_HOLD_MARGIN = 0.1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
# Metal1 is left to the detailed router for pin access
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# finishing
# decap cells next to some cells break the kit's Metal1 spacing rule, so the rows are filled with fill cells only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
