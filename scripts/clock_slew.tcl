#!/bin/sh
# sta takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec sta -no_splash -threads 4 -exit "$0"

# ARGUMENTS
set options {top {} netlist {} spef {} lib {} sdc {} corner {} mode {} worst 10}
set repeated {netlist lib sdc}

proc give_up {message} {
  puts "FAIL $message"
  puts "CHECK clock_slew FAIL could not run"
  exit 1
}

set words [lsearch -all -inline -not -exact [split [string trim $::env(CHECK_ARGV)]] {}]
set given {}
for {set index 0} {$index < [llength $words]} {incr index 2} {
  set key [string range [lindex $words $index] 1 end]
  if {![dict exists $options $key] || $index + 1 >= [llength $words]} {
    give_up "unknown or incomplete argument [lindex $words $index]"
  }
  set value [lindex $words [expr {$index + 1}]]
  if {$key in $repeated} {
    dict lappend given $key $value
  } else {
    dict set given $key $value
  }
}
set options [dict merge $options $given]
dict with options {}

foreach required {top netlist spef lib sdc corner mode} {
  if {[set $required] eq {}} {
    give_up "-$required is required"
  }
}
foreach path [concat $netlist $spef $lib $sdc] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# DESIGN
# One corner a session, as the sign-off times them.
foreach path $lib {
  if {[catch {read_liberty $path} message]} {
    give_up "cannot read $path: $message"
  }
}
foreach path $netlist {
  if {[catch {read_verilog $path} message]} {
    give_up "cannot read $path: $message"
  }
}
if {[catch {link_design $top} message] || [catch {get_cells *}]} {
  give_up "cannot link $top"
}
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}
set ::clock_tree_built 1
foreach path $sdc {
  if {[catch {source $path} message]} {
    give_up "cannot read $path: $message"
  }
}
set_propagated_clock [all_clocks]

# LIMIT
# The limit is read back as the timer holds it, from the constraints that it writes.
set written [file join [pwd] .[pid].sdc]
write_sdc $written
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
file delete $written
set limit {}
foreach line $lines {
  if {[regexp {^set_max_transition .*-clock_path ([0-9.eE+-]+)} $line -> value]} {
    if {$limit eq {} || $value < $limit} {
      set limit $value
    }
  }
}
if {$limit eq {}} {
  give_up "[join $sdc {, }] set no slew limit on clock paths (set_max_transition -clock_path)"
}

# SLEW AT EVERY PIN OF THE TREE
# Buffers, gates and the clock pins of registers and macros, rise and fall.
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend pins [list [get_full_name $pin] [get_property $pin slew_max]]
  }
}
if {[llength $pins] == 0} {
  give_up "no pin lies on a clock path"
}
set pins [lsort -real -decreasing -index 1 $pins]
set over {}
foreach entry $pins {
  if {[lindex $entry 1] > $limit} {
    lappend over $entry
  }
}

# REPORT
puts [format "%d pins on clock paths at %s in mode %s, limit %g ps" [llength $pins] $corner $mode $limit]
puts "highest slews:"
foreach entry [lrange $pins 0 [expr {$worst - 1}]] {
  puts [format "  %8.2f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}

# VERDICT
lassign [lindex $pins 0] worst_pin worst_slew
if {[llength $over] > 0} {
  puts [format "FAIL %d pins over %g ps at %s in mode %s, worst %.2f ps at %s" \
    [llength $over] $limit $corner $mode $worst_slew $worst_pin]
}
set verdict [expr {[llength $over] > 0 ? "FAIL" : "PASS"}]
puts [format "CHECK clock_slew %s %.2f ps at %s (limit %g) at %s in mode %s over %d pins" \
  $verdict $worst_slew $worst_pin $limit $corner $mode [llength $pins]]
exit [expr {[llength $over] > 0}]
