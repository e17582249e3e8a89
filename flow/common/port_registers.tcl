# PORT REGISTERS
# Every port is registered next to its pin, since the port budgets leave no time for a wire across the
# block. Ahead of global placement each register that a port feeds, or that feeds a port, through at
# most two buffers or inverters, is set on the nearest free sites inside the pin's edge and held there,
# so that the placer builds the rest around it. After global placement they are released for sizing and
# legalizing. Ports that reach logic before any register are listed, since they have none to place.

# The flow sources this file inside a procedure, so what the procedures below share is declared global.
global block dbu die site row_height rows taken row_ys first_row patterns
set patterns {}
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The registers behind a port: those that an input feeds, or the one that drives an output, through
# repeaters. An output may also pass one two-input gate, as valid and ready outputs are forced low in
# reset ahead of their register. Constant outputs give the word "constant".
proc port_registers {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set terms {}
    foreach term [$net getITerms] {
      if {$input ? [$term isInputSignal] : [$term isOutputSignal]} {
        lappend terms $term
      }
    }
    if {$input} {
      set registers [input_registers $terms]
      if {[llength $registers] > 0} {
        return $registers
      }
    } elseif {[llength $terms] == 1} {
      set driver [[lindex $terms 0] getInst]
      set master [[$driver getMaster] getName]
      if {[is_register $driver]} {
        return [list $driver]
      }
      if {[string match TIE* $master]} {
        return constant
      }
      if {[regexp {^(AND|OR|NAND|NOR)2} $master]} {
        foreach pin {A B} {
          set source [[$driver findITerm $pin] getNet]
          if {$source eq "NULL"} continue
          set from [net_driver $source]
          if {$from ne "NULL" && [is_register [$from getInst]] && [llength [$source getITerms]] == 2} {
            return [list [$from getInst]]
          }
        }
      }
    }
    if {[llength $terms] != 1 || ![is_repeater [[lindex $terms 0] getInst]]} {
      return {}
    }
    set net [[[lindex $terms 0] getInst] findITerm [expr {$input ? "Y" : "A"}]]
    set net [$net getNet]
  }
  return {}
}

# Registers that input pins load, directly or behind up to two small gates, such as the multiplexers of
# an enable or a skid buffer
proc input_registers {terms {gates 2}} {
  set registers {}
  foreach term $terms {
    set inst [$term getInst]
    if {[is_register $inst]} {
      if {[[$term getMTerm] getName] ne "D"} {
        return {}
      }
      lappend registers $inst
      continue
    }
    if {$gates == 0 || [is_repeater $inst] || [llength [$inst getITerms]] > 8} {
      return {}
    }
    set loads {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        foreach load [[$pin getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    set behind [input_registers $loads [expr {$gates - 1}]]
    if {[llength $behind] == 0} {
      return {}
    }
    lappend registers {*}$behind
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] > 4} {
    return {}
  }
  return $registers
}

proc is_clock_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}

# FREE SITES
# Rows by height, and the spans that macros with their halo, taps and end caps already take.
set rows {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
  dict set taken [$box yMin] {}
}
set row_ys [lsort -integer [dict keys $rows]]
set first_row [lindex $row_ys 0]

proc occupy {y x_low x_high} {
  global taken
  if {[dict exists $taken $y]} {
    dict lappend taken $y [list $x_low $x_high]
  }
}

set halo [expr {round(2.16 * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  set low [expr {$first_row + (([$box yMin] - $margin - $first_row) / $row_height) * $row_height}]
  for {set y $low} {$y < [$box yMax] + $margin} {incr y $row_height} {
    occupy $y [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
  }
}

proc is_free {y x_low x_high} {
  global taken rows
  set inside 0
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if {$x_low >= [$box xMin] && $x_high <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$x_low < $high && $x_high > $low} {
      return 0
    }
  }
  return 1
}

# Nearest free place inside the edge, for a pin at (x, y). Places are tried by their distance from the pin,
# counted along and across the edge alike, within 60 rows or cell widths.
proc search_pattern {edge width} {
  global row_height
  set steps {}
  for {set across 0} {$across < 60} {incr across} {
    for {set along -60} {$along <= 60} {incr along} {
      if {$edge in {top bottom}} {
        lappend steps [list [expr {$across * $row_height + abs($along) * $width}] $across $along]
      } else {
        lappend steps [list [expr {$across * $width + abs($along) * $row_height}] $across $along]
      }
    }
  }
  lsort -integer -index 0 $steps
}

proc place_near {inst x y edge} {
  global rows row_ys site die row_height first_row patterns
  set width [[$inst getMaster] getWidth]
  if {![dict exists $patterns $edge,$width]} {
    dict set patterns $edge,$width [search_pattern $edge $width]
  }
  set pin_row [expr {$first_row + (($y - $first_row) / $row_height) * $row_height}]
  foreach step [dict get $patterns $edge,$width] {
    lassign $step cost across along
    switch $edge {
      bottom { set row_y [expr {[lindex $row_ys 0] + $across * $row_height}]; set x_low [expr {$x - $width / 2 + $along * $width}] }
      top { set row_y [expr {[lindex $row_ys end] - $across * $row_height}]; set x_low [expr {$x - $width / 2 + $along * $width}] }
      left { set row_y [expr {$pin_row + $along * $row_height}]; set x_low [expr {[$die xMin] + $across * $width}] }
      right { set row_y [expr {$pin_row + $along * $row_height}]; set x_low [expr {[$die xMax] - ($across + 1) * $width}] }
    }
    if {![dict exists $rows $row_y]} continue
    set x_low [expr {[$die xMin] + (($x_low - [$die xMin]) / $site) * $site}]
    set x_high [expr {$x_low + $width}]
    if {![is_free $row_y $x_low $x_high]} continue
    set row [lindex [dict get $rows $row_y] 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_low $row_y
    $inst setPlacementStatus FIRM
    occupy $row_y $x_low $x_high
    return 1
  }
  return 0
}

# PLACE
set placed {}
set unregistered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} continue
  if {[is_clock_port $bterm]} continue
  set registers [port_registers $bterm]
  if {$registers eq "constant"} continue
  if {[llength $registers] == 0} {
    lappend unregistered [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  foreach inst $registers {
    if {$inst in $placed} continue
    if {[place_near $inst $x $y $edge]} {
      lappend placed $inst
    }
  }
}

set record [open $::env(RESULTS_DIR)/port_registers.txt w]
foreach inst $placed {
  puts $record [$inst getName]
}
close $record
puts "Port registers: [llength $placed] set beside their pins"
puts "Ports without a register next to the pin: [llength $unregistered]"
foreach name [lsort -dictionary $unregistered] {
  puts "  $name"
}
