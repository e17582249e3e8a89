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
