source $::env(PROJECT_DIR)/flow/common/macro_util.tcl
lassign [block_size] width height
set register_column 19.872
set pin_channel 10.8

# INPUT BUFFER
# Along the north edge from the west end, pins facing west toward the sample ports.
set x $register_column
foreach inst [instances_of fakeregfile_64x64] {
  lassign [master_size $inst] macro_width macro_height
  set y [snap_down [expr {$height - 2.16 - $macro_height}] 0.54]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.432] $y] -orientation R0
  set x [expr {$x + $macro_width + $pin_channel}]
}

# CODE BUFFER
# At the east end on the south edge, pins facing east, with the merger beside them above the write-beat
# ports. West of the middle, across from the input buffer, the macros left the west half one band of
# 7 um to the east (1,922 nets for 1,522 tracks).
set x [expr {$width - $register_column}]
foreach inst [instances_of fakeregfile_128x64] {
  lassign [master_size $inst] macro_width macro_height
  set x [expr {$x - $macro_width}]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.432] 2.16] -orientation MY
  set x [expr {$x - $pin_channel}]
}
