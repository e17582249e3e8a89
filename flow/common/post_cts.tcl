# MACRO CLOCK PINS
# Each memory's clock pins join the tree that grew from their old net, beside its nearest leaf, so that
# the memories are clocked with their registers.
set block [ord::get_db_block]
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master] && [$term isInputSignal]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A macro's two clock pins load a leaf about three times as much as its registers do, which made the
# macro and the registers of its leaf 60 to 80 ps late. Each macro therefore gets a buffer of its own,
# one size up from the leaf's and fed from the same net, so that it arrives with the leaves.
set buffer_sizes [concat $::env(CTS_BUF_LIST)]
set pins_of {}
set record [open $::env(RESULTS_DIR)/macro_clock_pins.txt]
foreach line [split [string trim [read $record]] "\n"] {
  if {$line eq ""} continue
  lassign $line inst_name pin net_name
  dict lappend pins_of [list $inst_name $net_name] $pin
}
close $record

set macro_buffers 0
dict for {key pins} $pins_of {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }

  # Without a buffer leaf, the pins join the old net as they were.
  set target [$block findNet $net_name]
  if {$best ne ""} {
    set leaf_buffer [$best getInst]
    set leaf_master [[$leaf_buffer getMaster] getName]
    set size [lsearch -exact $buffer_sizes $leaf_master]
    if {$size >= 0} {
      set master_name [lindex $buffer_sizes [expr {max(0, $size - 1)}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clkbuf_macro_$macro_buffers"]
      # The buffer stands 4 um out from the macro's edge. Beside the halo it sat at the end of rails fed
      # from one side, and was the grid's worst point for static drop.
      set box [$inst getBBox]
      set step [expr {4 * [[ord::get_db] getDbuPerMicron]}]
      set gaps [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
      switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
        left { set x [expr {$x - $step}] }
        right { set x [expr {$x + $step}] }
        bottom { set y [expr {$y - $step}] }
        top { set y [expr {$y + $step}] }
      }
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
      set target [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
      $target setSigType CLOCK
      [$buffer findITerm Y] connect $target
      incr macro_buffers
    } else {
      set target [$best getNet]
    }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $target
  }
}
puts "Macro clock buffers: $macro_buffers"
global_connect

# CHAIN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, and most links joined flops of two
# leaves, whose clocks part high in the tree: such a link sees the tree's early and late spread at hold,
# and those links took nearly all the hold cells on chains (runs/23). Each chain now takes its flops leaf
# by leaf, in the order in which it first reached each leaf, and keeps its ends, its length and its
# falling-edge flops first, so the chain lists stay as they are.
proc chain_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc leaf_order {flops} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  concat {*}[dict values $leaves]
}

set next_flop {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set source [chain_source [$inst findITerm SI]]
  if {$source ne ""} {
    dict set next_flop [$source getName] $inst
  }
}

set links 0
set leaf_links_before 0
set leaf_links_after 0
set loose_nets {}
set record [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line "\t"] chain clock count first_name last_name
  set chain_flops [list [$block findInst $first_name]]
  while {[llength $chain_flops] < $count && [dict exists $next_flop [[lindex $chain_flops end] getName]]} {
    lappend chain_flops [dict get $next_flop [[lindex $chain_flops end] getName]]
  }
  if {[llength $chain_flops] != $count || [[lindex $chain_flops end] getName] ne $last_name} {
    error "chain $chain: traced [llength $chain_flops] flops to [[lindex $chain_flops end] getName], listed $count to $last_name"
  }

  # Falling-edge flops stay ahead of the rising-edge ones, and the last flop stays last.
  set last [lindex $chain_flops end]
  set falling {}
  set rising {}
  foreach inst [lrange $chain_flops 0 end-1] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set ordered [concat [leaf_order $falling] [leaf_order $rising] [list $last]]
  if {[lindex $ordered 0] ne [lindex $chain_flops 0]} {
    error "chain $chain: its first flop does not lead its own leaf"
  }

  for {set index 1} {$index < $count} {incr index} {
    set before [lindex $chain_flops $index-1]
    set after [lindex $chain_flops $index]
    incr leaf_links_before [expr {[[$before findITerm CLK] getNet] eq [[$after findITerm CLK] getNet]}]
    set source [lindex $ordered $index-1]
    set inst [lindex $ordered $index]
    incr leaf_links_after [expr {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    incr links
    set scan_input [$inst findITerm SI]
    set target [[$source findITerm QN] getNet]
    if {[$scan_input getNet] ne $target} {
      lappend loose_nets [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $target
    }
  }
}
close $record

# Buffers that fed only scan inputs are left without loads, and go.
while {[llength $loose_nets]} {
  set net [lindex $loose_nets 0]
  set loose_nets [lrange $loose_nets 1 end]
  if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set driver "NULL"
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [llength [$inst getITerms]] > 4} continue
  lappend loose_nets [$input getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Chain links within one clock leaf: $leaf_links_before of $links as stitched, $leaf_links_after reordered"

# HOLD CELLS
# The platform bars every xp67 cell, the delay cells among them. Hold repair gets these back, so that a
# short chain link takes one delay cell where it took two or three buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# CHAIN HOLD
# The functional SDC holds scan_en low, so the chains' shift paths get their hold repair under the shift
# SDC first. Port budgets count from the mean clock arrival, which exists only once the tree is built, so
# both SDCs are read again here.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(SHIFT_SDC)
estimate_parasitics -placement
set hold_options [expr {[env_var_exists_and_non_empty HOLD_REPAIR_OPTIONS] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options

# The delay cells are barred again before the functional repair. Its sizing took them for small buffers
# and made delay cells of 281 of the slice's 544 input buffers, on the paths that the hold repair had
# just padded, which cost those paths setup and left their hold cells far over the margin (runs/23).
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# FUNCTIONAL REPAIR
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper {*}$hold_options
detailed_placement
check_placement -verbose
