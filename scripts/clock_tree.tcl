#!/bin/sh
# sta takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec sta -no_splash -threads 4 -exit "$0"

set ::check_name clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

# CLOCKS
# Insertion delay is a property of the tree, so the derates for on-chip variation are taken out again.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
unset_timing_derate
if {[get_clocks -quiet $clock] eq {}} {
  give_up "$sdc defines no clock $clock"
}

# Arrivals are times after an edge. The clock is made 1 us long here, so that every arrival in the tree
# falls before the next edge and the edge it came from is known.
set half_period 500000.0
create_clock -name $clock -period [expr {2 * $half_period}] -waveform [list 0 $half_period] \
  [get_property [get_clocks $clock] sources]
set_propagated_clock [all_clocks]
proc latency {time} {
  expr {fmod($time, $::half_period)}
}

# SINKS
# Clock pins of flip-flops and memories, through every level. Clock gates pass the clock on and are not sinks.
set sinks {}
set unclocked {}
set flops 0
foreach cell [all_registers -cells] {
  set cell_name [get_property [get_property $cell liberty_cell] name]
  if {[string match ICG* $cell_name]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || ![get_property $port is_clock]} continue
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clocks eq {}} {
      lappend unclocked [get_full_name $pin]
    } elseif {$clock in $clocks} {
      lappend sinks $pin
      if {[regexp {^(DFF|SDF)} $cell_name]} {
        incr flops
      }
    }
  }
}
if {[llength $sinks] == 0} {
  give_up "no clock pins reached by $clock"
}

# Late arrivals are the slow corner's, early ones the fast corner's.
set late {}
set early {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set rise [latency [get_property $pin arrival_max_rise]]
  set fall [latency [get_property $pin arrival_max_fall]]
  lappend late [list $name [expr {max($rise, $fall)}]]
  set rise [latency [get_property $pin arrival_min_rise]]
  set fall [latency [get_property $pin arrival_min_fall]]
  lappend early [list $name [expr {min($rise, $fall)}]]
}
set late [lsort -real -decreasing -index 1 $late]
set early [lsort -real -decreasing -index 1 $early]

# REPORT
puts "[llength $sinks] clock pins on $clock ([expr {[llength $sinks] - $flops}] on memories and other cells)"
foreach {corner arrivals} [list slow $late fast $early] {
  set latest [lindex $arrivals 0 1]
  set earliest [lindex $arrivals end 1]
  set ${corner}_latency $latest
  set ${corner}_skew [expr {$latest - $earliest}]
  puts [format "%-5s insertion %.1f to %.1f ps, skew %.1f ps" $corner $earliest $latest [expr {$latest - $earliest}]]
}
puts "latest sinks at slow:"
foreach entry [lrange $late 0 [expr {$worst - 1}]] {
  puts [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "earliest sinks at slow:"
foreach entry [lrange $late end-[expr {$worst - 1}] end] {
  puts [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}

# VERDICT
set failures 0
if {[llength $unclocked] > 0} {
  puts "FAIL [llength $unclocked] clock pins reached by no clock, such as [lrange $unclocked 0 4]"
  incr failures
}
if {$slow_latency > $max_latency} {
  puts [format "FAIL insertion delay %.1f ps at slow, limit %g ps" $slow_latency $max_latency]
  incr failures
}
if {$slow_skew > $max_skew} {
  puts [format "FAIL skew %.1f ps at slow, limit %g ps" $slow_skew $max_skew]
  incr failures
}
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts [format "CHECK clock_tree %s insertion %.1f ps, skew %.1f ps at slow (fast %.1f, %.1f) over %d sinks" \
  $verdict $slow_latency $slow_skew $fast_latency $fast_skew [llength $sinks]]
exit [expr {$failures > 0}]
