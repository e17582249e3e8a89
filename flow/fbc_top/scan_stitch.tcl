# SCAN CHAINS
# The top's flops stand in separate regions: the west column with its channel, and the spine joined to
# the channels and edge strips. Each region is stitched as a serpentine over bands of 16 rows, one band
# after the other, so that a link runs to a neighbour and no link crosses a partition. The chains end on
# the scan ports that the RTL leaves unused, each inside one clock domain, and the last free chain takes
# the ring_clk domain.
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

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
    set next "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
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

# REGIONS
# The west region ends at the west edge of the partitions. The flow sources this file inside a procedure,
# so what the key procedure reads is global.
set ::west_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fbc_slice fbc_enc}} {
    set ::west_edge [expr {min($::west_edge, [[$inst getBBox] xMin])}]
  }
}

# Band first, then along the band in alternating direction
set ::band [expr {round(16 * 0.27 * $dbu)}]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set region [expr {$x < $::west_edge ? 0 : 1}]
  set row [expr {$y / $::band}]
  list $region $row [expr {$row % 2 ? -$x : $x}]
}

# FREE CHAIN PORTS
set free_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_chains $index
  }
}
set free_chains [lsort -integer $free_chains]

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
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

# STITCH
# Falling-edge flops go first, so that no flop captures ahead of the one that feeds it.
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
        lappend keyed [list {*}[serpentine_key $inst] $inst]
      }
    }
    foreach index {2 1 0} {
      set keyed [lsort -integer -index $index $keyed]
    }
    foreach entry $keyed {
      lappend ordered [lindex $entry 3]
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

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getId]"]
      }
      set previous [$output getNet]
    }

    # The last QN drives scan_out through a buffer, the port's own where placement gave it one, so that
    # the port never loads a flop directly. The tie cell that held the port low goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach term [$port_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      [$driver findITerm A] connect $previous
    } else {
      set tie_net $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
      $buffer setLocation {*}[[lindex $flops end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
      [$buffer findITerm Y] connect $port_net
      $port connect $port_net
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set ties {}
      foreach term [$tie_net getITerms] {
        lappend ties [$term getInst]
      }
      if {[llength [lsearch -all -inline -not -glob [lmap tie $ties {[$tie getMaster] getName}] TIE*]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts $report "$chain\t$root\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  }
}
close $report
puts "Scan chains: [exec cat $::env(RESULTS_DIR)/scan_chains.tsv]"

# SCAN ENABLE TREE
# The functional SDC holds scan_en constant, so repair only strings buffers along its net. It gets a tree
# of its own behind the port's buffer: the buffers that repair left are taken out, the enable pins are
# split by location into groups of at most 24, each driven by a buffer at its centre, and the buffers are
# grouped in turn, 12 to a buffer, until one net drives them all.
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

proc input_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

# The tree hangs from the port's own buffer, where there is one.
set enable [[$block findBTerm scan_en] getNet]
set port_loads [input_terms $enable]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Enable pins below the buffers and inverters that repair left, by the number of inversions before them
set loads {0 {} 1 {}}
set old_repeaters {}
set pending [list [list $enable 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach term [input_terms $net] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      lappend old_repeaters $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
    } else {
      dict lappend loads $parity $term
    }
  }
}

# A tree for each polarity, the inverted one behind an inverter of its own
proc build_tree {block loads root prefix} {
  set level 0
  set count 0
  while {[llength $loads] > 12 || $level == 0} {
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
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$count"]
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${prefix}_net_$count"]
      [$buffer findITerm Y] connect $net
      foreach term $group {
        $term disconnect
        $term connect $net
      }
      [$buffer findITerm A] connect $root
      lappend inputs [$buffer findITerm A]
      incr count
    }
    set loads $inputs
    incr level
  }
  puts "Scan enable tree $prefix: $count buffers in $level levels"
}

build_tree $block [dict get $loads 0] $enable scan_enable
if {[llength [dict get $loads 1]] > 0} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] scan_enable_inverter]
  lassign [[lindex [dict get $loads 1] 0] getAvgXY] found x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $enable
  set inverted [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm Y] connect $inverted
  build_tree $block [dict get $loads 1] $inverted scan_enable_inverted
}

set old_nets {}
foreach inst $old_repeaters {
  lappend old_nets [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Scan enable: [llength $old_repeaters] repeaters of repair taken out"
