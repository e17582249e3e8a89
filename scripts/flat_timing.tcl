#!/bin/sh
# sta takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec sta -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] flat_design.tcl]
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

# SLACK
proc slack {kind corner} {
  set min_max [expr {$kind eq "setup" ? "-max" : "-min"}]
  set worst [worst_slack $min_max -corner $corner]
  set total [total_negative_slack $min_max -corner $corner]
  if {$worst > 1e20} {
    give_up "no constrained $kind path at $corner"
  }
  list $worst $total
}

set failures 0
set figures {}
puts [format "%-6s %-5s %12s %12s" check corner "WNS ps" "TNS ps"]
foreach {kind corner} {setup slow hold slow hold fast setup fast} {
  lassign [slack $kind $corner] worst total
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

# VERDICT
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts "CHECK $name $verdict [join $figures {, }]"
exit [expr {$failures > 0}]
