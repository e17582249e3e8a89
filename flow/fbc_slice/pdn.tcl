source $::env(PROJECT_DIR)/flow/common/geometry.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The grid ends on M5, the slice's top layer. The top reaches these straps with via stacks from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set straps [m5_straps]
add_pdn_stripe -grid core -layer M5 -width [dict get $straps width] -spacing [dict get $straps spacing] \
  -pitch [dict get $straps pitch] -offset [dict get $straps offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# REGISTER FILES
# Their supply pins run east-west on M4, so the M5 straps cross them. More straps are added over them
# once the grid is built (register_file_straps.tcl).
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid register_files -layers {M4 M5}
