# SCAN FLOPS
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and flavour. The kit's scan flops have no
# reset pin, so flops with an asynchronous reset stay as they are and stay off the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan flops: $swapped swapped in"
