source $::env(PROJECT_DIR)/flow/common/geometry.tcl

# Instances of one master, by name.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc master_size {inst} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc block_size {} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set die [[ord::get_db_block] getDieArea]
  list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
}

# The track of a layer nearest to a coordinate, in um, across the layer's direction (x for vertical layers)
proc track_near {layer_name value} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set best ""
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$best eq "" || abs($position - $value) < abs($best - $value)} {
      set best $position
    }
  }
  return $best
}

# A vertical pin position on a horizontal edge, moved east past any M5 strap span that it falls in
proc clear_of_straps {x} {
  foreach span [strap_spans [expr {$x - 5}] [expr {$x + 5}]] {
    lassign $span from to
    if {$x > $from - 0.024 && $x < $to + 0.024} {
      set x [expr {$to + 0.048}]
    }
  }
  return $x
}

# place_pins exclusions for the M5 strap spans along one horizontal edge
proc strap_exclusions {edge width} {
  set exclusions {}
  foreach span [strap_spans 0 $width] {
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge {*}$span]
  }
  return $exclusions
}
