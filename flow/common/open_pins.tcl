# PINS OPEN IN THE ABSTRACT
# The router's abstract merges the wires next to the pins into obstructions that cover the pins of the same
# layer, which left the top's router no access to some of them. Each pin's rectangle is cut out of every
# obstruction on its layer, grown past the end-of-line keep-out of a wire that ends on it: 0.05 um beyond
# both ends and just over the keep-out's side extension (0.02425 um on M4 and M5, 0.03225 um above). The
# partition's own wires keep that keep-out from its pins too, so the cut opens only the pin's own wire or
# empty space.
set pin_end_clearance 0.05
set pin_side_clearance {M4 0.026 M5 0.026 M6 0.034 M7 0.034}

# A cut can leave a stub of the pin's own wire beside the hole, narrower than a wire and shorter than
# 0.2 um, whose end the top's check takes for a line end facing the top's wire. Such stubs are dropped.
set sliver_width 0.025
set sliver_length 0.2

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

proc open_pins {lef_file} {
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle

  # Pin rectangles by layer, and the obstruction section as layers with their rectangles
  set holes {}
  set section ""
  set layer ""
  set obstructions {}
  set head {}
  set tail {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      lappend head $line
      continue
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section after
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
      set side [expr {[dict exists $::pin_side_clearance $layer] ? [dict get $::pin_side_clearance $layer] : 0.024}]
      if {$x2 - $x1 >= $y2 - $y1} {
        set grow_x $::pin_end_clearance
        set grow_y $side
      } else {
        set grow_x $side
        set grow_y $::pin_end_clearance
      }
      dict lappend holes $layer [list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] \
        [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]]
    }
    if {$section eq "after"} {
      lappend tail $line
    } else {
      lappend head $line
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

  set handle [open $lef_file w]
  puts -nonewline $handle [join [concat $head $body $tail] "\n"]
  close $handle
  return "$cut, $slivers stubs dropped"
}
