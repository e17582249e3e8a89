# GRID VIAS ONTO MACRO PINS
# The generator sizes a via's lower metal to the whole overlap of strap and pin. On the caches' 0.096 um
# M4 supply pins that is an even multiple of the M4 width, which the deck flags (M4.W.3). Such boxes are
# drawn again to the rows of cuts, which the pin still encloses. The deck checks widths up to 20 times the
# minimum.
set block [ord::get_db_block]
set replaced {}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      set name [$via getName]
      if {![dict exists $replaced $name]} {
        set metal ""
        set cuts {}
        set others {}
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          set rect [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          if {[$layer getType] eq "CUT"} {
            lappend cuts $rect
          } elseif {$layer eq [$via getBottomLayer]} {
            set metal $rect
          } else {
            lappend others [list $layer $rect]
          }
        }
        set layer [$via getBottomLayer]
        set width [$layer getWidth]
        set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [lindex $metal 3] - [lindex $metal 1] : [lindex $metal 2] - [lindex $metal 0]}]
        if {$across % $width != 0 || ($across / $width) % 2 != 0 || $across > 20 * $width} {
          dict set replaced $name NULL
          continue
        }
        lassign [lindex $cuts 0] x1 y1 x2 y2
        foreach cut $cuts {
          lassign $cut a1 b1 a2 b2
          set x1 [expr {min($x1, $a1)}]
          set y1 [expr {min($y1, $b1)}]
          set x2 [expr {max($x2, $a2)}]
          set y2 [expr {max($y2, $b2)}]
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set metal [list [lindex $metal 0] $y1 [lindex $metal 2] $y2]
          set across [expr {$y2 - $y1}]
        } else {
          set metal [list $x1 [lindex $metal 1] $x2 [lindex $metal 3]]
          set across [expr {$x2 - $x1}]
        }
        if {$across % $width == 0 && ($across / $width) % 2 == 0} {
          error "pin vias: the cuts of $name span an even multiple of the [$layer getName] width"
        }
        set new [odb::dbVia_create $block ${name}_pin]
        odb::dbBox_create $new $layer {*}$metal
        foreach cut $cuts {
          odb::dbBox_create $new [[$via getBottomLayer] getUpperLayer] {*}$cut
        }
        foreach other $others {
          lassign $other other_layer rect
          odb::dbBox_create $new $other_layer {*}$rect
        }
        dict set replaced $name $new
      }
      set new [dict get $replaced $name]
      if {$new eq "NULL"} continue
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $new $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr moved
    }
  }
}
puts "Grid vias redrawn on macro pins: $moved"
