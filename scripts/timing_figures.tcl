# Figures of one timed mode, shared by flat_timing.tcl and check_handoff.tcl

# SLACK
# {kind corner wns tns} for setup and hold at both corners, in ps.
proc slack_figures {} {
  set rows {}
  foreach {kind corner} {setup slow hold slow hold fast setup fast} {
    set min_max [expr {$kind eq "setup" ? "-max" : "-min"}]
    set worst [worst_slack $min_max -corner $corner]
    if {$worst > 1e20} {
      give_up "no constrained $kind path at $corner"
    }
    lappend rows [list $kind $corner $worst [total_negative_slack $min_max -corner $corner]]
  }
  return $rows
}

# MEAN CLOCK ARRIVAL
# The mean over the registers of each clock, the reference of every port budget. Only an SDC that measures
# its budgets from it has the command.
proc clock_figures {} {
  set rows {}
  if {[info commands mean_clock_arrival] eq {}} {
    return $rows
  }
  foreach clock [all_clocks] {
    foreach corner {slow fast} {
      lappend rows [list [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
    }
  }
  return $rows
}

# SENSOR INTERFACE
# {pin check corner paths slack at from to} for every signal pin of the instance. Inputs are timed at the
# pin, outputs through it to every register they reach. The clock pin gets the arrival of its falling edge,
# on which the sensor launches its output and checks its input, and no slack.
proc sensor_figures {instance} {
  if {[get_cells -quiet $instance] eq {}} {
    give_up "no sensor instance $instance"
  }
  set rows {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
      give_up "[get_full_name $pin] has no Liberty port"
    }
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    foreach corner {slow fast} {
      if {[get_property $port is_clock]} {
        lappend rows [list $name clock $corner - - [falling_arrival $pin $corner] - -]
        continue
      }
      foreach {check min_max} {setup max hold min} {
        set where [expr {$direction eq "input" ? "-to" : "-through"}]
        set ends [find_timing_paths $where $pin -path_delay $min_max -corner $corner \
          -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint -sort_by_slack]
        if {[llength $ends] == 0} {
          lappend rows [list $name $check $corner 0 - - - -]
          continue
        }
        set worst [lindex $ends 0]
        set at -
        foreach point [get_property $worst points] {
          if {[get_full_name [get_property $point pin]] eq $name} {
            set at [get_property $point arrival]
          }
        }
        lappend rows [list $name $check $corner [llength $ends] [get_property $worst slack] $at \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      }
    }
  }
  return $rows
}

# The late arrival of the falling edge at a clock pin, after that edge at the clock's source.
proc falling_arrival {pin corner} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    give_up "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set fall [lindex [[lindex $clocks 0] waveform] 1]
  set latest -
  set paths [[lindex [$pin vertices] 0] path_iterator fall max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} continue
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $fall]}]
    if {$latest eq "-" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# FIGURE FILE
# One figure a line, so that two sessions can be compared line by line.
proc write_figures {path mode slack clocks sensor} {
  set handle [open $path w]
  foreach row $slack {
    lassign $row kind corner worst total
    puts $handle [format "%s slack %s %s %.2f %.2f" $mode $kind $corner $worst $total]
  }
  foreach row $clocks {
    lassign $row clock corner mean
    puts $handle [format "%s arrival %s %s %.2f" $mode $clock $corner $mean]
  }
  foreach row $sensor {
    lassign $row pin check corner paths slack at
    if {$slack eq "-"} continue
    puts $handle [format "%s sensor %s %s %s %.2f" $mode $pin $check $corner $slack]
  }
  close $handle
}

proc read_figures {path} {
  set figures {}
  if {[catch {open $path} handle]} {
    give_up "cannot read $path"
  }
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq {}} continue
    set words [split [string trim $line]]
    if {[lindex $words 1] eq "slack"} {
      dict set figures [join [lrange $words 0 3]] [lindex $words 4]
    } elseif {[lindex $words 1] in {arrival sensor}} {
      dict set figures [join [lrange [lreplace $words end end] 0 end]] [lindex $words end]
    } else {
      close $handle
      give_up "$path: unreadable line: $line"
    }
  }
  close $handle
  return $figures
}
