# abstract of the partition for the top, from the stage that make part-views names
read_db $::env(RESULTS_DIR)/$::env(PART_VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/demod_part.lef
