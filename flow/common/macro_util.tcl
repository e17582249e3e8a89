source $::env(PROJECT_DIR)/flow/common/geometry.tcl

# Instances of one master, by name.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc master_size {inst} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc block_size {} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set die [[ord::get_db_block] getDieArea]
  list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
}
