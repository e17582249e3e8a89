# DIE AND CORE
source $::env(PROJECT_DIR)/flow/common/geometry.tcl
set geometry [chip_geometry]
report_geometry $geometry

switch $::env(DESIGN_NAME) {
  fbc_slice { lassign [dict get $geometry slice] width height }
  fbc_enc { lassign [dict get $geometry encoder] width height }
  default { lassign [dict get $geometry die] width height }
}
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
