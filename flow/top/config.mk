export DESIGN_NAME = demod_top
export DESIGN_NICKNAME = demod_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow/top
include $(FLOW_DIR)/files.mk

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(PROJECT_DIR)/constraints/demod_top.func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
# a constraint that matches nothing stops the run, as in the partition's flow
export PLATFORM_TCL = $(PROJECT_DIR)/flow/part/strict.tcl

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The 512x32 memory is not in the platform folder, so both top SRAMs come from the kit.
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
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline follows the partition's abstract and the plan's channels, strip and east column, and the
# macro script derives every position from the core's edges and the macros' sizes.
export TOP_VERTICAL_CHANNEL = 39.84
export TOP_HORIZONTAL_CHANNEL = 37.80
export TOP_STRIP_HEIGHT = 370.0
export TOP_EAST_COLUMN = 190.0
TOP_OUTLINE := $(shell tclsh $(FLOW_DIR)/outline.tcl $(PART_LEF) $(TOP_VERTICAL_CHANNEL) $(TOP_HORIZONTAL_CHANNEL) \
	$(TOP_STRIP_HEIGHT) $(TOP_EAST_COLUMN))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/move_off_array.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/move_off_array.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
