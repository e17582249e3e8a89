source $::env(PROJECT_DIR)/flow/common/macro_util.tcl
lassign [block_size] width height

# The register files have their pins on the west side. MY turns them east, toward the spine-facing edge
# that carries the ports.
set pin_channel 10.8

# BITSTREAM BUFFER
# Low on the east side, pins facing the beat registers beside the read-data pins below the sensor span. At
# the west end the rows east of the macros could not carry the beat data up to the logic (3,770 nets for
# 3,439 tracks), and level with the sensor span they cut the rows below from the rest.
# The column east of the macros also takes most of the slice's hold cells, which come after placement. At
# 19.872 um it was 95% full once they were in, and the detailed routes shorted there under the M5 straps.
set register_column 22.896
set x [expr {$width - $register_column}]
foreach inst [instances_of fakeregfile_128x64] {
  lassign [master_size $inst] macro_width macro_height
  set x [expr {$x - $macro_width}]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.432] 2.16] -orientation MY
  set x [expr {$x - $pin_channel}]
}

# LINE BUFFER
# Along the north edge from the west end, pins east. A row of macros blocks M2 to M4 across its height, so
# it starts at the die edge: from the middle of the edge it shut the logic west of it in, with 2,244 nets
# for 1,423 tracks across the one side left open.
set x 2.16
foreach inst [instances_of fakeregfile_64x64] {
  lassign [master_size $inst] macro_width macro_height
  set y [snap_down [expr {$height - 2.16 - $macro_height}] 0.54]
  place_macro -macro_name [$inst getName] -location [list [snap_up $x 0.432] $y] -orientation MY
  set x [expr {$x + $macro_width + $pin_channel}]
}
