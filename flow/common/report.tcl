# LIBRARIES
# Setup at the slow corner, hold at both, each corner with its own views.
define_corners slow fast
foreach lib [concat $::env(SLOW_REPORT_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_REPORT_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# From the clock tree on, port budgets follow the tree's mean arrival.
set ::clock_tree_built [expr {![string match {[123]_*} $::env(STAGE)]}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN).$mode.sdc
puts "Mode: $mode"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Routed stages are extracted, earlier ones estimated from the placement.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[string match {[56]_*} $::env(STAGE)] && $::env(STAGE) ne "5_1_grt"} {
  # The timer sees an extraction only once it is read back from SPEF.
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(RESULTS)/$::env(STAGE)_report.spef
  read_spef $::env(RESULTS)/$::env(STAGE)_report.spef
  puts "Parasitics: extracted"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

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
  } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match {FILL*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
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
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "%s %s: worst slack %s, tns %.1f, %d failing endpoints" $check $corner $slack $total \
      [llength $failing]]
  }
}

# CLOCK TREE
# Insertion delay from the clock port to register and macro clock pins, midway between the early and the
# late arrival, at each corner
if {$::clock_tree_built} {
  report_clock_skew -clock clk
  set sinks {}
  set named {}
  set head "(clk ^) r "
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set kind [expr {[get_property [$pin instance] is_macro] ? "macros" : "registers"}]
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict lappend sinks "$kind $corner" [expr {($early + $late) / 2}]
        dict lappend named "$kind $corner" [list [expr {($early + $late) / 2}] [get_full_name $pin]]
      }
    }
  }
  foreach key [lsort [dict keys $sinks]] {
    set times [dict get $sinks $key]
    set sorted [lsort -real $times]
    set count [llength $sorted]
    puts [format "insertion %s: %d pins, %.1f to %.1f ps, mean %.1f ps, 1%% to 99%% %.1f to %.1f ps" $key $count \
      [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$times] / $count}] \
      [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count * 99 / 100}]]]
    foreach entry [lrange [lsort -real -index 0 -decreasing [dict get $named $key]] 0 4] {
      puts [format "  late %.1f %s" {*}$entry]
    }
  }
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
