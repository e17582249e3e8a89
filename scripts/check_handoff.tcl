#!/bin/sh
# sta takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec sta -no_splash -threads 4 -exit "$0"

# ARGUMENTS
set options {handoff {} mode func figures {} tolerance 1.0 sensor {} slow_lib {} fast_lib {}}
set repeated {slow_lib fast_lib}
set words [lsearch -all -inline -not -exact [split [string trim $::env(CHECK_ARGV)]] {}]
set given {}
for {set index 0} {$index < [llength $words]} {incr index 2} {
  set key [string range [lindex $words $index] 1 end]
  if {![dict exists $options $key] || $index + 1 >= [llength $words]} {
    puts "FAIL unknown or incomplete argument [lindex $words $index]"
    puts "CHECK handoff FAIL could not run"
    exit 1
  }
  if {$key in $repeated} {
    dict lappend given $key [lindex $words [expr {$index + 1}]]
  } else {
    dict set given $key [lindex $words [expr {$index + 1}]]
  }
}
dict with options {}
dict with given {}
set ::check_name handoff_$mode

proc give_up {message} {
  puts "FAIL $message"
  puts "CHECK $::check_name FAIL could not run"
  exit 1
}

source [file join [file dirname [info script]] timing_figures.tcl]
foreach required {handoff figures slow_lib fast_lib} {
  if {[set $required] eq {}} {
    give_up "-$required is required"
  }
}

# MANIFEST
# Every file that the manifest lists must be there at its listed size, and every level must have the
# full set of views of its role.
set failures 0
set manifest [file join $handoff manifest.txt]
if {[catch {open $manifest} handle]} {
  give_up "cannot read $manifest"
}
set files {}
set roles {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq {} || [string match {#*} $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] < 6} {
    close $handle
    give_up "$manifest: unreadable line: $line"
  }
  lassign $fields path level role view corner bytes
  if {$path eq "file"} continue
  dict set files $path $bytes
  dict set roles $level $role
}
close $handle

set views {
  top {.gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc}
  partition {.lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc}
  sensor {.lef _ss.lib _tt.lib _ff.lib _model.sv _pkg.sv}
}
set top {}
dict for {level role} $roles {
  if {![dict exists $views $role]} {
    give_up "$manifest: level $level has the unknown role $role"
  }
  if {$role eq "top"} {
    lappend top $level
  }
  foreach suffix [dict get $views $role] {
    set path $level/$level$suffix
    if {![dict exists $files $path]} {
      incr failures
      puts "FAIL $path is not in the manifest"
    }
  }
}
if {[llength $top] != 1} {
  give_up "$manifest names [llength $top] top levels"
}
set sensor_level [lindex [dict keys [dict filter $roles value sensor]] 0]
if {$sensor ne {} && $sensor_level eq {}} {
  incr failures
  puts "FAIL $manifest lists no sensor views"
}
dict for {path bytes} $files {
  set full [file join $handoff $path]
  if {![file exists $full]} {
    incr failures
    puts "FAIL $path is missing"
  } elseif {[file size $full] != $bytes} {
    incr failures
    puts "FAIL $path has [file size $full] bytes, the manifest says $bytes"
  }
}
if {$failures > 0} {
  puts "CHECK $::check_name FAIL $failures files missing or changed"
  exit 1
}
puts "manifest: [dict size $files] files of [dict size $roles] levels, all present"

# LIBRARIES AND NETLISTS
# Only the kit's cell and memory views come from outside the folder.
define_corners slow fast
set sensor_libs {}
if {$sensor_level ne {}} {
  set sensor_libs [dict create slow $sensor_level/${sensor_level}_ss.lib fast $sensor_level/${sensor_level}_ff.lib]
}
foreach corner {slow fast} {
  set paths [set ${corner}_lib]
  if {$sensor_level ne {}} {
    lappend paths [file join $handoff [dict get $sensor_libs $corner]]
  }
  foreach path $paths {
    if {[catch {read_liberty -corner $corner $path} message]} {
      give_up "cannot read $path: $message"
    }
  }
}
dict for {level role} $roles {
  if {$role ni {top partition}} continue
  set path [file join $handoff $level $level.v]
  if {[catch {read_verilog $path} message]} {
    give_up "cannot read $path: $message"
  }
}
if {[catch {link_design $top} message] || [catch {get_cells *}]} {
  give_up "cannot link $top"
}

# MODE
set sdc [file join $handoff $top $top.$mode.sdc]
if {[catch {source $sdc} message]} {
  give_up "cannot read $sdc: $message"
}

# PARASITICS AND FIGURES
# Each corner is timed on its own files, every partition instance on the SPEF of its level. The files of
# the second corner replace those of the first, since the timer keeps one set for a session's corners.
proc read_corner {suffix} {
  global handoff top roles
  set path [file join $handoff $top $top$suffix.spef]
  if {[catch {read_spef $path} message]} {
    give_up "cannot read $path: $message"
  }
  foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} continue
    set level [get_property [get_property $cell cell] name]
    if {![dict exists $roles $level]} {
      give_up "partition [get_full_name $cell] is a $level, which the hand-off does not hold"
    }
    set path [file join $handoff $level $level$suffix.spef]
    if {[catch {read_spef -path [get_full_name $cell] $path} message]} {
      give_up "cannot read $path for [get_full_name $cell]: $message"
    }
  }
}

set here {}
foreach {corner suffix} {slow _ss fast _ff} {
  read_corner $suffix
  foreach row [slack_figures] {
    lassign $row kind row_corner worst total
    if {$row_corner eq $corner} {
      dict set here "$mode slack $kind $corner" $worst
    }
  }
  if {$sensor ne {}} {
    foreach row [sensor_figures $sensor] {
      lassign $row pin check row_corner paths slack
      if {$row_corner eq $corner && $slack ne "-"} {
        dict set here "$mode sensor $pin $check $corner" $slack
      }
    }
  }
}

# COMPARISON
# Slack of each check and corner and of every sensor pin against the flat timing of the same build.
set flat [read_figures $figures]
set compared 0
set largest 0.0
puts [format "%-44s %12s %12s %10s" figure "hand-off ps" "flat ps" "diff ps"]
dict for {key value} $flat {
  if {[lindex $key 0] ne $mode || [lindex $key 1] eq "arrival"} continue
  if {![dict exists $here $key]} {
    incr failures
    puts "FAIL $key: no such figure in the hand-off's timing"
    continue
  }
  set difference [expr {[dict get $here $key] - $value}]
  set largest [expr {max($largest, abs($difference))}]
  incr compared
  puts [format "%-44s %12.2f %12.2f %10.2f" $key [dict get $here $key] $value $difference]
  if {abs($difference) > $tolerance} {
    incr failures
    puts "FAIL $key differs by [format %.2f $difference] ps, more than $tolerance ps"
  }
}
if {$compared == 0} {
  give_up "$figures holds no figure of mode $mode"
}

# VERDICT
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts "CHECK $::check_name $verdict $compared figures, largest difference [format %.2f $largest] ps (tolerance $tolerance ps)"
exit [expr {$failures > 0}]
