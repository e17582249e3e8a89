source $::env(PROJECT_DIR)/flow/common/macro_util.tcl
set geometry [chip_geometry]
lassign [block_size] width height
lassign [dict get $geometry spine] spine_left spine_right
set west_column [dict get $geometry west_column]
set left_x [lindex [dict get $geometry u_slice0] 0]
set right_x [lindex [dict get $geometry u_slice2] 0]
set slice_width [lindex [dict get $geometry slice] 0]
proc span {low high} { format "%.3f-%.3f" $low $high }

# CLOCK
# North edge above the spine, at the head of the trunk.
# The location is the pin's centre, so the pin stands half its length inside the edge.
set clock_x [track_near M5 [clear_of_straps [expr {($spine_left + $spine_right) / 2}]]]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$height - 0.048}]] -pin_size {0.024 0.096}

# NORTH
# Requests over the west column and the cache, samples over slice 1 toward the west channel, returns from
# the spine, where the crossbar sits, over slice 3, and reset beside the clock.
set_io_pin_constraint -pin_names [get_ports mc_req_*] -region top:[span 0 $west_column]
set_io_pin_constraint -pin_names [get_ports rec_*] -region top:[span $left_x [expr {$left_x + $slice_width / 2}]]
set_io_pin_constraint -pin_names [get_ports rst_n] -region top:[span $spine_left $spine_right]
set_io_pin_constraint -pin_names [get_ports mc_ret_*] -region top:[span $spine_left [expr {$right_x + $slice_width / 2}]]

# SOUTH
# Read address under the west column, read data from there toward the spine, writes from the encoder's
# write-beat pins to the east corner. The pin registers of the read data and the write beats fill the
# strip below the encoder, and with both ranges meeting under the spine that stretch of the strip ran
# out of horizontal tracks, so the ranges leave 12% of the width between them there.
set read_data_start [expr {0.12 * $width}]
set read_data_end [expr {0.5 * $width}]
set write_start [expr {0.62 * $width}]
set_io_pin_constraint -pin_names [get_ports axi_ar*] -region bottom:[span 0 $read_data_start]
set_io_pin_constraint -pin_names [get_ports axi_r*] -region bottom:[span $read_data_start $read_data_end]
set_io_pin_constraint -pin_names [concat [get_ports axi_aw*] [get_ports axi_w*] [get_ports axi_b*]] \
  -region bottom:[span $write_start $width]

# WEST
# Ring and scan below the lower cache SRAM, scan lowest.
set cache_height [lindex [master_size [lindex [instances_of fakeram7_256x256] 0]] 1]
lassign [cache_rows $geometry $cache_height] lower_cache upper_cache
set_io_pin_constraint -pin_names [get_ports ring_*] -region left:[span [expr {$lower_cache - 24}] [expr {$lower_cache - 4}]]
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:[span 2 [expr {$lower_cache - 26}]]

# Vertical pins keep clear of the M5 straps, which would shut them in.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks -exclude right:* \
  {*}[strap_exclusions top $width] {*}[strap_exclusions bottom $width]
