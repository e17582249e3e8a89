#!/bin/sh
# openroad takes no script arguments, so the shell passes them on in CHECK_ARGV \
CHECK_ARGV="$*" exec openroad -no_splash -exit "$0"

# ARGUMENTS
set options {
  level {} def {} floorplan_def {} lef {} config {} max_layer {} chains {} chain_count {} max_chain 1000
  pins {} keepoff {} below {} orient {} aspect {} utilization 63 max_channel 12
  partitions fbc_slice,fbc_enc sensor fbc_tsense sensor_x 0.55 sensor_y 0.40 sensor_keepout 6
}
set repeated {lef pins orient}
set words [split [string trim $::env(CHECK_ARGV)]]
set words [lsearch -all -inline -not -exact $words {}]
set given {}
for {set index 0} {$index < [llength $words]} {incr index 2} {
  set name [string range [lindex $words $index] 1 end]
  if {![dict exists $options $name] || $index + 1 >= [llength $words]} {
    puts "FAIL unknown or incomplete argument [lindex $words $index]"
    puts "CHECK floorplan FAIL bad arguments"
    exit 1
  }
  set value [lindex $words [expr {$index + 1}]]
  if {$name in $repeated} {
    dict lappend given $name $value
  } else {
    dict set given $name $value
  }
}
set options [dict merge $options $given]
dict with options {}
set partitions [split $partitions ,]

set failures 0
set summary {}
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc give_up {message} {
  puts "FAIL $message"
  puts "CHECK floorplan_$::level FAIL could not run"
  exit 1
}

if {$level ni {slice enc top}} {
  give_up "-level must be slice, enc or top"
}
foreach required {def lef config max_layer chains chain_count} {
  if {[set $required] eq {}} {
    give_up "-$required is required"
  }
}
foreach path [concat $def $floorplan_def $lef $config $chains] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

foreach path $lef {
  if {[catch {read_lef $path} message]} {
    give_up "cannot read $path: $message"
  }
}
set db [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

# STARTING UTILIZATION
# Standard cells without the physical-only ones (taps, end caps, fillers) over the core less the macros and
# their halos, on the floorplan before placement adds buffers. The halo is the one in which the flow cuts
# the rows. A figure meets the target when it lies within one row of it, where one row is the change in
# utilization that one more row across the core would make.
proc config_value {path name} {
  set value {}
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
  foreach line $lines {
    if {[regexp {^\s*-?include\s+(\S+)} $line -> included]} {
      set included [string map [list {$(PROJECT_DIR)} $project] $included]
      if {[file readable $included]} {
        set found [config_value $included $name]
        if {$found ne {}} {
          set value $found
        }
      }
    } elseif {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*\\S)" $line -> found]} {
      set value $found
    }
  }
  return $value
}

# Area of the union of boxes, clipped to a box, in square dbu
proc union_area {boxes clip} {
  lassign $clip left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
    lappend ys [expr {max($bottom, min($top, $y0))}] [expr {max($bottom, min($top, $y1))}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box u0 v0 u1 v1
        if {$u0 <= $x0 && $u1 >= $x1 && $v0 <= $y0 && $v1 >= $y1} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

if {$level ne "top"} {
  if {$floorplan_def eq {}} {
    give_up "-floorplan_def is required for a partition"
  }
  if {[catch {read_def $floorplan_def} message]} {
    give_up "cannot read $floorplan_def: $message"
  }
  set halo {}
  foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set value [config_value $config $name]
    if {![string is double -strict $value]} {
      give_up "$config and its includes set no $name"
    }
    lappend halo [expr {round($value * $dbu)}]
  }
  lassign $halo halo_x halo_y

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    give_up "$floorplan_def has no rows"
  }
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set cells 0.0
  set counted 0
  set physical 0
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      incr physical
    } else {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
      incr counted
    }
  }
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set free [expr {double([$core dx]) * [$core dy] - [union_area $blocked $core_box]}]
  if {$counted == 0 || $free <= 0} {
    give_up "$floorplan_def has no standard cells or no free core"
  }
  set row [expr {double([$core dx]) * $row_height}]
  set start [expr {100.0 * $cells / $free}]
  set one_row [expr {$start - 100.0 * $cells / ($free + $row)}]
  set message [format "starting utilization %.2f%% (%d cells, %d physical-only left out, %.1f um2 free beside\
    %d macros), target %g%%, one row %.2f%%" $start $counted $physical [expr {$free / $dbu / $dbu}] \
    [llength $blocked] $utilization $one_row]
  if {abs($start - $utilization) > $one_row} {
    fail $message
  } else {
    pass $message
  }
  lappend summary [format "utilization %.2f%%" $start]
  odb::dbChip_destroy [$db getChip]
}

