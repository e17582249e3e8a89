# Flat design across the levels, shared by flat_timing.tcl and clock_tree.tcl

# ARGUMENTS
set options {
  top {} netlist {} spef {} instance_spef {} slow_lib {} fast_lib {} mode func sdc {} clock clk
  max_latency 650 max_skew 120 worst 10
}
set repeated {netlist instance_spef slow_lib fast_lib}
if {![info exists ::check_name]} {
  set ::check_name flat_design
}

proc give_up {message} {
  puts "FAIL $message"
  puts "CHECK $::check_name FAIL could not run"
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

foreach required {top netlist spef slow_lib fast_lib sdc} {
  if {[set $required] eq {}} {
    give_up "-$required is required"
  }
}
set instance_files [dict create]
foreach entry $instance_spef {
  lassign [split $entry =] instance path
  if {$path eq {}} {
    give_up "-instance_spef takes INSTANCE=FILE, not $entry"
  }
  dict set instance_files $instance $path
}
foreach path [concat $netlist $spef [dict values $instance_files] $slow_lib $fast_lib $sdc] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# LIBRARIES AND NETLISTS
define_corners slow fast
foreach corner {slow fast} {
  foreach path [set ${corner}_lib] {
    if {[catch {read_liberty -corner $corner $path} message]} {
      give_up "cannot read $path: $message"
    }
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

# Every partition instance needs its own parasitics.
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
foreach instance $partitions {
  if {![dict exists $instance_files $instance]} {
    give_up "no -instance_spef for partition $instance"
  }
}
foreach instance [dict keys $instance_files] {
  if {$instance ni $partitions} {
    give_up "-instance_spef names $instance, which is not a partition of $top"
  }
}
puts "$top linked with [llength $partitions] partitions: $partitions"

# PARASITICS
# One extraction serves both corners, since the kit has a single RC set.
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}
dict for {instance path} $instance_files {
  if {[catch {read_spef -path $instance $path} message]} {
    give_up "cannot read $path for $instance: $message"
  }
}

# Drivers left without parasitics are allowed only where nothing listens.
set report [file join [pwd] .[pid].annotation]
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
file delete $report
set loaded {}
foreach line $lines {
  set pin_name [string trim $line]
  if {$pin_name eq {} || [string match {Found *} $pin_name] || [string match {*annotated*} $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin ne {}} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $pin_name] ne {}} {
    set net [get_nets -quiet $pin_name]
  } else {
    give_up "unexpected line in the annotation report: $line"
  }
  if {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    lappend loaded $pin_name
  }
}
if {[llength $loaded] > 0} {
  give_up "[llength $loaded] loaded nets have no parasitics, such as [lrange $loaded 0 4]"
}
