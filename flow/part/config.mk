PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_DIR := $(PROJECT_DIR)/flow/part
include $(PART_DIR)/files.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = demod_part
export DESIGN_NICKNAME = demod_part

export VERILOG_FILES = $(PART_VERILOG)
export SDC_FILE = $(PART_DIR)/flow.sdc
export PART_SDC_FILE = $(PROJECT_DIR)/constraints/demod_part.func.sdc
export PLATFORM_TCL = $(PART_DIR)/strict.tcl
export SKIP_REPORT_METRICS = 1

# srams
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(PART_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(PART_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(PART_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# the memories have no -40 C view, so their -55 C one stands in at the fast corner
export ADDITIONAL_FAST_LIBS = $(foreach m,$(PART_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(PART_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast typ

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HDL_FRONTEND = slang

# floorplan
# The core is a whole number of Metal2 pitches (0.48 um) wide and of rows (3.78 um) tall, so that the
# mirrored copies at the top stay on the track grid, and the top's outline follows from the abstract's size.
# It is sized for 56% after the tree and repair. The routed partition of run part-06 held 617,888 um2 of
# standard cells, 56.6% of its free area, and the wider repair margins add about 3%, about 635,000 um2. At
# 55%, for room, that needs 1,154,000 um2 of free area. The macros and their halos block about 250,000 um2,
# so the core is about 1,404,000 um2, and 1.5:1 gives 1451.04 x 967.68 um (3023 pitches, 256 rows).
export PART_CORE_WIDTH = 1451.04
export PART_CORE_HEIGHT = 967.68
export DIE_AREA = 0 0 $(PART_CORE_WIDTH) $(PART_CORE_HEIGHT)
export CORE_AREA = $(DIE_AREA)
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PART_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PART_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PART_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PART_DIR)/rows.tcl
export PDN_TCL = $(PART_DIR)/pdn.tcl
export POST_PDN_TCL = $(PART_DIR)/supplies.tcl
export PRE_IO_PLACEMENT_TCL = $(PART_DIR)/pins.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.3
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_DIR)/scan.tcl
export POST_RESIZE_TCL = $(PART_DIR)/post_resize.tcl
# ties share a cell within squares of this side (flow/part/post_resize.tcl); in run part-17 one tie cell for
# each constant input took 11,380 um2, 1.0% of the free area
export PART_TIE_SQUARE = 40
# Sign-off reads the routed partition about 0.3 ns slower than the flow (its slow corner takes the extraction
# rules' capacitance times 1.12) and hold at the memories' inputs 0.13 ns worse at the fast corner (run
# part-06), so the repairs aim that far beyond zero, and keep slew and load that far inside the limits.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 15
export CAP_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PART_DIR)/pre_global_route.tcl

# finishing
# decap cells next to some cells break the kit's Metal1 spacing rule, so the rows are filled with fill cells only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
