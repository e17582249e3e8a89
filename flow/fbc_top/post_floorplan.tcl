source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# ROUTER SETTINGS
# The top's settings in the router's own commands, which the database keeps for every later stage
source $::env(TOP_ROUTER_SETTINGS)
