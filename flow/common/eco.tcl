# ROUTED DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# EXTRACTION
# The timer sees an extraction only once it is read back from SPEF, and each corner reads it for itself.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Slew misses in both modes, with the shift SDC holding scan_en free
proc slew_misses {} {
  set misses [sta::max_slew_violation_count]
  unset_case_analysis [get_ports scan_en]
  source $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  incr misses [sta::max_slew_violation_count]
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  return $misses
}

extract 5_4_eco_before
puts "Slew misses on the routed layout: [slew_misses]"
report_check_types -max_slew -violators

# REPAIR
# Nets within a tenth of their limit are repaired, since the sign-off's extraction reads a few percent more
# than this one where a wire runs over a partition.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10

# PLACEMENT OF THE NEW CELLS
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "New or resized cells: [llength $changed]"
if {[llength $changed] == 0} {
  exec cp $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}
check_placement

# REROUTING
# Nets whose pins moved lose their wires, and the router connects them again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets rerouted: [dict size $nets]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract 5_4_eco_after
set misses [slew_misses]
puts "Slew misses after the ECO: $misses"
report_check_types -max_slew -violators
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
