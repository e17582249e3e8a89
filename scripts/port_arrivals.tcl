#!/bin/sh
# sta takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec sta -no_splash -threads 4 -exit "$0"

set ::check_name port_arrivals
source [file join [file dirname [info script]] flat_design.tcl]

# Earliest arrival at each partition input, against the mean clock arrival at the partition's own
# registers, as the partitions' SDC counts its port delays. Printed by port group and placement.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Arrivals of clk at a pin at the fast corner, as {early late} pairs for each edge that reaches it
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "($::clock ^)*" $line]} continue
    foreach {match early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
      lappend found [list $early $late]
    }
  }
  return $found
}

# MEAN CLOCK ARRIVAL
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [lindex [split [get_full_name $pin] /] 0] $pin
}
set means {}
foreach instance $partitions {
  set times {}
  foreach pin [dict get $clock_pins $instance] {
    foreach pair [arrivals $pin] {
      lappend times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    }
  }
  if {![llength $times]} {
    give_up "no clock arrival at the registers of $instance"
  }
  dict set means $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# EARLIEST ARRIVAL BY PORT GROUP
puts [format "%-10s %-14s %10s %10s  %s" partition group "mean ps" "min ps" "at"]
foreach instance $partitions {
  set mean [dict get $means $instance]
  set groups {}
  foreach port [get_pins $instance/*] {
    if {[get_property $port direction] ne "input"} continue
    set name [lindex [split [get_full_name $port] /] end]
    if {$name eq $clock} continue
    set earliest {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/$name] -filter "direction == input"] {
      if {![string match $instance/* [get_full_name $load]]} continue
      foreach pair [arrivals $load] {
        if {$earliest eq {} || [lindex $pair 0] < $earliest} {
          set earliest [lindex $pair 0]
        }
      }
    }
    if {$earliest eq {}} continue
    regsub {\[[0-9]+\]$} $name {[*]} group
    set offset [expr {$earliest - $mean}]
    if {![dict exists $groups $group] || [lindex [dict get $groups $group] 0] > $offset} {
      dict set groups $group [list $offset $name]
    }
  }
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] offset name
    puts [format "%-10s %-14s %10.1f %10.1f  %s" $instance $group $mean $offset $name]
  }
}
