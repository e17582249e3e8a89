# PINS OPEN IN THE ABSTRACT
# The router's abstract merges the wires next to the pins into obstructions that cover the pins of the same
# layer, which left the top's router no access to some of them. Each pin's rectangle is cut out of every
# obstruction on its layer, grown past the end-of-line keep-out of a wire that ends on it: 0.05 um beyond
# both ends and just over the keep-out's side extension (0.02425 um on M4 and M5, 0.03225 um above).
set pin_end_clearance 0.05
set pin_side_clearance {M4 0.026 M5 0.026 M6 0.034 M7 0.034}

# A cut can leave a stub of the merged obstruction beside the hole, narrower than a wire and shorter than
# 0.2 um, whose end the top's check takes for a line end facing the top's wire. Such stubs are dropped,
# and the partition's real metal of other nets inside each hole is written back as it is drawn.
set sliver_width 0.025
set sliver_length 0.2

# The top reaches the supply pins only on their highest layer, with its grid's via stacks. Their rails
# on the lower layers stay covered, since a hole along a rail opened the cells' metal beside it.

# Wires and vias of the partition within this distance of the die edge, where the pins are
set edge_reach 2.5

proc cut_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole a1 b1 a2 b2
  if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$a1 > $x1} { lappend pieces [list $x1 $y1 $a1 $y2] }
  if {$a2 < $x2} { lappend pieces [list $a2 $y1 $x2 $y2] }
  set low [expr {max($x1, $a1)}]
  set high [expr {min($x2, $a2)}]
  if {$b1 > $y1} { lappend pieces [list $low $y1 $high $b1] }
  if {$b2 < $y2} { lappend pieces [list $low $b2 $high $y2] }
  return $pieces
}

proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b a1 b1 a2 b2
  expr {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1}
}

# Shapes of the partition near its edge, as a list of {layer net x1 y1 x2 y2} in microns from the
# die's origin: wire segments, via boxes of every layer, and the supply grid's shapes.
proc edge_shapes {block} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set reach [expr {round($::edge_reach * $dbu)}]
  set inner [list [expr {$x0 + $reach}] [expr {$y0 + $reach}] [expr {[$die xMax] - $reach}] [expr {[$die yMax] - $reach}]]
  set shapes {}

  # Signal wires
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bbox [$wire getBBox]
    if {[$bbox xMin] > [lindex $inner 0] && [$bbox yMin] > [lindex $inner 1] \
      && [$bbox xMax] < [lindex $inner 2] && [$bbox yMax] < [lindex $inner 3]} continue
    set name [$net getName]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] $name \
            {*}[lmap v [list [expr {$x + [$box xMin] - $x0}] [expr {$y + [$box yMin] - $y0}] \
              [expr {$x + [$box xMax] - $x0}] [expr {$y + [$box yMax] - $y0}]] {expr {double($v) / $dbu}}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] $name \
          {*}[lmap v [list [expr {[$shape xMin] - $x0}] [expr {[$shape yMin] - $y0}] \
            [expr {[$shape xMax] - $x0}] [expr {[$shape yMax] - $y0}]] {expr {double($v) / $dbu}}]]
      }
    }
  }

  # Supply grid, without the rails' long via arrays on M1 and M2
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] > [lindex $inner 0] && [$box yMin] > [lindex $inner 1] \
          && [$box xMax] < [lindex $inner 2] && [$box yMax] < [lindex $inner 3]} continue
        if {![$box isVia]} {
          lappend shapes [list [[$box getTechLayer] getName] $name \
            {*}[lmap v [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
              [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] {expr {double($v) / $dbu}}]]
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getRoutingLevel] < 3} continue
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          lappend shapes [list [[$part getTechLayer] getName] $name \
            {*}[lmap v [list [expr {$x + [$part xMin] - $x0}] [expr {$y + [$part yMin] - $y0}] \
              [expr {$x + [$part xMax] - $x0}] [expr {$y + [$part yMax] - $y0}]] {expr {double($v) / $dbu}}]]
        }
      }
    }
  }
  return $shapes
}

