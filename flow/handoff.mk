# hand-off views
# GDS, abstract, Liberty for each corner, netlist, parasitics and constraints of each level, and the PLL's
# views, gathered under build/handoff from the routed databases. The final variant of a level is base, or eco
# after an ECO.
HANDOFF ?= $(PROJECT_DIR)/build/handoff
PART_FINAL_VARIANT ?= base
TOP_FINAL_VARIANT ?= base
PART_FINAL_DIR = $(PART_WORK)/results/ihp-sg13g2/demod_part/$(PART_FINAL_VARIANT)
TOP_FINAL_DIR = $(TOP_WORK)/results/ihp-sg13g2/demod_top/$(TOP_FINAL_VARIANT)
HANDOFF_CORNERS = slow typ fast

# the top's own views, for the chip around it
TOP_VIEW_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/, views.tcl abstract.tcl)
TOP_VIEW_RUN = $(TOP_ORFS) run VIEW_SOURCE=$(TOP_FINAL_DIR)/6_final VIEW_OUT=$(HANDOFF)/demod_top \
	VIEW_CLOCK_PORTS="ref_clk pclk"

$(HANDOFF)/demod_top/demod_top.lef: $(TOP_FINAL_DIR)/6_final.odb | $(TOP_VIEW_SCRIPTS)
	mkdir -p $(dir $@)
	$(TOP_VIEW_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_lef

$(HANDOFF)/demod_top/demod_top_%.lib: $(TOP_FINAL_DIR)/6_final.odb | $(TOP_VIEW_SCRIPTS)
	mkdir -p $(dir $@)
	$(TOP_VIEW_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$*

.PHONY: handoff
handoff: $(HANDOFF)/demod_top/demod_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/demod_top/demod_top_$(corner).lib) \
		$(PART_FINAL_DIR)/6_final.gds $(TOP_FINAL_DIR)/6_final.gds
	mkdir -p $(HANDOFF)/demod_part $(HANDOFF)/demod_pll
	cp $(addprefix $(PART_FINAL_DIR)/, 6_final.gds 6_final.v 6_final.spef 6_final.sdc demod_part.lef \
		$(foreach corner,$(HANDOFF_CORNERS),demod_part_$(corner).lib)) $(HANDOFF)/demod_part/
	cp $(addprefix $(TOP_FINAL_DIR)/6_final., gds v spef sdc) $(HANDOFF)/demod_top/
	cp $(PROJECT_DIR)/views/pll/* $(HANDOFF)/demod_pll/
	cd $(HANDOFF) && for level in demod_part demod_top; do \
		for suffix in gds v spef sdc; do mv $$level/6_final.$$suffix $$level/$$level.$$suffix; done; done
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha1sum > MANIFEST
	cat $(HANDOFF)/MANIFEST

# the README's picture of the routed top, from the flow's final report
.PHONY: top-picture
top-picture: $(TOP_FINAL_DIR)/6_final.odb
	mkdir -p $(PROJECT_DIR)/doc/images
	convert $(TOP_REPORTS)/final_routing.webp.png -resize 800x $(PROJECT_DIR)/doc/images/top_routed.png
