# LAYOUT
foreach lef $::env(TOP_IR_LEFS) { read_lef $lef }
read_def $::env(TOP_IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(TOP_IR_OHMS) {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} { error "no layer $layer" }
  $found setResistance $ohms
}

# FEED
# The grid is fed at the bump points alone, so the block's supply pins are taken off.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER
# The power report's names are plain, the layout's keep the escapes of bus bits.
set names [dict create]
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] [$inst getName] }
set count 0
set handle [open $::env(TOP_IR_WORK)/power.txt]
while {[gets $handle line] >= 0} {
  lassign $line name watts
  if {![dict exists $names $name]} { error "no instance $name in the layout" }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  incr count
}
close $handle
puts "power of $count instances"

# SOLVE
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(TOP_IR_WORK)/$net_name.sources.txt \
    -voltage_file $::env(TOP_IR_WORK)/$net_name.voltage.csv
}
puts "TOP_IR DONE"