proc open_pins {lef_file block} {
  set tech [[ord::get_db] getTech]
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle

  # Pin rectangles by layer with their nets, and the obstruction section as layers with their rectangles
  set pin_rects {}
  set port_ends {}
  set section ""
  set layer ""
  set use SIGNAL
  set obstructions {}
  set head {}
  set tail {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
      set use SIGNAL
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      lappend head $line
      continue
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section after
    }
    if {$section eq "pin"} {
      regexp {^\s*USE\s+(\S+)\s*;} $line -> use
      if {[regexp {^\s*END\s*$} $line] && ![dict exists $port_ends $name]} {
        dict set port_ends $name [llength $head]
      }
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
      set layer $layer_name
    }
    if {$section eq "obs"} {
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
      } elseif {![dict exists $obstructions $layer]} {
        dict set obstructions $layer {}
      }
      continue
    }
    if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? $name : [[$bterm getNet] getName]}]
      lappend pin_rects [list $layer $use $net $x1 $y1 $x2 $y2 $name]
    }
    if {$section eq "after"} {
      lappend tail $line
    } else {
      lappend head $line
    }
  }

  # Highest layer of each supply net's pins
  set supply_top {}
  foreach pin $pin_rects {
    lassign $pin layer use net
    if {$use ni {POWER GROUND}} continue
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {![dict exists $supply_top $net] || $level > [dict get $supply_top $net]} {
      dict set supply_top $net $level
    }
  }

  # Holes, and the cut layers next to each signal pin
  set holes {}
  set hole_nets {}
  set cut_reach {}
  foreach pin $pin_rects {
    lassign $pin layer use net x1 y1 x2 y2 name
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$use in {POWER GROUND} && $level < [dict get $supply_top $net]} continue
    set side [expr {[dict exists $::pin_side_clearance $layer] ? [dict get $::pin_side_clearance $layer] : 0.024}]
    if {$x2 - $x1 >= $y2 - $y1} {
      set grow_x $::pin_end_clearance
      set grow_y $side
    } else {
      set grow_x $side
      set grow_y $::pin_end_clearance
    }
    set hole [list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]]
    dict lappend holes $layer $hole
    dict lappend hole_nets $layer [list $net {*}$hole]
    if {$use in {POWER GROUND}} continue
    set tech_layer [$tech findLayer $layer]
    foreach cut_layer [list [$tech_layer getLowerLayer] [$tech_layer getUpperLayer]] position {below above} {
      if {$cut_layer eq "NULL" || [$cut_layer getType] ne "CUT"} continue
      dict lappend cut_reach [$cut_layer getName] [list $net [expr {$x1 - 0.1}] [expr {$y1 - 0.1}] \
        [expr {$x2 + 0.1}] [expr {$y2 + 0.1}] $name $x1 $y1 $x2 $y2 $position]
    }
  }

  # Layers below the lowest signal pin are closed over the whole die. The router's abstract leaves gaps
  # between the partition's wires and via pads near the edge, and the top's vias in them stood closer
  # to the partition's pads than the corner spacing allows.
  set signal_low 99
  foreach pin $pin_rects {
    lassign $pin layer use
    if {$use in {POWER GROUND}} continue
    set signal_low [expr {min($signal_low, [[$tech findLayer $layer] getRoutingLevel])}]
  }
  set dbu [[ord::get_db] getDbuPerMicron]
  set die [$block getDieArea]
  set die_rect [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  foreach layer [dict keys $obstructions] {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] < $signal_low} {
      dict set obstructions $layer [list $die_rect]
    }
  }

  # Cut, with the pins of a layer sorted by y so that each obstruction meets only the pins beside it
  set cut 0
  set slivers 0
  set body {}
  dict for {layer rects} $obstructions {
    lappend body "    LAYER $layer ;"
    set pins [expr {[dict exists $holes $layer] ? [lsort -real -index 1 [dict get $holes $layer]] : {}}]
    set pin_ys [lmap pin $pins {lindex $pin 1}]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      set pieces [list $rect]
      set first [expr {max(0, [lsearch -sorted -real -bisect $pin_ys [expr {$y1 - 1.0}]])}]
      for {set i $first} {$i < [llength $pins]} {incr i} {
        set pin [lindex $pins $i]
        if {[lindex $pin 1] >= $y2} break
        set next {}
        foreach piece $pieces {
          lappend next {*}[cut_rect $piece $pin]
        }
        if {[llength $next] != 1 || [lindex $next 0] ne [lindex $pieces 0]} {
          incr cut
        }
        set pieces $next
      }
      foreach piece $pieces {
        lassign $piece a1 b1 a2 b2
        if {$piece ne $rect && min($a2 - $a1, $b2 - $b1) < $::sliver_width && max($a2 - $a1, $b2 - $b1) < $::sliver_length} {
          incr slivers
          continue
        }
        lappend body [format "     RECT  %s %s %s %s ;" {*}$piece]
      }
    }
  }

  # Real metal of other nets inside the holes, and the partition's cuts next to the signal pins. The top's
  # vias onto a pin otherwise land too close to the partition's own via inside it (V4.S.1-2-3).
  set bin 2.0
  set index {}
  dict for {layer entries} $hole_nets {
    foreach entry $entries {
      lassign $entry net x1 y1 x2 y2
      for {set i [expr {int(floor($x1 / $bin))}]} {$i <= int(floor($x2 / $bin))} {incr i} {
        for {set j [expr {int(floor($y1 / $bin))}]} {$j <= int(floor($y2 / $bin))} {incr j} {
          dict lappend index "$layer,$i,$j" [list hole {*}$entry]
        }
      }
    }
  }
  dict for {layer regions} $cut_reach {
    foreach region $regions {
      lassign $region net x1 y1 x2 y2
      for {set i [expr {int(floor($x1 / $bin))}]} {$i <= int(floor($x2 / $bin))} {incr i} {
        for {set j [expr {int(floor($y1 / $bin))}]} {$j <= int(floor($y2 / $bin))} {incr j} {
          dict lappend index "$layer,$i,$j" [list cut {*}$region]
        }
      }
    }
  }
  set restored {}
  set pin_cuts {}
  foreach shape [edge_shapes $block] {
    lassign $shape layer net x1 y1 x2 y2
    set entries {}
    for {set i [expr {int(floor($x1 / $bin))}]} {$i <= int(floor($x2 / $bin))} {incr i} {
      for {set j [expr {int(floor($y1 / $bin))}]} {$j <= int(floor($y2 / $bin))} {incr j} {
        if {[dict exists $index "$layer,$i,$j"]} {
          lappend entries {*}[dict get $index "$layer,$i,$j"]
        }
      }
    }
    if {[llength $entries] == 0} continue

    # A wire keeps out of its own pin's hole, so that the pin stays open.
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach entry $entries {
      lassign $entry kind owner a1 b1 a2 b2
      if {$kind ne "hole" || $owner ne $net} continue
      set next {}
      foreach piece $pieces {
        lappend next {*}[cut_rect $piece [list $a1 $b1 $a2 $b2]]
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece a1 b1 a2 b2
      if {$piece ne [list $x1 $y1 $x2 $y2] && min($a2 - $a1, $b2 - $b1) < $::sliver_width \
        && max($a2 - $a1, $b2 - $b1) < $::sliver_length} continue
      set target ""
      foreach entry $entries {
        lassign $entry kind owner c1 d1 c2 d2 pin_name p1 q1 p2 q2 position
        if {$kind eq "hole" && $owner eq $net} continue
        if {![overlaps $piece [list $c1 $d1 $c2 $d2]]} continue
        if {$kind eq "cut" && $position eq "above" && $owner eq $net && [overlaps $piece [list $p1 $q1 $p2 $q2]]} {
          set target $pin_name
          break
        }
        set target OBS
      }
      if {$target eq "OBS"} {
        dict set restored $layer $piece 1
      } elseif {$target ne ""} {
        dict set pin_cuts $target "$layer $piece" 1
      }
    }
  }
  set written 0
  dict for {layer rects} $restored {
    lappend body "    LAYER $layer ;"
    foreach rect [dict keys $rects] {
      lappend body [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect]
      incr written
    }
  }

  # A pin's own cuts to the layer above go into its port, since as obstructions they shut the pin in for
  # the top's router. Its own cuts to the layer below stay obstructions: in the port, the router's pin
  # access took no notice of them and left vias beside them.
  set port_lines {}
  dict for {name cuts} $pin_cuts {
    set lines {}
    foreach shape [lsort [dict keys $cuts]] {
      lassign $shape layer x1 y1 x2 y2
      lappend lines "      LAYER $layer ;" [format "        RECT  %.4f %.4f %.4f %.4f ;" $x1 $y1 $x2 $y2]
      incr written
    }
    dict set port_lines [dict get $port_ends $name] $lines
  }
  foreach index [lsort -integer -decreasing [dict keys $port_lines]] {
    set head [linsert $head $index {*}[dict get $port_lines $index]]
  }

  set handle [open $lef_file w]
  puts -nonewline $handle [join [concat $head $body $tail] "\n"]
  close $handle
  return "$cut, $slivers stubs dropped, $written shapes of other nets and cuts written back"
}
