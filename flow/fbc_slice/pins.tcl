source $::env(PROJECT_DIR)/flow/common/macro_util.tcl
set geometry [chip_geometry]
lassign [block_size] width height
lassign [dict get $geometry sensor_window] window_low window_high

# CLOCK
# The middle of the spine-facing edge faces the sensor, where no pin may stand, so the clock pin takes the
# first M4 track whose pin clears the top of that span.
set dbu [[ord::get_db] getDbuPerMicron]
set pin_height 0.024
set m4_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set clock_y ""
foreach track [lsort -integer [$m4_grid getGridY]] {
  set y [expr {double($track) / $dbu}]
  if {$y - $pin_height / 2 >= $window_high - 1e-6} {
    set clock_y $y
    break
  }
}
if {$clock_y eq ""} {
  error "slice pins: no M4 track above the sensor span at $window_high um"
}
# Every pin is 0.27 um long and lies inside the die: the top lands its vias on the outer 0.15 um, where
# pin_cut_keepout.tcl keeps the partition's own cuts away.
set pin_length 0.27
place_pin -pin_name clk -layer M4 -location [list [expr {$width - $pin_length / 2}] $clock_y] \
  -pin_size [list $pin_length $pin_height]

# EDGE WINDOWS
# Pins stay off the part of the spine-facing edge that faces the sensor and its keep-out. Each window
# takes at most 90% of its M4 tracks.
proc slots {low high} { expr {int(0.9 * ($high - $low) / 0.048)} }
set lower_slots [slots 0 $window_low]
set upper_slots [slots $window_high $height]

# Return beats go above the window, next to the line buffer. Any that do not fit there join the read
# side, lowest data bits first.
set return_pins [concat [get_ports ret_valid] [get_ports ret_tag*] [get_ports ret_beat*] [get_ports ret_err] \
  [get_ports free_valid] [get_ports ret_credit] [lsort -decreasing -dictionary [get_ports ret_data*]]]
set spill [lrange $return_pins $upper_slots end]
set return_pins [lrange $return_pins 0 [expr {$upper_slots - 1}]]

# Read beats, descriptors, reset and scan go below the window, next to the bitstream buffer.
set read_pins [concat [get_ports rd_*] [get_ports desc_*] [get_ports rst_n] [get_ports scan_*] $spill]
if {[llength $read_pins] > $lower_slots} {
  error "slice pins: [llength $read_pins] pins for $lower_slots places below the sensor window"
}

set_io_pin_constraint -pin_names $read_pins -region right:0-[format %.3f $window_low]
set_io_pin_constraint -pin_names $return_pins -region right:[format %.3f $window_high]-[format %.3f $height]
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude left:* \
  -exclude right:[format %.3f $window_low]-[format %.3f $window_high]
