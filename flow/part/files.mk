PART_RTL_DIR ?= $(PROJECT_DIR)/rtl
PART_VERILOG ?= $(addprefix $(PART_RTL_DIR)/, \
	demod_part.v \
	part_ctrl.v \
	reg_fifo.v \
	derotator.v \
	discriminator.v \
	correlator_bank.v \
	correlator_lane.v \
	clock_gate.v \
	viterbi.v \
	viterbi_acs.v \
	viterbi_traceback.v \
	framer.v \
	sram_1p_512x32.v \
	sram_2p_256x32.v \
	sram_1p_64x64.v)
