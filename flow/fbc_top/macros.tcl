source $::env(PROJECT_DIR)/flow/common/macro_util.tcl
set geometry [chip_geometry]

# PARTITIONS AND SENSOR
# Slices in two columns either side of the spine, the right column mirrored so that both face it.
# The encoder runs along the south under the slices, the sensor sits in the spine at 55% and 40%.
foreach master {fbc_slice fbc_enc fbc_tsense} {
  foreach inst [instances_of $master] {
    set name [$inst getName]
    if {![dict exists $geometry $name]} {
      error "no place in the floorplan for $name"
    }
    lassign [dict get $geometry $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# CACHE SRAMS
# West column, on the die edge, pins turned east toward the front end between them. Way 0 is the lower.
set ways [instances_of fakeram7_256x256]
lassign [master_size [lindex $ways 0]] cache_width cache_height
foreach inst $ways y [cache_rows $geometry $cache_height] {
  place_macro -macro_name [$inst getName] -location [list 1.08 $y] -orientation MY
}

# SENSOR KEEP-OUT
# No cell may stand within 6 um of the sensor, so the rows are cut back to at least that distance around
# it. Tap insertion later cuts them around the other macros with its smaller halo.
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set keep_out [expr {round(6.0 * $dbu)}]
set sensor_box [[lindex [instances_of fbc_tsense] 0] getBBox]
set x_low [expr {[$sensor_box xMin] - $keep_out}]
set x_high [expr {[$sensor_box xMax] + $keep_out}]
set y_low [expr {[$sensor_box yMin] - $keep_out}]
set y_high [expr {[$sensor_box yMax] + $keep_out}]
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $y_low || [$row_box yMin] >= $y_high} continue
  if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set row_x [$row_box xMin]
  set row_end [$row_box xMax]
  set row_y [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($x_low - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x + (($x_high - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $site_width
  }
  incr cut
}
puts "Rows cut around the sensor: $cut"

# PIN ACCESS AT THE SLICES
# A slice has a pin on almost every M4 track of its spine edge, and an M5 track runs through those pins.
# The router then dropped a via into each pin, and the cuts of neighbouring pins broke the spacing rules
# by the thousand. M5 is therefore blocked over a thin strip along that edge, so every pin is left on M4
# and its via stands clear of the edge.
set reach [expr {round(0.15 * $dbu)}]
foreach inst [instances_of fbc_slice] {
  set box [$inst getBBox]
  set pins_x {}
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
    lappend pins_x [[$term getBBox] xMin] [[$term getBBox] xMax]
  }
  set pins_x [lsort -integer $pins_x]
  if {[lindex $pins_x 0] - [$box xMin] < [$box xMax] - [lindex $pins_x end]} {
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[lindex $pins_x end] + $reach}]
  } else {
    set x_low [expr {[lindex $pins_x 0] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
  }
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] $x_low [$box yMin] $x_high [$box yMax]
  puts [format "M5 blocked along the pins of %s from %.3f to %.3f um" [$inst getName] \
    [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}]]
}
