# ORFS reads a copy of this file from its results folder, so the constraints are sourced from their own folder
source $::env(PART_SDC_FILE)
