source $::env(PROJECT_DIR)/flow/common/geometry.tcl
source $::env(PDN_RAIL_ENDS)

proc m5_boxes {net} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
foreach net {VDD VSS} {
  set core_boxes($net) [m5_boxes [$block findNet $net]]
}

# REGISTER FILE STRAPS
# The core straps cross each register file only every 2.88 um, and its M4 rails run up to 2.7 um past
# the outer ones. Two more pairs go between each two core pairs, at thirds of the pitch, so that the
# rails are fed every 0.96 um. They are added to the finished grid, which keeps the core straps across
# the macros and the net in one piece.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name finished -existing
set straps [m5_straps]
set pitch [dict get $straps pitch]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeregfile_64x64}} continue
  set x [expr {double([[$inst getBBox] xMin]) / $dbu}]

  # The grid's instance patterns do not match the escaped brackets in the names, so each run of other
  # characters is matched by a wildcard.
  set pattern "^[regsub -all {[^A-Za-z0-9_]+} [$inst getName] {.+}]\$"
  set grid register_file_[incr count]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $pattern
  foreach third {1 2} {
    set offset [expr {fmod([dict get $straps offset] + $third * $pitch / 3 - $x, $pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $pitch}]
    }
    add_pdn_stripe -grid $grid -layer M5 -width [dict get $straps width] -spacing [dict get $straps spacing] \
      -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
}
pdngen

# PINS
# The slice has no layer above M5 to tie the new straps to, so they become pins like the core straps,
# and the top joins them to its M8 straps with the same via stacks.
set layer [[[ord::get_db] getTech] findLayer M5]
set added 0
foreach net {VDD VSS} {
  set pin [lindex [[lindex [[$block findNet $net] getBTerms] 0] getBPins] 0]
  foreach box [m5_boxes [$block findNet $net]] {
    if {$box in $core_boxes($net)} continue
    odb::dbBox_create $pin $layer {*}$box
    incr added
  }
}
puts "Register file strap pins: $added"
if {$added == 0} {
  error "register file straps: no strap was added"
}
