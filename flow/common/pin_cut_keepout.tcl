# CUTS KEPT BACK FROM THE PINS' OUTER ENDS
# The top lands its vias on the outer end of each partition pin. A via of the partition's own on the
# same pin stood 24 nm from the top's, under the 34 nm cut spacing of V3 and V4, and the router at
# either level could not see both. Pins are therefore 0.27 um long (pins.tcl), and the partition's
# router may place no cut on the layers next to a pin's layer within 0.15 um of the die edge, along
# every edge that carries pins. The top keeps the outer 0.15 um of each pin: with a cut 18 nm wide and
# 34 nm of spacing, the top's via centres have the outer 0.098 um, two M3 tracks or one of M5, and the
# partition's the inner 0.102 um.
# The obstructions are written to the routed database only, for the router's passes and the ECO's;
# abstract.tcl removes them before it writes the abstract, and the final DEF drops them.
set pin_keepout 0.15
set pin_keepout_reach 0.1

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set keep [expr {round($pin_keepout * $dbu)}]
set reach [expr {round($pin_keepout_reach * $dbu)}]

# Span of the pins on each edge, by the cut layers next to their layer
set spans {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set edge ""
      if {[$box xMin] <= [$die xMin]} {
        set edge left
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
      }
      if {$edge eq ""} {
        error "pin cut keep-out: pin [$bterm getName] does not touch the die edge"
      }
      if {$edge in {left right}} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set low [$box xMin]
        set high [$box xMax]
      }
      foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} continue
        set key [list $edge [$cut getName]]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set spans $key [list $low $high]
      }
    }
  }
}
if {[dict size $spans] == 0} {
  error "pin cut keep-out: no signal pin found"
}

set made 0
dict for {key span} $spans {
  lassign $key edge cut_name
  lassign $span low high
  set low [expr {$low - $reach}]
  set high [expr {$high + $reach}]
  set cut [$tech findLayer $cut_name]
  switch $edge {
    left { set rect [list [$die xMin] $low [expr {[$die xMin] + $keep}] $high] }
    right { set rect [list [expr {[$die xMax] - $keep}] $low [$die xMax] $high] }
    bottom { set rect [list $low [$die yMin] $high [expr {[$die yMin] + $keep}]] }
    top { set rect [list $low [expr {[$die yMax] - $keep}] $high [$die yMax]] }
  }
  odb::dbObstruction_create $block $cut {*}$rect
  incr made
  puts "Pin cut keep-out: $cut_name along the $edge edge, [format %.3f [expr {double($high - $low) / $dbu}]] um"
}
puts "Pin cut keep-out: $made obstructions"
