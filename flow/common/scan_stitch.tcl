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
set scan_enable [[$block findBTerm scan_en] getNet]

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
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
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

    # last QN to scan_out, dropping the tie cell that held the port low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port connect $previous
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
