# PORT REGISTERS
# Released after global placement, so that sizing and legalizing may move them by a few sites.
set block [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/port_registers.txt]
foreach name [split [string trim [read $record]] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
close $record

source $::env(PROJECT_DIR)/flow/fbc_top/scan_stitch.tcl
