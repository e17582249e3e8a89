# ONE CORNER
# Each view is written in a session of its own corner, since with several corners loaded every view gets
# the slow clock-to-output.
foreach lib [concat $::env(ABSTRACT_LIBS)] {
  read_liberty $lib
}
read_db $::env(SOURCE)

# CONSTRAINTS
# The SDC is read without its port drivers, which the model would otherwise count into every arc.
set ::abstract_view 1
set block [ord::get_db_block]
set ::clock_tree_built $::env(CLOCK_TREE)
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN).func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).lib

# PHYSICAL VIEW
# Every layer up to the partition's top layer is closed to the top, also those that carry no wire yet.
if {$::env(CORNER) eq "slow"} {
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq $::env(TOP_LAYER)} break
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
