# Constraints of the session written out as numbers and object names, shared by flat_timing.tcl and
# handoff_sdc.tcl

# REASONS
# The writer keeps no comments, so each kind of exception gets its reason again, above its first line.
set exception_reasons {
  set_case_analysis {
    "The tester holds scan_en low in functional operation. The chains are timed in the shift mode."
  }
  set_max_delay {
    "Resets are asserted asynchronously and released through two-flop synchronizers, so only the"
    "assertion is timed, within one period of its clock. clk and ring_clk are asynchronous and meet only"
    "at two-flop synchronizers and a handshake that holds its data still, so each crossing is bounded to"
    "one period of the capturing clock."
  }
  set_false_path {
    "No hold check on the same resets and crossings, whose release and capture are synchronized."
  }
  set_timing_derate {
    "5% for on-chip variation. Macros with a typical view only (cache SRAMs, register files and the"
    "sensor) carry 10%."
  }
}

proc write_standalone_sdc {path} {
  set draft $path.draft
  write_sdc -no_timestamp $draft
  set handle [open $draft]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  file delete $draft

  # A derate on a library cell is written for one corner's library only, so it names the cell in every
  # library instead, once.
  set text {}
  set explained {}
  set continued 0
  foreach line $lines {
    if {[string match {#*} $line]} continue
    regsub {\[get_lib_cells \{[^/{}]+/([^/{}]+)\}\]} $line {[get_lib_cells {*/\1}]} line
    if {[string match set_timing_derate* $line] && $line in $text} continue
    set command [lindex [split $line] 0]
    if {!$continued && [dict exists $::exception_reasons $command] && $command ni $explained} {
      lappend explained $command
      lappend text ""
      foreach sentence [dict get $::exception_reasons $command] {
        lappend text "# $sentence"
      }
    }
    lappend text $line
    set continued [string match {*\\} $line]
  }

  set handle [open $path w]
  puts $handle [join $text "\n"]
  close $handle
}
