#!/bin/sh
# openroad takes no script arguments, so the shell passes them on in CASES_OUT and CASES_LEVEL \
CASES_OUT="$1" CASES_LEVEL="$2" exec openroad -no_splash -exit "$0"

set here [file dirname [file normalize [info script]]]
set out $::env(CASES_OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $here/../../../views/tsense/fbc_tsense.lef
read_lef $here/fbc_slice_abstract.lef

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc put {name x y {orientation R0}} {
  place_inst -name $name -location [list [snap $x 0.054] [snap $y 0.27]] -orientation $orientation -status PLACED
}
proc pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.072 0.072} -force_to_die_boundary
}
proc inst {name} { [ord::get_db_block] findInst $name }
proc add_cells {master prefix first last} {
  for {set index $first} {$index <= $last} {incr index} {
    odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $prefix$index
  }
}
proc remove_cells {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
proc net {name} { [ord::get_db_block] findNet $name }
proc chain_list {path lines} {
  set handle [open $path w]
  puts $handle "chain\tclock\tflops\tfirst\tlast"
  foreach line $lines {
    puts $handle [join $line "\t"]
  }
  close $handle
}

# A copy of the slice with one net routed on the given wires
proc route_q0 {path wires} {
  set handle [open $::out/slice.def]
  set text [read $handle]
  close $handle
  set net {( u_flop0 QN ) + USE SIGNAL}
  set handle [open $path w]
  puts -nonewline $handle [string map [list $net "$net\n      + ROUTED $wires"] $text]
  close $handle
}

# SLICE
proc slice_cases {} {
  global out here platform
  read_verilog $here/slice.v
  link_design fbc_slice
  initialize_floorplan -die_area {0 0 60 40} -core_area {0 0 60 40} -site asap7sc7p5t
  put u_mem 2.0 4.05
  source $platform/openRoad/make_tracks.tcl

  # Unplaced flops bring the cells to 63.1% of the 2,001.9 um2 that the macro and its 2 um halo leave,
  # where one row is worth 0.5%. The taps would add 0.58% if they were counted.
  add_cells DFFHQNx1_ASAP7_75t_R u_pad 1 4325
  add_cells TAPCELL_ASAP7_75t_R u_tap 1 400
  write_def $out/slice_floorplan.def

  # Two rows over and two rows under
  add_cells DFFHQNx1_ASAP7_75t_R u_pad 4326 4400
  write_def $out/slice_floorplan_full.def
  remove_cells u_pad
  add_cells DFFHQNx1_ASAP7_75t_R u_pad 1 4250
  write_def $out/slice_floorplan_sparse.def
  remove_cells u_pad
  remove_cells u_tap

  put u_clk_buffer 30 10.8
  put u_flop0 20 10.8
  put u_flop1 24 10.8
  put u_out_buffer 40 10.8
  put u_flop2 20 30.24
  put u_flop3 24 30.24
  put u_ret 40 30.24

  # Pins on the east edge, clear of the sensor span from 15 to 30 um
  set y 2.0
  foreach name {clk scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1] rd_valid ret_valid} {
    pin $name M4 60 $y
    set y [expr {$y + 1.0}]
  }
  write_def $out/slice.def
  chain_list $out/slice_chains.tsv {{0 clk 2 u_flop0 u_flop1} {1 clk 2 u_flop2 u_flop3}}
  chain_list $out/slice_chains_missing.tsv {{0 clk 2 u_flop0 u_flop1}}
  chain_list $out/slice_chains_long.tsv {{0 clk 1200 u_flop0 u_flop1} {1 clk 2 u_flop2 u_flop3}}

  # A routed net, within the slice's layers and above them
  route_q0 $out/slice_routed.def {M2 ( 20500 10935 ) ( 24500 * ) VIA23 NEW M3 ( 24500 10935 ) ( * 12000 ) VIA34 NEW M4 ( 24500 12000 ) ( 26000 * ) VIA45}
  route_q0 $out/slice_routed_m6.def {M2 ( 20500 10935 ) ( 24500 * ) NEW M6 ( 24500 10935 ) ( 30000 * )}

  # Bad copies of the slice
  pin rd_valid M4 0 9.0
  write_def $out/slice_pin_west.def
  pin rd_valid M4 60 20.0
  write_def $out/slice_pin_keepoff.def
  pin rd_valid M4 60 8.0
  [inst u_mem] setOrient R180
  write_def $out/slice_macro_rotated.def
  [inst u_mem] setOrient R0
  [[inst u_flop1] findITerm SI] disconnect
  write_def $out/slice_chain_broken.def
  [[inst u_flop1] findITerm SI] connect [net q0]
}

# TOP
proc top_cases {} {
  global out here platform
  read_verilog $here/top.v
  link_design fbc_top
  initialize_floorplan -die_area {0 0 160 120} -core_area {0 0 160 120} -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # Partitions, sensor, cache and a few cells. One slice stands beside the sensor, since two would face
  # each other across more than 12 um.
  put u_slice0 42 44
  put u_slice1 42 84
  odb::dbInst_destroy [inst u_slice2]
  put u_slice3 92 84 MY
  put u_enc 42 10
  put u_tsense 88 48
  put u_cache 2 20
  put u_flop0 140 100
  put u_flop1 144 100
  put u_out0 140 102.06
  put u_ready 144 102.06
  put u_arvalid 100 5.13
  put u_rready 104 5.13
  put u_ring0 36 110.16
  put u_out1 38 112.05

  # Pins
  pin clk M5 80 120
  pin rst_n M5 81 120
  pin mc_req_valid M5 20 120
  pin mc_req_ready M5 21 120
  pin rec_valid M5 30 120
  pin axi_arvalid M5 20 0
  pin axi_rready M5 21 0
  pin ring_clk M4 0 90
  pin ring_sdi M4 0 91
  pin scan_en M4 0 30
  pin scan_in[0] M4 0 31
  pin scan_in[1] M4 0 32
  pin scan_out[0] M4 0 33
  pin scan_out[1] M4 0 34

  write_def $out/top.def
  chain_list $out/top_chains.tsv {{0 clk 2 u_flop0 u_flop1} {1 ring_clk 1 u_ring0 u_ring0}}

  # Bad copies of the top
  put u_flop1 110 76
  write_def $out/top_keepout.def
  put u_flop1 144 100
  put u_tsense 89 48
  write_def $out/top_sensor_moved.def
  put u_tsense 88 48
  put u_slice1 42 88
  put u_slice3 92 88 MY
  write_def $out/top_channel.def
  put u_slice1 42 84
  put u_slice3 120 84 MY
  write_def $out/top_spine.def
  put u_slice3 92 84 MY
  pin axi_arvalid M5 22 120
  write_def $out/top_pin_north.def
  pin axi_arvalid M5 20 0
  pin scan_en M4 0 95
  write_def $out/top_scan_above_ring.def
  pin scan_en M4 0 30
  set clock_pin [[inst u_flop1] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [net ring_clk]
  write_def $out/top_chain_two_clocks.def
  $clock_pin disconnect
  $clock_pin connect [net clk]
  [ord::get_db_block] setDieArea [odb::Rect taller_die 0 0 160000 124000]
  write_def $out/top_aspect.def
}

# One level a session, because the slice's netlist would otherwise stand in for the top's abstract.
$::env(CASES_LEVEL)_cases
