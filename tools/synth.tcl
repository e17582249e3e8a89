# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the standard cells come ahead of the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -cache $::env(SYNTH_CACHE) $lib
}

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the layout and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_thread_count 4

# Scan outputs are tied low in the RTL. A tie cell of their own lets the layout stitch each chain to its port.
set_tie_cells -per_port

# DESIGN
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Every register of the RTL stays, in its own polarity, so that the netlist pairs with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, as at_mean_arrival gives them once the tree is
# built. Without a latency, gatesyn counts a port delay on a real clock from the clock's source, and its own
# tree estimate (about 150 ps in a partition) would come off every output and be added to every input. A
# latency of 0 puts the port delays on the registers' edge.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -stages $::env(SYNTH_REPORTS)/stages

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt

# NETLIST
write_netlist -flat $::env(SYNTH_NETLIST)
