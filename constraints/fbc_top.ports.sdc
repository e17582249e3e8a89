# NORTH
set mc_inputs [get_ports -filter "direction == input" mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set rec_inputs [get_ports -filter "direction == input" rec_*]
set rec_outputs [get_ports -filter "direction == output" rec_*]

# SOUTH
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

# WEST
set ring_inputs [get_ports {ring_rst_n ring_sdi ring_ld}]
set ring_outputs [get_ports ring_sdo]

# SCAN CHAINS
# The last chain is the ring_clk chain. The others run on clk.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ring_scan_input [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_output [get_ports "scan_out\[$ring_chain\]"]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
