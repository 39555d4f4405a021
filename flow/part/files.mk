# the partition's RTL is the file list of its design description, read from PART_RTL_DIR
PART_RTL_DIR ?= $(PROJECT_DIR)/rtl
PART_DESIGN = $(PROJECT_DIR)/designs/demod_part.json
ifndef PART_VERILOG
PART_VERILOG := $(addprefix $(PART_RTL_DIR)/, $(notdir $(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_DESIGN))))
endif
