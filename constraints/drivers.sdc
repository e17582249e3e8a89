# PORT DRIVERS
# Abstract views are written with abstract_view set, because the timing model would otherwise count the
# clock port's driver into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
