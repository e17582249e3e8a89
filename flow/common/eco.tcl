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

# A level's routed SDC, where it has one, adds limits that only the routed layout is held to.
proc constrain {sdc} {
  source $sdc
  if {$::env(ROUTED_SDC) ne ""} {
    source $::env(ROUTED_SDC)
  }
  set_propagated_clock [all_clocks]
}
if {$::env(ROUTED_SDC) ne ""} {
  source $::env(ROUTED_SDC)
}

# Slew misses in both modes, with the shift SDC holding scan_en free
proc slew_misses {} {
  set misses [sta::max_slew_violation_count]
  unset_case_analysis [get_ports scan_en]
  constrain $::env(SHIFT_SDC)
  incr misses [sta::max_slew_violation_count]
  constrain $::env(FLOW_SDC)
  return $misses
}

# The clock path limit as the timer holds it, read back from the constraints that it writes
proc clock_slew_limit {} {
  set written $::env(RESULTS_DIR)/5_4_eco_constraints.sdc
  write_sdc $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  file delete $written
  set limit {}
  foreach {line value} [regexp -all -inline -line {^set_max_transition .*-clock_path ([0-9.eE+-]+)} $text] {
    if {$limit eq {} || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# Clock sinks over the limit at either corner, grouped by net, with the slew of the net's driver
proc clock_sinks_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver_slew 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if {[$iterm isOutputSignal]} {
        set driver_slew $slew
      } elseif {$slew > $limit} {
        lappend sinks [list $iterm $slew]
      }
    }
    if {[llength $sinks] > 0} {
      dict set over [$net getName] [list $driver_slew $sinks]
    }
  }
  return $over
}

# CLOCK SLEW RELIEF
# Each clock net with sinks over the limit gives them a buffer of their own at their centroid. Sinks
# whose slew lies well above the driver's own are slowed by their wire, and only they are split off,
# since their wire then leaves the driver's load too; where none is, every sink over the limit is.
proc relieve_clock_slew {limit round} {
  set block [ord::get_db_block]
  set buffer_cell {}
  foreach name [concat $::env(CTS_BUF_LIST)] {
    set master [[ord::get_db] findMaster $name]
    if {$buffer_cell eq {} || [$master getWidth] < $smallest} {
      set buffer_cell $name
      set smallest [$master getWidth]
    }
  }
  set count 0
  dict for {net_name entry} [clock_sinks_over $limit] {
    lassign $entry driver_slew sinks
    set chosen {}
    foreach sink $sinks {
      if {[lindex $sink 1] > $driver_slew + 0.1 * $limit} {
        lappend chosen [lindex $sink 0]
      }
    }
    if {[llength $chosen] == 0} {
      set chosen [lmap sink $sinks {lindex $sink 0}]
    }
    set x 0
    set y 0
    foreach iterm $chosen {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set microns [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $chosen] / double($microns)}] [expr {$y / [llength $chosen] / double($microns)}]]
    set pins [lmap iterm $chosen {sta::db_to_sta_pin $iterm}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name clock_slew_${round}_$count -net_name clock_slew_${round}_$count]

    # A leaf buffer's far sinks get its twin, fed where the leaf buffer is, so that they keep their level
    # of the tree and the leaf's wire no longer has to reach them.
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $chosen ne [lmap sink $sinks {lindex $sink 0}] && [[$driver getMTerm] getName] eq "Y"} {
      set feed [[[$driver getInst] findITerm A] getNet]
      set input [get_full_name $buffer]/A
      disconnect_pin [get_full_name [get_nets -of_objects [get_pins $input]]] $input
      connect_pin [$feed getName] $input

      # Fed from one level up, the far sinks lose the delay of the detour that they no longer wait for,
      # about 55 ps at the slow corner, which a setup path into them had counted on. Two more buffers
      # at the same place, ahead of the new one, give back most of it and keep them near the tree's mean
      # arrival.
      set head $input
      foreach stage {1 2} {
        set stage_buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $head] -location $location \
          -buffer_name clock_slew_${round}_${count}_$stage -net_name clock_slew_${round}_${count}_$stage]
        set head [get_full_name $stage_buffer]/A
      }
    }
    puts [format "Clock net %s: %d of its sinks over %g ps, from %.1f ps, to %s at %.2f %.2f" $net_name \
      [llength $chosen] $limit [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] \
      [get_full_name $buffer] {*}$location]
    incr count
  }
  return $count
}

extract 5_4_eco_before
puts "Slew misses on the routed layout: [slew_misses]"
report_check_types -max_slew -violators
set clock_limit [clock_slew_limit]

# ROUND
# Cells that a round leaves alone are locked, so that only new and resized cells move, and nets whose
# pins moved lose their wires, for the router to connect them again. It returns the changed cells.
proc eco_round {edits} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits

  # Placement of the new cells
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
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    return {}
  }
  check_placement

  # Rerouting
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
  return $changed
}

# REPAIR
# Nets within a tenth of their limit are repaired, since the sign-off's extraction reads a few percent more
# than this one where a wire runs over a partition. Clock sinks over the routed SDC's limit get buffers of
# their own in the same round, and again, up to twice, where the new routes leave some over.
set edits {
  repair_design -slew_margin 10
  if {$::clock_limit ne {}} {
    relieve_clock_slew $::clock_limit 0
  }
}
set changed [eco_round $edits]
set rounds 1
while {$clock_limit ne {} && [llength $changed] > 0 && $rounds < 3} {
  extract 5_4_eco_after
  if {[dict size [clock_sinks_over $clock_limit]] == 0} break
  lappend changed {*}[eco_round "relieve_clock_slew $clock_limit $rounds"]
  incr rounds
}
if {[llength $changed] == 0} {
  exec cp $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# RESULT
extract 5_4_eco_after
set misses [slew_misses]
puts "Slew misses after the ECO: $misses"
report_check_types -max_slew -violators
if {$clock_limit ne {}} {
  set left [clock_sinks_over $clock_limit]
  puts "Clock nets with sinks over $clock_limit ps after the ECO: [dict size $left]"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
