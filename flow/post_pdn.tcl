source $::env(PROJECT_DIR)/flow/pdn_seams.tcl

# at global level, since its procedures share state
uplevel #0 [list source $::env(PROJECT_DIR)/flow/spare_cells.tcl]
