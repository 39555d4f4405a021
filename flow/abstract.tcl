# abstract of a level, from the database that its views target names
read_db $::env(VIEW_SOURCE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(DESIGN_NAME).lef
