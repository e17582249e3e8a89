# ROUTING KEEP-OUT ALONG THE PARTITIONS' ROW EDGES
# A partition's outermost rows put their supply rails on its south and north edges, and the rails' via
# stacks up to the partition's straps reach past the edge by 9 nm on M1 and M2, 17 nm on M3, 12 nm on M4
# and 23 nm on M5 in both partitions' GDS. The abstracts end at the edge, so the router keeps its spacing
# from the edge and not from those shapes. A top M3 wire that ended 31 nm below the encoder's south edge
# stood 17 nm corner to corner from the encoder's own M3 (rule M3.S.6, 20 nm). Every routing layer up to
# M5 is therefore closed over a strip of 60 nm outside both edges of every partition, which holds the
# largest reach plus the largest line-end spacing (31 nm) with the router's own spacing from the strip.
# The strip leaves a gap round each signal pin on that layer and edge, so that the top's wires still
# reach the pins. The west and east edges carry no such shapes: every partition shape there stays at
# least 54 nm inside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr {round(0.060 * $dbu)}]
set pin_gap [expr {round(0.100 * $dbu)}]
set pin_reach [expr {round(0.500 * $dbu)}]
set layers {}
foreach name {M1 M2 M3 M4 M5} {
  lappend layers [$tech findLayer $name]
}

# Spans along an edge that stay open: each signal pin shape on the layer within reach of the edge.
proc keepout_open_spans {inst layer edge_y strip pin_gap pin_reach} {
  set spans {}
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$rect yMax] < $edge_y - $pin_reach - $strip || [$rect yMin] > $edge_y + $pin_reach + $strip} continue
        lappend spans [list [expr {[$rect xMin] - $pin_gap}] [expr {[$rect xMax] + $pin_gap}]]
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

set strips 0
set gaps 0
foreach master {fbc_slice fbc_enc} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set x_low [expr {max([$box xMin] - $strip, [$die xMin])}]
    set x_high [expr {min([$box xMax] + $strip, [$die xMax])}]
    foreach {edge_y y_low y_high} [list \
        [$box yMin] [expr {[$box yMin] - $strip}] [$box yMin] \
        [$box yMax] [$box yMax] [expr {[$box yMax] + $strip}]] {
      foreach layer $layers {
        set x $x_low
        foreach span [keepout_open_spans $inst $layer $edge_y $strip $pin_gap $pin_reach] {
          lassign $span open_low open_high
          if {$open_low > $x} {
            odb::dbObstruction_create $block $layer $x $y_low [expr {min($open_low, $x_high)}] $y_high
            incr strips
          }
          set x [expr {max($x, $open_high)}]
          incr gaps
        }
        if {$x < $x_high} {
          odb::dbObstruction_create $block $layer $x $y_low $x_high $y_high
          incr strips
        }
      }
    }
  }
}
puts "Routing keep-out along the partitions' row edges: $strips strips, $gaps pin gaps"
