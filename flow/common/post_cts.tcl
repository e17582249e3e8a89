# MACRO CLOCK PINS
# Each memory clock pin joins the nearest leaf of the tree that grew from its old net, so that the
# memories are clocked with their registers.
set block [ord::get_db_block]
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master] && [$term isInputSignal]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set record [open $::env(RESULTS_DIR)/macro_clock_pins.txt]
foreach line [split [string trim [read $record]] "\n"] {
  if {$line eq ""} continue
  lassign $line inst_name pin net_name
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin]
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best [$block findNet $net_name]
  }
  $term connect $best
}
close $record

# CHAIN HOLD
# The functional SDC holds scan_en low, so the chains' shift paths get their hold repair under the shift
# SDC first. Port budgets count from the mean clock arrival, which exists only once the tree is built, so
# both SDCs are read again here.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# FUNCTIONAL REPAIR
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