# PLACED LAYOUT
if {[catch {read_def $def} message]} {
  give_up "cannot read $def: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set rows [$block getRows]
if {[llength $rows] == 0} {
  give_up "$def has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [expr {[$site getWidth] / $dbu}]
set site_height [expr {[$site getHeight] / $dbu}]
puts [format "die %.3f x %.3f um, site %.3f x %.3f um, %d instances" \
  $die_width $die_height $site_width $site_height [llength [$block getInsts]]]

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# DIE ASPECT
if {$aspect ne {}} {
  lassign [split $aspect :] aspect_width aspect_height
  set ratio [expr {$die_width / $die_height}]
  set error [expr {abs($ratio / ($aspect_width / double($aspect_height)) - 1)}]
  set message [format "die aspect %.4f against %s, off by %.2f%%, limit 1%%" $ratio $aspect [expr {100 * $error}]]
  if {$error > 0.01} {
    fail $message
  } else {
    pass $message
  }
} elseif {$level eq "top"} {
  give_up "-aspect is required at the top"
}

# CHANNELS BETWEEN PARTITIONS
# Each partition faces its nearest neighbour above it and its nearest neighbour to its east across a
# channel, and every such channel is judged.
proc nearest_partition {inst placed axis} {
  lassign [box_of $inst] x0 y0 x1 y1
  set nearest {}
  foreach other $placed {
    if {$other eq $inst} continue
    lassign [box_of $other] u0 v0 u1 v1
    if {$axis eq "y"} {
      if {min($x1, $u1) - max($x0, $u0) <= 0 || $v0 < $y0} continue
      set gap [expr {$v0 - $y1}]
    } else {
      if {min($y1, $v1) - max($y0, $v0) <= 0 || $u0 < $x0} continue
      set gap [expr {$u0 - $x1}]
    }
    if {$nearest eq {} || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $other]
    }
  }
  return $nearest
}

if {$level eq "top"} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend placed $inst
    }
  }
  if {[llength $placed] < 2} {
    give_up "fewer than two partitions ($partitions) in $def"
  }
  set widest 0.0
  foreach axis {y x} {
    foreach inst $placed {
      set nearest [nearest_partition $inst $placed $axis]
      if {$nearest eq {}} continue
      lassign $nearest gap other
      set gap [expr {$gap / double($dbu)}]
      set widest [expr {max($widest, $gap)}]
      set message [format "channel %s to %s %.3f um, limit %g um" [$inst getName] [$other getName] $gap $max_channel]
      if {$gap > $max_channel || $gap < 0} {
        fail $message
      } else {
        pass $message
      }
    }
  }
  lappend summary [format "widest channel %.1f um" $widest]
}

# SENSOR POSITION AND KEEP-OUT
if {$level eq "top"} {
  set sensors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sensor} {
      lappend sensors $inst
    }
  }
  if {[llength $sensors] != 1} {
    give_up "expected one $sensor instance, found [llength $sensors]"
  }
  set sensor_inst [lindex $sensors 0]
  lassign [box_of $sensor_inst] s0 t0 s1 t1
  set x [expr {($s0 - [$die xMin]) / $dbu}]
  set y [expr {($t0 - [$die yMin]) / $dbu}]
  set target_x [expr {$sensor_x * $die_width}]
  set target_y [expr {$sensor_y * $die_height}]
  set message [format "sensor lower left %.3f %.3f um, target %.3f %.3f um, tolerance %.3f %.3f um" \
    $x $y $target_x $target_y $site_width $site_height]
  if {abs($x - $target_x) > $site_width + 1e-6 || abs($y - $target_y) > $site_height + 1e-6} {
    fail $message
  } else {
    pass $message
  }

  set margin [expr {round($sensor_keepout * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $sensor_inst} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $s1 + $margin && $x1 > $s0 - $margin && $y0 < $t1 + $margin && $y1 > $t0 - $margin} {
      lappend intruders [$inst getName]
    }
  }
  set message "[llength $intruders] instances within $sensor_keepout um of the sensor"
  if {[llength $intruders] > 0} {
    fail "$message: [lrange $intruders 0 4]"
  } else {
    pass $message
  }
  lappend summary [format "sensor at %.3f %.3f" $x $y]
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

