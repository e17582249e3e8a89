source $::env(PROJECT_DIR)/flow/common/geometry.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 cover the whole die. The top's own rows get M5 straps, joined to M8 by via stacks.
# Cuts between M8 and M9 need a wider pitch than the generator's default to meet the spacing rule, and
# straps wider than 1 um need 1 um between them, so a pair is spaced 1.2 um apart. A stack from M5 to M8
# spans the M8 strap's width on M6 and M7, where M6 may be at most 0.64 um wide across its direction, so
# it takes at most four rows of cuts. The M9 straps, where the bumps land, are the block's supply pins.
# Both carry the partitions' 366 mW, so they are at M8's widest (2 um) and M9 runs at half pitch. M8
# starts 5.4 um up: the generator adds straps of its own in the channels above the encoder and the
# slices, and with this offset they keep the full width and spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set straps [m5_straps]
add_pdn_stripe -grid core -layer M5 -width [dict get $straps width] -spacing [dict get $straps spacing] \
  -pitch [dict get $straps pitch] -offset [dict get $straps offset]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 12.96 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.48 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# CACHE SRAMS
# Their supply pins run east-west on M4, so M5 straps cross them.
define_pdn_grid -name cache -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2 2 2 2}
add_pdn_stripe -grid cache -layer M5 -width 0.216 -spacing 0.192 -pitch 4.32 -offset 1.008
add_pdn_connect -grid cache -layers {M4 M5}
add_pdn_connect -grid cache -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

# SLICES
# The slices' own grid ends in M5 straps, which cross the M8 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fbc_slice
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

# ENCODER AND SENSOR
# Both end on M6 running east-west like M8, so M7 straps over them carry the stacks. The encoder's M7
# straps stand between the top's M5 pairs: an M8 strap crosses the encoder's north edge, and there the
# stacks from both would overlap.
define_pdn_grid -name encoder -voltage_domains CORE -macro -cells fbc_enc
add_pdn_stripe -grid encoder -layer M7 -width 0.544 -spacing 0.288 -pitch 12.96 -offset 7.388
add_pdn_connect -grid encoder -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid encoder -layers {M7 M8}

define_pdn_grid -name sensor -voltage_domains CORE -macro -cells fbc_tsense
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.288 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M7 M8}
