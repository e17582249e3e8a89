# GRID
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# CHIP OUTLINE
# Die, partition sizes and positions in microns. The outline is frozen, and every level reads these
# figures, so the slice, the encoder and the top agree on one floorplan.
proc chip_geometry {} {
  set strip 10.8                ;# north edge, above the upper slices
  set south_strip 12.96         ;# south edge, below the encoder
  set channel 10.8              ;# west channel and between the slice rows
  set left_x 59.616
  set right_x 225.072
  set lower_y 66.96
  set slice_width 129.168
  set sensor_x 194.832
  set sensor_y 106.272

  dict create \
    die {354.24 265.68} \
    slice [list $slice_width 88.56] \
    encoder {294.624 44.28} \
    u_slice0 [list $left_x $lower_y R0] \
    u_slice1 [list $left_x 166.32 R0] \
    u_slice2 [list $right_x $lower_y MY] \
    u_slice3 [list $right_x 166.32 MY] \
    u_enc [list $left_x $south_strip R0] \
    u_tsense [list $sensor_x $sensor_y R0] \
    west_column [expr {$left_x - $channel}] \
    spine [list [expr {$left_x + $slice_width}] $right_x] \
    sensor_window [list [expr {$sensor_y - 6 - $lower_y}] [expr {$sensor_y + 30 - $lower_y}]] \
    strip $strip channel $channel
}

proc report_geometry {geometry} {
  puts [format "Die %.3f x %.3f um" {*}[dict get $geometry die]]
  puts [format "Slice %.3f x %.3f um" {*}[dict get $geometry slice]]
  puts [format "Encoder %.3f x %.3f um" {*}[dict get $geometry encoder]]
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_enc u_tsense} {
    puts [format "%-9s at %.3f %.3f %s" $instance {*}[dict get $geometry $instance]]
  }
}

# M5 SUPPLY STRAPS
# One pair of straps (VDD, then VSS) every pitch, in um from the left edge of the first strap. In the
# partitions most of the static drop lies in the 18 nm M1 and M2 rails between the strap stacks, and it
# grows with the square of the pitch, so they carry narrow pairs at a short pitch. The slice, whose
# vertical layers fill first, keeps 2.88 um: at 2.16 um its detailed routing did not close.
proc m5_straps {} {
  switch $::env(DESIGN_NAME) {
    fbc_top { dict create offset 1.008 width 0.216 spacing 0.192 pitch 4.32 }
    fbc_slice { dict create offset 1.008 width 0.12 spacing 0.072 pitch 2.88 }
    default { dict create offset 1.008 width 0.12 spacing 0.072 pitch 2.16 }
  }
}

# Spans along a horizontal edge, from low to high, that a vertical pin must leave to the M5 straps. The
# router found no access to M5 pins that stood 0.12 um from a strap, so each span keeps 0.2 um clear.
proc strap_spans {low high} {
  set straps [m5_straps]
  set clearance 0.2
  set pitch [dict get $straps pitch]
  set pair [expr {2 * [dict get $straps width] + [dict get $straps spacing]}]
  set spans {}
  for {set x [dict get $straps offset]} {$x < $high} {set x [expr {$x + $pitch}]} {
    set from [expr {max($low, $x - $clearance)}]
    set to [expr {min($high, $x + $pair + $clearance)}]
    if {$to > $from} {
      lappend spans [list $from $to]
    }
  }
  return $spans
}

# Cache SRAM rows in the west column, upper way first, with the front end between them.
proc cache_rows {geometry macro_height} {
  lassign [dict get $geometry die] width height
  set upper [snap_down [expr {$height - [dict get $geometry strip] - $macro_height}] 0.54]
  set lower [snap_down [expr {$upper - 21.6 - $macro_height}] 0.54]
  list $lower $upper
}
