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
# A serpentine over bands of 16 rows keeps neighbours close. Falling-edge flops go first, so no flop
# captures ahead of the one that feeds it.
set dbu [[ord::get_db] getDbuPerMicron]
set band [expr {16 * 0.27 * $dbu}]
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
dict for {root members} $domains {
  set chains [dict get $chains_of $root]
  if {[llength $chains] == 0} {
    error "no free scan ports for the $root domain"
  }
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

  set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]
  if {$length > 1000} {
    puts "Warning: $root chains hold $length flops each"
  }

  set start 0
  foreach chain $chains {
    set flops [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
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
