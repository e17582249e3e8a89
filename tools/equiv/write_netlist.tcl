# NETLIST OF A STAGE
read_db $::env(DATABASE)

# Taps, fillers and decaps have no signal pins and no Liberty function, so they are left out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_terms [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {[llength $signal_terms] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

# COPY WITHOUT SCAN OUTPUTS
# The RTL ties scan_out low and the chains drive it in layout, so the check compares a copy without it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    # The flow keeps the scan port nets from repair, and a kept net refuses to lose its port.
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_only $::env(CHECK_NETLIST)
