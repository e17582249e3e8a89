# SCAN CHAINS
# Chains are stitched by location after global placement, each inside one clock domain, and end on the
# scan_in and scan_out ports that the RTL leaves unused. The top's last free chain is the ring_clk chain.
set block [ord::get_db_block]

# The clock port that reaches a pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc port_index {name} {
  regexp {\[(\d+)\]} $name -> index
  return $index
}

# FREE CHAIN PORTS
set free_chains {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_chains [port_index [$bterm getName]]
  }
}
set free_chains [lsort -integer $free_chains]

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $root [list $edge $inst]
}

set chains_of {}
if {[dict exists $domains ring_clk]} {
  dict set chains_of ring_clk [lrange $free_chains end end]
  set free_chains [lrange $free_chains 0 end-1]
}
foreach root [dict keys $domains] {
  if {$root ne "ring_clk"} {
    dict set chains_of $root $free_chains
  }
}

# ORDER BY LOCATION
# A serpentine over bands of 16 rows keeps neighbours close. A long block with its scan ports on a short
# edge takes strips instead (SCAN_ORDER = strips), since a serpentine leaves chain ends all along it, far
# from their pins: each chain then runs out along one half of a strip that leaves the ports' edge and back
# along the other, so that both of its ends lie near the ports. Falling-edge flops go first in a chain, so
# no flop captures ahead of the one that feeds it.
set order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "serpentine"}]
set dbu [[ord::get_db] getDbuPerMicron]
set band [expr {16 * 0.27 * $dbu}]
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc serpentine {members band} {
  set ordered {}
  foreach edge {L H} {
    set keyed {}
    foreach member $members {
      lassign $member member_edge inst
      if {$member_edge eq $edge} {
        lappend keyed [list {*}[serpentine_key $inst $band] $inst]
      }
    }
    # Sorted by position along the band first, so that the stable sort by band keeps that order inside it
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# The edge nearest the middle of the scan output pins
set die [$block getDieArea]
set pin_x 0
set pin_y 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    set box [$bterm getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pins
  }
}
set pin_x [expr {$pin_x / max($pins, 1)}]
set pin_y [expr {$pin_y / max($pins, 1)}]
set ::port_edge [lindex [lsort -integer -index 1 [list \
  [list left [expr {$pin_x - [$die xMin]}]] [list right [expr {[$die xMax] - $pin_x}]] \
  [list bottom [expr {$pin_y - [$die yMin]}]] [list top [expr {[$die yMax] - $pin_y}]]]] 0 0]

# Position of a point as its offset along the ports' edge and its depth away from it
proc edge_position {x y} {
  switch $::port_edge {
    left { list $y $x }
    right { list $y [expr {-$x}] }
    bottom { list $x $y }
    top { list $x [expr {-$y}] }
  }
}

proc out_and_back {keyed} {
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
  lmap entry [concat $out $back] {lindex $entry 2}
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
dict for {root members} $domains {
  set chains [dict get $chains_of $root]
  if {[llength $chains] == 0} {
    error "no free scan ports for the $root domain"
  }
  set length [expr {int(ceil(double([llength $members]) / [llength $chains]))}]
  if {$length > 1000} {
    puts "Warning: $root chains hold $length flops each"
  }

  set chain_flops {}
  if {$order eq "strips"} {
    # Strips in the order of their chains' output pins along the edge
    set chains [lmap entry [lsort -integer -index 1 [lmap chain $chains {
      set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      list $chain [lindex [edge_position [$box xMin] [$box yMin]] 0]
    }]] {lindex $entry 0}]
    set keyed {}
    foreach member $members {
      lassign $member edge inst
      set box [$inst getBBox]
      lassign [edge_position [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
        along depth
      lappend keyed [list $along $depth $inst $edge]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set start 0
    foreach chain $chains {
      set strip [lrange $keyed $start [expr {$start + $length - 1}]]
      incr start $length
      set flops {}
      foreach edge {L H} {
        lappend flops {*}[out_and_back [lsearch -all -inline -index 3 $strip $edge]]
      }
      dict set chain_flops $chain $flops
    }
  } elseif {$order eq "serpentine"} {
    set ordered [serpentine $members $band]
    set start 0
    foreach chain $chains {
      dict set chain_flops $chain [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
    }
  } else {
    error "SCAN_ORDER: no order called $order"
  }

  dict for {chain flops} $chain_flops {
    if {[llength $flops] == 0} continue

    # scan_in to the first flop, each QN to the next SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getId]"]
      }
      set previous [$output getNet]
    }

    # Last QN to scan_out through a buffer of its own beside the pin, so that the port never loads the
    # flop's functional net. Timing repair would rebuild it into inverters, so it is kept as it is, and
    # the wire from the flop is left to repair. The tie cell that held the port low goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set pin [$port getBBox]
    set die [$block getDieArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set ties [lmap term [$old_net getITerms] {$term getInst}]
      if {[llength [lsearch -all -inline -not -glob [lmap tie $ties {[$tie getMaster] getName}] TIE*]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
    puts $report "$chain\t$root\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  }
}
close $report
puts "Scan chains: [exec cat $::env(RESULTS_DIR)/scan_chains.tsv]"

# SCAN ENABLE TREE
# The functional SDC holds scan_en constant, so repair leaves its net with every scan flop on it. It gets a
# tree of its own: the enable pins are split by location into groups of at most 24, each driven by a buffer
# at its middle, and the buffers are grouped in turn, 12 to a buffer, until one drives them all.
proc split_by_location {terms size} {
  if {[llength $terms] <= $size} {
    return [list $terms]
  }
  set points {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend points [list $x $y $term]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]
}

set loads {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend loads [$inst findITerm SE]
  }
}
set enable_buffers 0
if {[llength $loads] > 0} {
  set source [[lindex $loads 0] getNet]
  set level 0
  while {[llength $loads] > 1 || $level == 0} {
    set size [expr {$level == 0 ? 24 : 12}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
    set inputs {}
    foreach group [split_by_location $loads $size] {
      set x_sum 0
      set y_sum 0
      foreach term $group {
        lassign [$term getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
      }
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$enable_buffers"]
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "scan_enable_net_$enable_buffers"]
      [$buffer findITerm Y] connect $net
      foreach term $group {
        $term connect $net
      }
      lappend inputs [$buffer findITerm A]
      incr enable_buffers
    }
    set loads $inputs
    incr level
  }
  [lindex $loads 0] connect $source
}
puts "Scan enable buffers: $enable_buffers"
