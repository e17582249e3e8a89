#!/bin/sh
# sta takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec sta -no_splash -threads 4 -exit "$0"

# OWN ARGUMENTS
# The loader knows only the design's arguments, so these are taken off the list first.
set sensor_instance {}
set figure_file {}
set sdc_copy {}
set memories {}
set words [lsearch -all -inline -not -exact [split [string trim $::env(CHECK_ARGV)]] {}]
set rest {}
for {set index 0} {$index < [llength $words]} {incr index} {
  switch -- [lindex $words $index] {
    -sensor { set sensor_instance [lindex $words [incr index]] }
    -figures { set figure_file [lindex $words [incr index]] }
    -write_sdc { set sdc_copy [lindex $words [incr index]] }
    -memory { lappend memories [lindex $words [incr index]] }
    default { lappend rest [lindex $words $index] }
  }
}
set ::env(CHECK_ARGV) [join $rest]

set script_dir [file dirname [info script]]
source [file join $script_dir flat_design.tcl]
source [file join $script_dir timing_figures.tcl]
source [file join $script_dir standalone_sdc.tcl]
set name flat_timing_$mode
set ::check_name $name

# MODE
# The SDC measures port budgets from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
puts "mode $mode from $sdc, clocks [lmap clock [all_clocks] {get_name $clock}]"

# The top's constraints derate only its own macros, so the partitions' register files get the 10% that
# their own constraints give them.
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

# The same constraints with every budget a number, for the hand-off
if {$sdc_copy ne {}} {
  write_standalone_sdc $sdc_copy
}

# SLACK
set failures 0
set figures {}
set slack_rows [slack_figures]
puts [format "%-6s %-5s %12s %12s" check corner "WNS ps" "TNS ps"]
foreach row $slack_rows {
  lassign $row kind corner worst total
  puts [format "%-6s %-5s %12.1f %12.1f" $kind $corner $worst $total]
  if {$kind eq "setup" && $corner eq "fast"} continue
  lappend figures [format "%s %s %.1f ps" $kind $corner $worst]
  if {$worst < 0} {
    incr failures
    set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
    puts "FAIL $kind at $corner: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
    report_checks -path_delay $path_delay -corner $corner -group_path_count 5 -format end
    report_checks -path_delay $path_delay -corner $corner -fields {fanout cap slew} -digits 1
  }
}

# MEAN CLOCK ARRIVAL
set clock_rows [clock_figures]
foreach row $clock_rows {
  lassign $row clock corner mean
  puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner $mean]
}

# SENSOR INTERFACE
# Every path to and from the sensor's pins, the worst one of each pin and check. An unconstrained pin
# fails, since its timing would then be unchecked.
set sensor_rows {}
if {$sensor_instance ne {}} {
  set sensor_rows [sensor_figures $sensor_instance]
  puts "\nsensor $sensor_instance, $mode mode"
  puts [format "%-22s %-6s %-5s %6s %10s %10s  %s" pin check corner paths "slack ps" "at pin ps" "worst path"]
  foreach row $sensor_rows {
    lassign $row pin check corner paths slack at from to
    if {$check eq "clock"} {
      puts [format "%-22s %-6s %-5s %6s %10s %10s  %s" $pin $check $corner - - \
        [expr {$at eq "-" ? "-" : [format %.1f $at]}] "falling edge, after the edge at the source"]
      continue
    }
    if {$paths == 0} {
      incr failures
      puts "FAIL $check at $corner: no path to or from $pin"
      continue
    }
    puts [format "%-22s %-6s %-5s %6d %10.1f %10.1f  %s -> %s" $pin $check $corner $paths $slack $at $from $to]
    # The slack loop above already counts a judged miss.
    if {$slack < 0 && !($check eq "setup" && $corner eq "fast")} {
      puts "FAIL $check at $corner on $pin: [format %.1f $slack] ps"
    }
  }
}

# MEMORY PATHS
# The SRAM and register-file views are typical ones, so slack on paths that start or end at a memory pin
# is an estimate. The worst of each is reported apart, for each memory named.
if {[llength $memories]} {
  puts "\nmemory paths, $mode mode (typical memory views: estimates)"
  puts [format "%-28s %5s %-6s %-5s %10s  %s" memory count check corner "slack ps" "worst path"]
}
foreach master $memories {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {[llength $instances] == 0} {
    give_up "no instance of $master"
  }
  foreach {check min_max} {setup max hold min} {
    foreach corner {slow fast} {
      foreach {side direction} {from -from to -to} {
        set paths [find_timing_paths $direction $instances -path_delay $min_max -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
          incr failures
          puts "FAIL $check at $corner: no path $side $master"
          continue
        }
        set path [lindex $paths 0]
        puts [format "%-28s %5d %-6s %-5s %10.1f  %s -> %s" "$master ($side)" [llength $instances] $check $corner \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

if {$figure_file ne {}} {
  write_figures $figure_file $mode $slack_rows $clock_rows $sensor_rows
}

# VERDICT
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts "CHECK $name $verdict [join $figures {, }]"
exit [expr {$failures > 0}]
