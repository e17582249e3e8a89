# AFTER THE POWER GRID
source $::env(PROJECT_DIR)/flow/fbc_top/pin_vias.tcl
source $::env(PROJECT_DIR)/flow/fbc_top/edge_keepout.tcl
