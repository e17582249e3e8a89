# LAYOUT PICTURE
# Cells, macros and pins, without the supply straps that would cover them.
foreach lef [concat $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
