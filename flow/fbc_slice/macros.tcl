source $::env(PROJECT_DIR)/flow/common/macro_util.tcl
lassign [block_size] width height

# The register files have their pins on the west side. MY turns them east, toward the spine-facing edge
# that carries the ports, with a register column between the pins and the edge.
set register_column 19.872
set pin_channel 10.8

# BITSTREAM BUFFER
# Low on the east edge, beside the beat register and the read data pins below the sensor window.
set x [expr {$width - $register_column}]
foreach inst [instances_of fakeregfile_128x64] {
  lassign [master_size $inst] macro_width macro_height
  set x [expr {$x - $macro_width}]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.432] 2.16] -orientation MY
  set x [expr {$x - $pin_channel}]
}

# LINE BUFFER
# High on the east edge, beside the return pins above the sensor window.
set x [expr {$width - $register_column}]
foreach inst [instances_of fakeregfile_64x64] {
  lassign [master_size $inst] macro_width macro_height
  set x [expr {$x - $macro_width}]
  set y [snap_down [expr {$height - 2.16 - $macro_height}] 0.54]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.432] $y] -orientation MY
  set x [expr {$x - $pin_channel}]
}
