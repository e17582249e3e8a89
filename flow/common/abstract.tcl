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
set routed [expr {[string match {*5_route.odb} $::env(SOURCE)] || [string match *6_final.odb $::env(SOURCE)]}]
if {$routed} {
  # The timer sees an extraction only once it is read back from SPEF.
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).spef
  read_spef $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).lib

# PHYSICAL VIEW
# Before routing, every layer up to the partition's top layer is closed to the top with an obstruction
# over the die, also those that carry no wire yet. That obstruction also covers the pins, and so does one
# over each occupied layer, so a routed partition is written by the router's own abstract command, which
# keeps the shapes next to the pins.
if {$::env(CORNER) eq "slow"} {
  # The cut keep-out at the pins' outer ends (pin_cut_keepout.tcl) is the partition router's alone: the top
  # lands its vias there.
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getType] eq "CUT"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {!$routed} {
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
      if {[$layer getName] eq $::env(TOP_LAYER)} break
    }
  }
  if {$routed} {
    source $::env(ROUTED_ABSTRACT)
    source $::env(PROJECT_DIR)/flow/common/open_pins.tcl
    puts "Obstructions cut at pins: [open_pins $::env(VIEWS)/$::env(DESIGN).lef $block]"
  } else {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
  }
}
