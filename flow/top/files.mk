TOP_RTL_DIR ?= $(PROJECT_DIR)/rtl
TOP_VERILOG ?= $(addprefix $(TOP_RTL_DIR)/, \
	demod_top.v \
	demod_pll.v \
	clock_mux.v \
	clock_out.v \
	rst_ctrl.v \
	reset_mux.v \
	sync_2ff.v \
	apb_regs.v \
	core_regs.v \
	pll_ctrl.v \
	smp_in.v \
	smp_router.v \
	up_bus_in.v \
	drift_tracker.v \
	aa_lookup.v \
	sram_1p_256x64.v \
	down_bus.v \
	pkt_buffer.v \
	beat_fifo.v \
	sram_1p_512x32.v)

# partition views
# The partition flow writes them (make part-views), from the placed partition until the routed one exists.
# PART_VIEWS=DIR takes them from another folder. It is a name of its own, because the partition's rules
# build whatever lies under PART_RESULTS, and a copy of the views there would start the partition's flow.
PART_VIEWS ?= $(PROJECT_DIR)/build/part/results/ihp-sg13g2/demod_part/base
PART_LEF = $(PART_VIEWS)/demod_part.lef
PART_LIB_SLOW = $(PART_VIEWS)/demod_part_slow.lib
PART_LIB_TYP = $(PART_VIEWS)/demod_part_typ.lib
PART_LIB_FAST = $(PART_VIEWS)/demod_part_fast.lib
PART_GDS = $(PART_VIEWS)/6_final.gds
