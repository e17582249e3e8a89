source $::env(PROJECT_DIR)/flow/common/macro_util.tcl
set geometry [chip_geometry]
lassign [block_size] width height

# CLOCK
# On the north edge under the spine, where the top's trunk comes down.
lassign [dict get $geometry spine] spine_left spine_right
set encoder_x [lindex [dict get $geometry u_enc] 0]
set clock_x [track_near M5 [clear_of_straps [expr {($spine_left + $spine_right) / 2 - $encoder_x}]]]
# Every pin is 0.27 um long and lies inside the die: the top lands its vias on the outer 0.15 um, where
# pin_cut_keepout.tcl keeps the partition's own cuts away.
set pin_length 0.27
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$height - $pin_length / 2}]] \
  -pin_size [list 0.024 $pin_length]

# SAMPLES IN, RESET AND SCAN
# Samples come down the west channel from the north edge.
set west_pins [concat [get_ports in_*] [get_ports rst_n] [get_ports scan_*]]
set_io_pin_constraint -pin_names $west_pins -region left:*

# WRITE BEATS
# Toward the AXI write pins on the east half of the die's south edge.
set south_pins [get_ports wb_*]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.3f [expr {$width / 2}]]-[format %.3f $width]

# Vertical pins keep clear of the M5 straps, which would shut them in.
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude right:* {*}[strap_exclusions bottom $width]
