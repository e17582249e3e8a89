# ONE CORNER
# The timing view of each corner is written in a session of its own, since with several corners loaded
# the fast view gets the slow corner's delays.
foreach lib [concat $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_db $::env(SOURCE)

# CONSTRAINTS
# The SDC is read without its port drivers, which the timing model would otherwise count into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN).func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(LIBERTY)

# PHYSICAL VIEW
# Every layer that the block uses is closed over the whole die, and each pin is then cut open by the same
# rule as the partitions' pins, so the chip's router reaches the pins and nothing else.
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  source $::env(PROJECT_DIR)/flow/common/open_pins.tcl
  puts "Obstructions cut at pins: [open_pins $::env(LEF) [ord::get_db_block]]"
}
