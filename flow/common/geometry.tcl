# GRID
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_near {value grid} { expr {round($value / $grid) * $grid} }

# Cell and macro area of a synthesized partition, with each flop grown to its scan twin.
proc partition_area {cells_file} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
  set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set growth [expr {double([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]

  set area 0.0
  set flops 0
  set report [open $cells_file]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> count cell_area cell]} continue
    if {$cell eq "cells"} continue
    set area [expr {$area + $cell_area}]
    if {[regexp {^DFF[HL]QNx[123]_} $cell]} {
      incr flops $count
    }
  }
  close $report
  expr {$area + $flops * $growth}
}

# CHIP OUTLINE
# Die and partition positions in microns, from the synthesized areas of the slice and the encoder. Every
# level computes them alike, so the slice, the encoder and the top agree on one floorplan.
proc chip_geometry {} {
  set utilization 0.63
  set channel 10.8
  set strip 10.8
  set x_grid 0.432
  set y_grid 2.16
  set slice_area [partition_area $::env(SLICE_CELLS)]
  set encoder_area [partition_area $::env(ENC_CELLS)]

  # The sensor sits at 55% of the width, so a slice column spans 0.45 W less the sensor and its keep-out.
  # Find the width at which both slice rows, the encoder and the edge strips fill 3/4 of it at 63%.
  set low 100.0
  set high 2000.0
  for {set step 0} {$step < 60} {incr step} {
    set width [expr {($low + $high) / 2}]
    set slice_width [expr {0.45 * $width - 30}]
    set slice_height [expr {$slice_area / $utilization / $slice_width}]
    set encoder_width [expr {0.9 * $width - 24}]
    set encoder_height [expr {$encoder_area / $utilization / $encoder_width}]
    set height [expr {2 * $strip + 2 * $channel + $encoder_height + 2 * $slice_height}]
    if {0.75 * $width > $height} {
      set high $width
    } else {
      set low $width
    }
  }

  # 4:3 on a grid that keeps rows, tracks and sites of both levels in step. The encoder is sized at 63%
  # and the slices take the height that is left, so that the sensor keeps to the middle of the lower
  # slices' edge. Snapping can take back what the search gave, so the die grows a step at a time until
  # the slices are at 63% or below. What the grid leaves over goes to the encoder.
  set unit [expr {4 * $y_grid}]
  set steps [expr {int(ceil($high / $unit - 1e-9))}]
  while 1 {
    set die_width [expr {$steps * $unit}]
    set die_height [expr {$steps * 3 * $y_grid}]
    set slice_width [snap_down [expr {0.45 * $die_width - 30}] $x_grid]
    set sensor_x [snap_near [expr {0.55 * $die_width}] 0.054]
    set sensor_y [snap_near [expr {0.40 * $die_height}] 0.048]
    set left_x [snap_down [expr {$sensor_x - 6 - $slice_width}] $x_grid]
    set right_x [expr {$die_width - $slice_width}]
    set encoder_y [snap_up $strip $y_grid]
    set encoder_width [expr {$die_width - $left_x}]
    set encoder_height [snap_up [expr {$encoder_area / $utilization / $encoder_width}] $y_grid]
    set rest [expr {$die_height - 2 * $encoder_y - 2 * $channel - $encoder_height}]
    set slice_height [snap_down [expr {$rest / 2}] $y_grid]
    if {$slice_area / $slice_width / $slice_height <= $utilization} break
    incr steps
  }
  set encoder_height [expr {$die_height - 2 * $encoder_y - 2 * $channel - 2 * $slice_height}]
  set lower_y [expr {$encoder_y + $encoder_height + $channel}]
  set upper_y [expr {$lower_y + $slice_height + $channel}]

  dict create \
    die [list $die_width $die_height] \
    slice [list $slice_width $slice_height] \
    encoder [list $encoder_width $encoder_height] \
    slice_area $slice_area encoder_area $encoder_area \
    u_slice0 [list $left_x $lower_y R0] \
    u_slice1 [list $left_x $upper_y R0] \
    u_slice2 [list $right_x $lower_y MY] \
    u_slice3 [list $right_x $upper_y MY] \
    u_enc [list $left_x $encoder_y R0] \
    u_tsense [list $sensor_x $sensor_y R0] \
    west_column [expr {$left_x - $channel}] \
    spine [list [expr {$left_x + $slice_width}] $right_x] \
    sensor_window [list [expr {$sensor_y - 6 - $lower_y}] [expr {$sensor_y + 30 - $lower_y}]] \
    strip $strip channel $channel
}

proc report_geometry {geometry} {
  lassign [dict get $geometry die] width height
  lassign [dict get $geometry slice] slice_width slice_height
  lassign [dict get $geometry encoder] encoder_width encoder_height
  puts [format "Die %.3f x %.3f um" $width $height]
  puts [format "Slice %.3f x %.3f um, start utilization %.1f%%" $slice_width $slice_height \
    [expr {100 * [dict get $geometry slice_area] / $slice_width / $slice_height}]]
  puts [format "Encoder %.3f x %.3f um, start utilization %.1f%%" $encoder_width $encoder_height \
    [expr {100 * [dict get $geometry encoder_area] / $encoder_width / $encoder_height}]]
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
