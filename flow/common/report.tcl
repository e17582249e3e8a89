# LIBRARIES
# Slow corner only, as the flow's placement repair sees it.
foreach lib [concat $::env(SLOW_REPORT_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# From the clock tree on, port budgets follow the tree's mean arrival.
set ::clock_tree_built [expr {![string match {[123]_*} $::env(STAGE)]}]
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN).func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_design_area
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set free [expr {double([$die dx]) * [$die dy]}]
set cells 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
puts [format "Standard cells %d, area %.0f um^2, %.1f%% of the area outside macros" $count \
  [expr {$cells / $dbu / $dbu}] [expr {100 * $cells / $free}]]

# THRESHOLD FLAVOURS
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "Flavours RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" {*}[lmap flavour {R L SL} {
  expr {100.0 * [dict get $flavours $flavour] / $total}
}]]
report_worst_slack -max
report_tns
report_worst_slack -min
if {$::clock_tree_built} {
  report_clock_skew
  report_clock_latency
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# FAILING PATHS BY REGISTER GROUP
# Bit indexes are folded, so each line is one group of like registers with its worst slack and count.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]} name
    regsub {\$_.*} $name {} name
    lappend ends $name
  }
  set key [join $ends " -> "]
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set groups $key [list $slack 1]
  }
}
foreach entry [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key worst count
  puts [format "%9.1f %6d  %s" $worst $count $key]
}
