#!/bin/sh
# sta takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec sta -no_splash -threads 4 -exit "$0"

# OWN ARGUMENTS
# The loader knows only the design's arguments, so the output is taken off the list first.
set words [lsearch -all -inline -not -exact [split [string trim $::env(CHECK_ARGV)]] {}]
set output [lindex $words [expr {[lsearch -exact $words -out] + 1}]]
if {[lsearch -exact $words -out] < 0 || $output eq {}} {
  puts "FAIL -out FILE is required"
  exit 1
}
set ::env(CHECK_ARGV) [join [lreplace $words [lsearch -exact $words -out] [lsearch -exact $words -out]+1]]

set ::check_name handoff_sdc
set script_dir [file dirname [info script]]
source [file join $script_dir flat_design.tcl]
source [file join $script_dir standalone_sdc.tcl]

# MODE
# Budgets count from the mean clock arrival of the routed tree, so the SDC is read once it is built.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
write_standalone_sdc $output
puts "wrote $output from $sdc ($mode)"
