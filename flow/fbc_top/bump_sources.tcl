# BUMPS
# The top is fed at the chip's bumps: 16 um pads on a 40 um pitch for each rail, the VSS pads half a
# pitch off the VDD pads in both directions, and one pad of each rail over the sensor. Each pad feeds
# every M9 strap of its rail under it, at points 4 um apart along the strap. The points go to OUT as the
# [power] sources of the sign-off configuration.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pad 16.0
set pitch 40.0
set spacing 4.0

# SENSOR PADS
# Side by side over the sensor, VDD to the west
set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fbc_tsense"} {
    set sensor [$inst getBBox]
  }
}
if {$sensor eq ""} {
  error "no sensor in the layout"
}
set sensor_x [expr {([$sensor xMin] + [$sensor xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$sensor yMin] + [$sensor yMax]) / 2.0 / $dbu}]
set sensor_pads [dict create VDD [list [expr {$sensor_x - $pad / 2}] $sensor_y] \
  VSS [list [expr {$sensor_x + $pad / 2}] $sensor_y]]

# PAD CENTRES
# Lattice pads that would overlap a sensor pad give way to it.
proc overlaps {x y others size} {
  foreach other $others {
    lassign $other other_x other_y
    if {abs($x - $other_x) < $size && abs($y - $other_y) < $size} {
      return 1
    }
  }
  return 0
}
set pads {}
foreach net {VDD VSS} offset [list [expr {$pitch / 2}] $pitch] {
  set centres [list [dict get $sensor_pads $net]]
  for {set x $offset} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      if {![overlaps $x $y [dict values $sensor_pads] $pad]} {
        lappend centres [list $x $y]
      }
    }
  }
  dict set pads $net $centres
}

# FEED POINTS
set out [open $::env(OUT) w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set points {}
  set fed 0
  foreach centre [dict get $pads $net_name] {
    lassign $centre x y
    set found 0
    foreach strap $straps {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $pad / 2} continue
      for {set along [expr {-$pad / 2 + $spacing / 2}]} {$along < $pad / 2} {set along [expr {$along + $spacing}]} {
        set point_y [expr {$y + $along}]
        if {$point_y > $low && $point_y < $high} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          set found 1
        }
      }
    }
    incr fed $found
  }
  if {$fed != [llength [dict get $pads $net_name]]} {
    error "$net_name: [expr {[llength [dict get $pads $net_name]] - $fed}] pads have no M9 strap under them"
  }
  puts $out "sources.$net_name = \["
  foreach point $points {
    puts $out "  $point,"
  }
  puts $out "\]"
  puts "$net_name: $fed pads, [llength $points] feed points"
}
close $out