if {[llength $pins] == 0} {
  give_up "no -pins rules"
}
set rules {}
foreach rule $pins {
  lassign [split $rule =] pattern side
  if {$side ni {north south east west}} {
    give_up "bad pin rule $rule"
  }
  lappend rules [list $pattern $side]
}
set rule_use [dict create]
set signal_pins {}
set wrong_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend signal_pins $bterm
  set boxes 0
  foreach bpin [$bterm getBPins] {
    incr boxes [llength [$bpin getBoxes]]
  }
  if {$boxes == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set wanted {}
  foreach rule $rules {
    lassign $rule pattern side
    if {[string match $pattern $name]} {
      set wanted $side
      dict incr rule_use $pattern
      break
    }
  }
  set sides [pin_side $bterm]
  if {$wanted eq {}} {
    lappend wrong_side "$name has no side rule"
  } elseif {$sides ne $wanted} {
    lappend wrong_side "$name on [expr {$sides eq {} ? {no edge} : $sides}], not $wanted"
  }
}
if {[llength $signal_pins] == 0} {
  give_up "no signal pins in $def"
}
foreach rule $rules {
  set pattern [lindex $rule 0]
  if {![dict exists $rule_use $pattern]} {
    lappend wrong_side "rule $pattern matches no pin"
  }
}
set message "[llength $signal_pins] signal pins against [llength $rules] side rules, [llength $wrong_side] wrong"
if {[llength $wrong_side] > 0} {
  fail "$message: [lrange $wrong_side 0 5]"
} else {
  pass $message
}

# Pins kept off the part of an edge that faces the sensor
if {$keepoff ne {}} {
  lassign [split $keepoff :,] side low high
  set low_dbu [expr {round($low * $dbu)}]
  set high_dbu [expr {round($high * $dbu)}]
  set inside {}
  foreach bterm $signal_pins {
    if {$side ni [pin_side $bterm]} continue
    set box [$bterm getBBox]
    if {$side in {east west}} {
      set lo [$box yMin]
      set hi [$box yMax]
    } else {
      set lo [$box xMin]
      set hi [$box xMax]
    }
    if {$lo < $high_dbu && $hi > $low_dbu} {
      lappend inside [$bterm getName]
    }
  }
  set message "[llength $inside] pins on the $side edge between $low and $high um"
  if {[llength $inside] > 0} {
    fail "$message: [lrange $inside 0 5]"
  } else {
    pass $message
  }
} elseif {$level eq "slice"} {
  give_up "-keepoff is required for the slice"
}

# One group of pins below another on the same edge
if {$below ne {}} {
  lassign [split $below ,] lower_pattern upper_pattern
  set lower_top {}
  set upper_bottom {}
  foreach bterm $signal_pins {
    set box [$bterm getBBox]
    if {[string match $lower_pattern [$bterm getName]]} {
      set lower_top [expr {$lower_top eq {} ? [$box yMax] : max($lower_top, [$box yMax])}]
    } elseif {[string match $upper_pattern [$bterm getName]]} {
      set upper_bottom [expr {$upper_bottom eq {} ? [$box yMin] : min($upper_bottom, [$box yMin])}]
    }
  }
  if {$lower_top eq {} || $upper_bottom eq {}} {
    fail "no pins for $below"
  } elseif {$lower_top >= $upper_bottom} {
    fail "$lower_pattern pins reach [um $lower_top] um, above $upper_pattern pins from [um $upper_bottom] um"
  } else {
    pass "$lower_pattern pins end at [um $lower_top] um, below $upper_pattern pins from [um $upper_bottom] um"
  }
}

# MACRO ORIENTATION
set allowed [dict create]
foreach rule $orient {
  lassign [split $rule =] master orientations
  dict set allowed $master [split $orientations ,]
}
set macros 0
set rule_use [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set name [$master getName]
  if {![dict exists $allowed $name]} {
    fail "macro [$inst getName] ($name) has no orientation rule"
    continue
  }
  dict incr rule_use $name
  set orientation [$inst getOrient]
  if {$orientation ni [dict get $allowed $name]} {
    fail "macro [$inst getName] ($name) in $orientation, allowed [dict get $allowed $name]"
  }
}
foreach name [dict keys $allowed] {
  if {![dict exists $rule_use $name]} {
    fail "orientation rule for $name matches no macro"
  }
}
if {$macros == 0} {
  fail "no macros in $def"
} else {
  pass "$macros macros checked for orientation"
}

# ROUTING LAYERS
set tech [$db getTech]
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    give_up "$name is not a routing layer"
  }
  $layer getRoutingLevel
}
set limit_level [routing_level $max_layer]

set setting {}
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> value]} {
    set setting $value
  }
}
close $handle
if {$setting eq {}} {
  fail "$config sets no MAX_ROUTING_LAYER"
} elseif {[routing_level $setting] > $limit_level} {
  fail "$config routes up to $setting, above $max_layer"
} else {
  pass "$config routes up to $setting, limit $max_layer"
}

