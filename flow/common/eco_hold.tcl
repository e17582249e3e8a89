# ROUTED HOLD ECO
# Hold is repaired on the global routes. Detailed routing then moves some short paths, chain links
# between the top's regions above all, by more than the margin that repair kept: on the layout with the
# partition-edge keep-out one link from u_wr to u_xbar ended 7.5 ps short at the slow corner. Ends that
# miss ECO_HOLD_MARGIN on the routed extraction are padded here, in both modes, and only the nets of the
# new cells are routed again. The margin covers the sign-off's own extraction, which read the top's hold
# 1.8 ps better than this one in the release run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_5_eco_hold_drc.rpt
file delete -force $drc_report

# EXTRACTION
# The timer sees an extraction only once it is read back from SPEF, and each corner reads it for itself.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc worst_hold {label} {
  puts "$label:"
  report_worst_slack -min -digits 1
}

# Hold repair in one mode. The functional SDC holds scan_en constant; the shift SDC leaves it free. The
# port budgets follow the built tree only with ::clock_tree_built set.
proc repair_hold {mode} {
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    source $::env(SHIFT_SDC)
  } else {
    source $::env(FLOW_SDC)
  }
  set_propagated_clock [all_clocks]
  worst_hold "Routed, $mode mode"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  worst_hold "After the repair, $mode mode"
}

extract 5_5_eco_hold_before
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_hold shift
repair_hold func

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
puts "New or resized cells: [llength $changed]"
if {[llength $changed] == 0} {
  exec cp $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_5_eco_hold.odb
  exit
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
detailed_route -output_drc $drc_report -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract 5_5_eco_hold_after
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
worst_hold "After the ECO, func mode"
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_hold.odb
