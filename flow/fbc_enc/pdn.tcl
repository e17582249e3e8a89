source $::env(PROJECT_DIR)/flow/common/geometry.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The grid ends on M6, the encoder's top layer. The top reaches these straps with via stacks from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set straps [m5_straps]
add_pdn_stripe -grid core -layer M5 -width [dict get $straps width] -spacing [dict get $straps spacing] \
  -pitch [dict get $straps pitch] -offset [dict get $straps offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.008
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# Their supply pins run east-west on M4, so M5 straps cross them. Each draws about 10 mW through 8.4 um of
# width, so it gets pairs of its own at 0.864 um, joined to the M6 straps above. With no halo the core
# straps run on to the macros' edges, and the rows beside the macros keep their stacks.
# The straps keep the core's 0.12 um width. On a 0.216 um strap the generated via takes the whole 0.096 um
# height of the pin for its M4 box, an even multiple of the M4 width that the deck flags (M4.W.3).
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.864 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