# Pins, then the wires of a routed layout
set highest 0
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$highest > $limit_level} {
  fail "signal pins reach routing level $highest, above $max_layer"
}

# Routed signal wires are read from the DEF text, since the database's wires decode only in C++.
set wire_layers [dict create]
set handle [open $def]
set section {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set section nets
    continue
  }
  if {[regexp {^\s*END\s+NETS} $line]} break
  if {$section ne "nets"} continue
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
    dict incr wire_layers $layer
  }
  foreach token [regexp -all -inline {\)\s+(\S+)} $line] {
    set via [lindex $token 1]
    if {[string match {[(*;+]*} $via] || [string is double $via]} continue
    set via_object [$block findVia $via]
    if {$via_object eq "NULL"} {
      set via_object [$tech findVia $via]
    }
    if {$via_object ne "NULL"} {
      dict incr wire_layers [[$via_object getTopLayer] getName]
    }
  }
}
close $handle
if {[dict size $wire_layers] == 0} {
  puts "note $def holds no routed signal wires"
} else {
  set over {}
  dict for {layer count} $wire_layers {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} {
      fail "unknown layer $layer in the routed nets"
    } elseif {[$object getType] eq "ROUTING" && [$object getRoutingLevel] > $limit_level} {
      lappend over "$layer ($count)"
    }
  }
  if {[llength $over] > 0} {
    fail "signal wires above $max_layer: $over"
  } else {
    pass "signal wires on [lsort [dict keys $wire_layers]]"
  }
}
lappend summary "layers to $setting"

# SCAN CHAINS
proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}
proc is_repeater {master} {
  expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [$master findMTerm A] ne "NULL" &&
        [$master findMTerm Y] ne "NULL"}
}
proc clean {name} {
  string map {\\ {}} $name
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

# Scan inputs and scan outputs reached from a net through repeaters
proc chain_successors {net} {
  set found {}
  set visited [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [is_repeater $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set handle [open $chains]
set header [gets $handle]
if {[split $header "\t"] ne {chain clock flops first last}} {
  close $handle
  give_up "$chains: unexpected header '$header'"
}
set listed {}
set number 1
while {[gets $handle line] >= 0} {
  incr number
  if {[string trim $line] eq {}} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] ||
      ![string is integer -strict [lindex $fields 2]]} {
    close $handle
    give_up "$chains:$number: unreadable line '$line'"
  }
  lappend listed $fields
}
close $handle
if {[llength $listed] != $chain_count} {
  fail "$chains lists [llength $listed] chains, expected $chain_count"
} else {
  pass "$chains lists $chain_count chains"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  fail "no scan flops in $def"
}

set longest 0
set traced_total 0
foreach entry $listed {
  lassign $entry chain clock flops first last
  set longest [expr {max($longest, $flops)}]
  if {$flops > $max_chain} {
    fail "chain $chain holds $flops flops, limit $max_chain"
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "chain $chain: no port scan_in\[$chain\]"
    continue
  }

  # Walk from scan_in to scan_out, one scan input at a time
  set traced {}
  set clocks [dict create]
  set net [$port getNet]
  set end {}
  while 1 {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set end "broken after [llength $traced] flops: [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    lappend traced $object
    if {[llength $traced] > $scan_flops} {
      set end "loop"
      break
    }
    dict incr clocks [clock_root [$object findITerm CLK]]
    set net [[$object findITerm QN] getNet]
  }
  incr traced_total [llength $traced]
  set problems {}
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "ends at $end"
  }
  if {[llength $traced] != $flops} {
    lappend problems "[llength $traced] flops traced, $flops listed"
  }
  if {[llength $traced] > 0 && ([clean [[lindex $traced 0] getName]] ne [clean $first] ||
                                [clean [[lindex $traced end] getName]] ne [clean $last])} {
    lappend problems "first or last flop differs from the list"
  }
  if {[dict keys $clocks] ne [list $clock]} {
    lappend problems "clocks [dict keys $clocks], listed $clock"
  }
  if {[llength $problems] > 0} {
    fail "chain $chain ([llength $traced] flops on $clock): [join $problems {, }]"
  }
}
set message "$traced_total of $scan_flops scan flops on [llength $listed] chains, longest $longest, limit $max_chain"
if {$traced_total != $scan_flops} {
  fail $message
} else {
  pass $message
}
lappend summary "[llength $listed] chains up to $longest flops"

# VERDICT
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts "CHECK floorplan_$level $verdict [join $summary {, }], $failures failures"
exit [expr {$failures > 0}]
