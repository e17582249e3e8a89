# LIMITS IN BOTH MODES
# Repair at global routing ends with timing repair, which can leave a rebuffered net over its slew limit,
# and the functional SDC holds scan_en constant, so its tree and the chain links are held to their limits
# only under the shift SDC. Both modes are repaired once more on the global routes.
global_route -start_incremental
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper

# PORT BUDGETS ON THE ROUTED TREE
# The port delays count from the register nearest the mean clock arrival, which the SDC picked on the
# placed tree. Detours of the global routes move the leaves, so the SDC is read again here and timing is
# repaired against the register that is now nearest the mean.
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper {*}[expr {[env_var_exists_and_non_empty HOLD_REPAIR_OPTIONS] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

# Hold buffers from that repair can stand on nets with little slew in hand, so the limits come last.
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
