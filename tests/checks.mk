# SELF-TEST OF THE PROJECT'S OWN CHECKS
# Every check runs on its bad cases, which must fail with the named message, and on its good case.
SELFTEST := build/checks/selftest
CASES := tests/cases
CHECK_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(1) pass or fail, $(2) case, $(3) message that a failure must print, $(4) command
expect = $(4) > $(SELFTEST)/$(2).log 2>&1 && status=0 || status=$$?; \
  if { [ $(1) = pass ] && [ $$status -eq 0 ]; } || \
     { [ $(1) = fail ] && [ $$status -ne 0 ] && grep -q -E '$(3)' $(SELFTEST)/$(2).log; }; then \
    echo "ok     $(2), expected to $(1)"; \
  else \
    echo "WRONG  $(2): expected $(1) with '$(3)', exit $$status"; tail -8 $(SELFTEST)/$(2).log; exit 1; \
  fi

top_ir_case = scripts/top_ir.py --config $(CASES)/top_ir/config.toml --power $(CASES)/top_ir/instances.tsv \
  --block fbc_slice=$(CASES)/top_ir/slice_report.json --block fbc_enc=$(CASES)/top_ir/enc_report.json --volts 0.7 \
  --work $(SELFTEST)/top_ir --voltages $(CASES)/top_ir/$(1)

# FLOORPLAN
slice_layout = -lef $(CHECK_LEF)/asap7_tech_1x_201209.lef -lef $(CHECK_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  -lef $(CHECK_LEF)/fakeregfile_64x64.lef -max_layer M5 -chain_count 2 -pins '*=east' -keepoff east:15,30 \
  -orient fakeregfile_64x64=R0,MY
slice_check = scripts/check_floorplan.tcl -level slice $(slice_layout) -def $(SELFTEST)/floorplan/$(1).def \
  -floorplan_def $(SELFTEST)/floorplan/$(2).def -config $(3) -chains $(SELFTEST)/floorplan/$(4).tsv
top_layout = -lef $(CHECK_LEF)/asap7_tech_1x_201209.lef -lef $(CHECK_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  -lef $(CHECK_LEF)/fakeram7_256x256.lef -lef views/tsense/fbc_tsense.lef -lef $(CASES)/floorplan/fbc_slice_abstract.lef \
  -config flow/fbc_top/config.mk -max_layer M7 -chains $(SELFTEST)/floorplan/top_chains.tsv -chain_count 2 -aspect 4:3 \
  -pins 'mc_*=north' -pins 'rec_*=north' -pins clk=north -pins rst_n=north -pins 'axi_*=south' -pins 'ring_*=west' \
  -pins 'scan_*=west' -below 'scan_*,ring_*' -orient fakeram7_256x256=R0,MX -orient fbc_slice=R0,MY \
  -orient fbc_enc=R0 -orient fbc_tsense=R0
top_check = scripts/check_floorplan.tcl -level top $(top_layout) -def $(SELFTEST)/floorplan/$(1).def
slice_config := flow/fbc_slice/config.mk

selftest-floorplan:
	@mkdir -p $(SELFTEST)
	@$(CASES)/floorplan/cases.tcl $(SELFTEST)/floorplan slice > $(SELFTEST)/floorplan_slice_cases.log 2>&1
	@$(CASES)/floorplan/cases.tcl $(SELFTEST)/floorplan top > $(SELFTEST)/floorplan_top_cases.log 2>&1
	@$(call expect,pass,floorplan_slice,,$(call slice_check,slice,slice_floorplan,$(slice_config),slice_chains))
	@$(call expect,pass,floorplan_slice_routed,,$(call slice_check,slice_routed,slice_floorplan,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_full,FAIL starting utilization 64.17,$(call slice_check,slice,slice_floorplan_full,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_sparse,FAIL starting utilization 61.99,$(call slice_check,slice,slice_floorplan_sparse,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_pin_west,rd_valid on west,$(call slice_check,slice_pin_west,slice_floorplan,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_pin_keepoff,1 pins on the east edge between,$(call slice_check,slice_pin_keepoff,slice_floorplan,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_macro_rotated,in R180,$(call slice_check,slice_macro_rotated,slice_floorplan,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_config_m7,routes up to M7,$(call slice_check,slice,slice_floorplan,$(CASES)/floorplan/slice_config_m7.mk,slice_chains))
	@$(call expect,fail,floorplan_slice_routed_m6,signal wires above M5,$(call slice_check,slice_routed_m6,slice_floorplan,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_chain_broken,chain 0 .*broken after 1 flops,$(call slice_check,slice_chain_broken,slice_floorplan,$(slice_config),slice_chains))
	@$(call expect,fail,floorplan_slice_chains_missing,lists 1 chains. expected 2,$(call slice_check,slice,slice_floorplan,$(slice_config),slice_chains_missing))
	@$(call expect,fail,floorplan_slice_chains_long,chain 0 holds 1200 flops,$(call slice_check,slice,slice_floorplan,$(slice_config),slice_chains_long))
	@$(call expect,fail,floorplan_slice_no_file,cannot read,$(call slice_check,slice,slice_floorplan,$(slice_config),no_such_list))
	@$(call expect,pass,floorplan_top,,$(call top_check,top))
	@$(call expect,fail,floorplan_top_keepout,1 instances within 6 um of the sensor,$(call top_check,top_keepout))
	@$(call expect,fail,floorplan_top_sensor_moved,FAIL sensor lower left,$(call top_check,top_sensor_moved))
	@$(call expect,fail,floorplan_top_channel,channel u_slice0 to u_slice1 14,$(call top_check,top_channel))
	@$(call expect,fail,floorplan_top_spine,channel u_slice1 to u_slice3 37.976,$(call top_check,top_spine))
	@$(call expect,fail,floorplan_top_pin_north,axi_arvalid on north,$(call top_check,top_pin_north))
	@$(call expect,fail,floorplan_top_scan_above_ring,scan_\* pins reach,$(call top_check,top_scan_above_ring))
	@$(call expect,fail,floorplan_top_chain_two_clocks,clocks clk ring_clk,$(call top_check,top_chain_two_clocks))
	@$(call expect,fail,floorplan_top_aspect,die aspect 1.2903,$(call top_check,top_aspect))

# FLAT TIMING AND CLOCK TREE
check_libs = $(foreach group,AO_RVT_$(2)_nldm_211120.lib.gz INVBUF_RVT_$(2)_nldm_220122.lib.gz \
  OA_RVT_$(2)_nldm_211120.lib.gz SIMPLE_RVT_$(2)_nldm_211120.lib.gz SEQ_RVT_$(2)_nldm_220123.lib,\
  -$(1)_lib $(CHECK_LIB)/asap7sc7p5t_$(group)) -$(1)_lib $(CHECK_LIB)/fakeregfile_64x64.lib
flat_case = -top fbc_top -netlist $(CASES)/timing/slice.v -netlist $(CASES)/timing/top.v -spef $(CASES)/timing/top.spef \
  -instance_spef u_slice0=$(CASES)/timing/$(1).spef -instance_spef u_slice1=$(CASES)/timing/slice.spef \
  $(call check_libs,slow,SS) $(call check_libs,fast,FF) -sdc $(CASES)/timing/top.sdc

# $(1) parasitics, $(2) constraints; a leaf wire gone far round breaks the limit
clock_slew_case = scripts/clock_slew.tcl -top fbc_slice -netlist $(CASES)/clock_slew/slice.v -spef $(CASES)/clock_slew/$(1).spef \
  $(patsubst -slow_lib,-lib,$(call check_libs,slow,SS)) -sdc $(CASES)/clock_slew/$(2).sdc -corner SS -mode func

sensor_case = -top sensor_top -netlist $(CASES)/timing/sensor.v -spef $(CASES)/timing/$(1).spef \
  $(call check_libs,slow,SS) $(call check_libs,fast,FF) -slow_lib views/tsense/fbc_tsense_ss.lib \
  -fast_lib views/tsense/fbc_tsense_ff.lib -sdc $(CASES)/timing/sensor.sdc -mode func

selftest-timing:
	@mkdir -p $(SELFTEST)
	@$(call expect,pass,flat_timing,,scripts/flat_timing.tcl $(call flat_case,slice) -mode func)
	@$(call expect,fail,flat_timing_memory_unconnected,no path from fakeregfile_64x64,scripts/flat_timing.tcl $(call flat_case,slice) -mode func -memory fakeregfile_64x64)
	@$(call expect,fail,flat_timing_no_memory,no instance of fakeram7_256x256,scripts/flat_timing.tcl $(call flat_case,slice) -mode func -memory fakeram7_256x256)
	@$(call expect,fail,flat_timing_slow_path,FAIL setup at slow,scripts/flat_timing.tcl $(call flat_case,slice_slow_path) -mode func)
	@$(call expect,fail,flat_timing_no_partition_spef,no -instance_spef for partition u_slice1,scripts/flat_timing.tcl $(subst -instance_spef u_slice1=$(CASES)/timing/slice.spef,,$(call flat_case,slice)) -mode func)
	@$(call expect,pass,flat_timing_sensor,,scripts/flat_timing.tcl $(call sensor_case,sensor) -sensor u_tsense)
	@$(call expect,fail,flat_timing_sensor_slow_select,FAIL setup at slow on u_tsense/ts_cs_n,scripts/flat_timing.tcl $(call sensor_case,sensor_slow_select) -sensor u_tsense)
	@$(call expect,fail,flat_timing_no_sensor,no sensor instance u_sensor,scripts/flat_timing.tcl $(call sensor_case,sensor) -sensor u_sensor)
	@$(call expect,pass,clock_tree,,scripts/clock_tree.tcl $(call flat_case,slice))
	@$(call expect,fail,clock_tree_slow_clock,FAIL insertion delay .* at slow,scripts/clock_tree.tcl $(call flat_case,slice_slow_clock))
	@$(call expect,pass,clock_slew,,$(call clock_slew_case,slice,slice))
	@$(call expect,fail,clock_slew_long_leaf,FAIL 2 pins over 60 ps at SS,$(call clock_slew_case,slice_long_leaf,slice))
	@$(call expect,fail,clock_slew_no_limit,set no slew limit on clock paths,$(call clock_slew_case,slice,no_limit))

# HAND-OFF
# A small hand-off folder is written from the flat timing case and compared with that case's flat figures.
handoff_case = scripts/check_handoff.tcl -handoff $(SELFTEST)/handoff_$(1) -mode func -figures $(SELFTEST)/handoff_$(2).txt \
  -tolerance 1.0 $(call check_libs,slow,SS) $(call check_libs,fast,FF)

selftest-handoff:
	@mkdir -p $(SELFTEST)
	@$(CASES)/handoff/build_case.sh $(SELFTEST)/handoff_good
	@$(CASES)/handoff/build_case.sh $(SELFTEST)/handoff_missing fbc_slice/fbc_slice_ff.spef
	@scripts/flat_timing.tcl $(call flat_case,slice) -mode func -figures $(SELFTEST)/handoff_flat.txt > $(SELFTEST)/handoff_flat.log 2>&1
	@sed 's/^func slack hold fast \([0-9.-]*\)/func slack hold fast 99.00/' $(SELFTEST)/handoff_flat.txt > $(SELFTEST)/handoff_flat_moved.txt
	@$(call expect,pass,handoff,,$(call handoff_case,good,flat))
	@$(call expect,fail,handoff_missing_spef,FAIL fbc_slice/fbc_slice_ff.spef is missing,$(call handoff_case,missing,flat))
	@$(call expect,fail,handoff_moved_figure,FAIL func slack hold fast differs by,$(call handoff_case,good,flat_moved))

# SLVT SHARE AND SENSOR DROP
selftest-netlists:
	@mkdir -p $(SELFTEST)
	@$(call expect,pass,vt_share,,scripts/vt_share.py $(CASES)/vt_share/slice.v $(CASES)/vt_share/top.v)
	@$(call expect,fail,vt_share_slvt_heavy,FAIL fbc_slice has 75.00% SLVT,scripts/vt_share.py $(CASES)/vt_share/slvt_heavy_slice.v $(CASES)/vt_share/top.v)
	@$(call expect,fail,vt_share_missing_level,fbc_slice. which has no netlist,scripts/vt_share.py $(CASES)/vt_share/top.v)
	@$(call expect,pass,sensor_ir,,scripts/sensor_ir.py --power $(CASES)/sensor_ir/good_VDD.voltage.csv --ground $(CASES)/sensor_ir/good_VSS.voltage.csv)
	@$(call expect,fail,sensor_ir_high_drop,FAIL power pin VDD of u_tsense drops 9.90 mV,scripts/sensor_ir.py --power $(CASES)/sensor_ir/high_drop_VDD.voltage.csv --ground $(CASES)/sensor_ir/good_VSS.voltage.csv)
	@$(call expect,fail,sensor_ir_no_sensor,no node of instance u_tsense,scripts/sensor_ir.py --power $(CASES)/sensor_ir/good_VDD.voltage.csv --ground $(CASES)/sensor_ir/no_sensor_VSS.voltage.csv)
	@$(call expect,pass,top_ir,,$(call top_ir_case,good))
	@$(call expect,fail,top_ir_high_drop,FAIL VDD u_slice0: 12.00 mV,$(call top_ir_case,high))
	@$(call expect,fail,top_ir_no_voltages,cannot read $(CASES)/top_ir/VDD.voltage.csv,$(call top_ir_case,))
	@$(call expect,fail,top_ir_no_block,no instance of fbc_rx,$(call top_ir_case,good) --block fbc_rx=$(CASES)/top_ir/enc_report.json)

# SIMULATIONS
# SIMULATE names the four-state simulator's run command, which takes the testbench's top and a file list.
scan_case = scripts/scan_shift.sh --top fbc_slice --netlist $(CASES)/scan/$(1).v --cells $(CHECK_CELL_MODELS) \
  --chains $(CASES)/scan/$(2).tsv --work $(SELFTEST)/scan_$(1)_$(2) --simulate '$(SIMULATE)'
xprop_case = scripts/x_after_reset.sh --file rtl/fbc_pkg.sv --file $(CASES)/xprop/$(1).sv \
  --work $(SELFTEST)/xprop_$(1) --simulate '$(SIMULATE)'

selftest-simulations:
	@mkdir -p $(SELFTEST)
	@test -n '$(SIMULATE)' || { echo "SIMULATE is not set"; exit 1; }
	@$(call expect,pass,scan_shift,,$(call scan_case,chains,chains))
	@$(call expect,fail,scan_shift_broken_chain,FAIL chain 0: .* bits wrong,$(call scan_case,broken_chain,chains))
	@$(call expect,fail,scan_shift_wrong_length,FAIL chain 1: .* bits wrong after 3 cycles,$(call scan_case,chains,chains_wrong_length))
	@$(call expect,pass,x_after_reset,,$(call xprop_case,good_top))
	@$(call expect,fail,x_after_reset_valid_x,FAIL mc_ret_valid is x,$(call xprop_case,valid_x_top))

# UNIT BENCHES
# The mutants are the partitions' survivors of the sign-off's draws that only the unit benches kill.
# $(1) case, $(2) bench, $(3) file list, $(4) time limit in seconds
unit_case = SIMULATE_THREADS=4 scripts/unit_bench.sh --top $(2)_tb --list $(3) --seed 1 --time-limit $(or $(4),300) \
  --work $(SELFTEST)/$(1) --simulate '$(SIMULATE)'
UNIT_MUTANTS := $(SELFTEST)/unit_mutants

selftest-unit:
	@mkdir -p $(SELFTEST)
	@test -n '$(SIMULATE)' || { echo "SIMULATE is not set"; exit 1; }
	@$(CASES)/unit/mutants.sh $(UNIT_MUTANTS) > $(SELFTEST)/unit_mutants.log 2>&1 || { cat $(SELFTEST)/unit_mutants.log; exit 1; }
	@$(call expect,pass,unit_wrappers,,$(call unit_case,unit_wrappers,wrappers,tests/unit/wrappers.f))
	@$(call expect,fail,unit_slice_25,raw tile freed its leading beats only as it ended,$(call unit_case,unit_slice_25,slice,$(UNIT_MUTANTS)/slice_25.f))
	@$(call expect,fail,unit_slice_90,bank . granted row . twice while row . waited,$(call unit_case,unit_slice_90,slice,$(UNIT_MUTANTS)/slice_90.f))
	@$(call expect,fail,unit_enc_12,CHECK unit_enc FAIL 15 passed. 0 failed. exit 1,$(call unit_case,unit_enc_12,enc,$(UNIT_MUTANTS)/enc_12.f))
	@$(call expect,fail,unit_enc_20,write-beat fields changed between beats,$(call unit_case,unit_enc_20,enc,$(UNIT_MUTANTS)/enc_20.f))
	@$(call expect,fail,unit_silent,CHECK unit_silent FAIL no pass line,$(call unit_case,unit_silent,silent,$(CASES)/unit/silent.f))
	@$(call expect,fail,unit_broken,CHECK unit_broken FAIL simulation stopped with status 1,$(call unit_case,unit_broken,broken,$(CASES)/unit/broken.f))
	@$(call expect,fail,unit_hung,CHECK unit_hung FAIL no end within 5 s,$(call unit_case,unit_hung,hung,$(CASES)/unit/hung.f,5))

# SLACK GATE
slack_check = scripts/check_slack.py --report $(CASES)/slack/$(1).rpt --key $(2) --pending $(CASES)/slack/pending $(3)

selftest-slack:
	@mkdir -p $(SELFTEST)
	@$(call expect,fail,slack_unlisted,not listed,$(call slack_check,negative,slack_place_unlisted))
	@$(call expect,fail,slack_truncated,has no .hold. slack line,$(call slack_check,truncated,slack_place_listed))
	@$(call expect,fail,slack_stale_row,still has the row,$(call slack_check,met,slack_place_listed))
	@$(call expect,pass,slack_listed,,$(call slack_check,negative,slack_place_listed))
	@$(call expect,pass,slack_met,,$(call slack_check,met,slack_place_unlisted))
	@$(call expect,pass,slack_placed_hold,,$(call slack_check,placed_hold,slack_place_unlisted,--checks setup))
	@$(call expect,pass,slack_placed_setup_only,,$(call slack_check,setup_only,slack_place_unlisted,--checks setup))
	@$(call expect,fail,slack_cts_hold,hold -11.5 ps. not listed,$(call slack_check,placed_hold,slack_cts_unlisted,--checks hold))
	@$(call expect,fail,slack_cts_no_hold,has no .hold. slack line,$(call slack_check,setup_only,slack_cts_unlisted,--checks hold))
	@$(call expect,fail,slack_unknown_check,unknown checks,$(call slack_check,met,slack_place_unlisted,--checks skew))

# PENDING ROWS OF THE OWN CHECKS
listed_check = PENDING=$(CASES)/listed/pending scripts/listed.sh $(1) sh -c 'echo "CHECK demo $(2)"; exit $(3)'

selftest-listed:
	@mkdir -p $(SELFTEST)
	@$(call expect,fail,listed_unlisted,not listed in,$(call listed_check,demo_other,FAIL wns -3.0 ps,1))
	@$(call expect,fail,listed_stale_row,still has the row,$(call listed_check,demo_listed,PASS,0))
	@$(call expect,fail,listed_not_run,could not run,$(call listed_check,demo_listed,FAIL could not run,1))
	@$(call expect,fail,listed_no_verdict,printed no verdict,PENDING=$(CASES)/listed/pending scripts/listed.sh demo_listed false)
	@$(call expect,fail,listed_disagrees,disagrees with the verdict,$(call listed_check,demo_listed,PASS,1))
	@$(call expect,pass,listed_open,,$(call listed_check,demo_listed,FAIL wns -3.0 ps,1))
	@$(call expect,pass,listed_met,,$(call listed_check,demo_other,PASS,0))

# ROUTER VIOLATIONS
selftest-route-drc:
	@mkdir -p $(SELFTEST)
	@$(call expect,pass,route_drc,,scripts/route_drc.py --key route_drc --report $(CASES)/route_drc/clean.rpt)
	@$(call expect,fail,route_drc_violations,FAIL 2 violations,scripts/route_drc.py --key route_drc --report $(CASES)/route_drc/cut_spacing.rpt)
	@$(call expect,fail,route_drc_unparsed,FAIL unparsed line 4,scripts/route_drc.py --key route_drc --report $(CASES)/route_drc/unparsed.rpt)
	@$(call expect,fail,route_drc_missing,FAIL cannot read the report,scripts/route_drc.py --key route_drc --report $(CASES)/route_drc/missing.rpt)

# RING PIN DRIVER
# The old driver wrote the pins from its tasks, which the bench's runs call from a class method.
selftest-ring-drive:
	@mkdir -p $(SELFTEST)
	@$(call expect,pass,ring_drive,,scripts/ring_drive.sh --driver tb/fbc_tb_ring.sv --work $(SELFTEST)/ring_drive)
	@$(call expect,fail,ring_drive_pins_from_tasks,FAIL ld_q was high at 0 falling edges,scripts/ring_drive.sh --driver $(CASES)/ring_drive/pins_from_tasks.sv --work $(SELFTEST)/ring_drive_pins_from_tasks)
	@$(call expect,fail,ring_drive_no_driver,cannot read,scripts/ring_drive.sh --driver $(CASES)/ring_drive/missing.sv --work $(SELFTEST)/ring_drive_missing)

check-scripts-selftest: selftest-route-drc selftest-floorplan selftest-timing selftest-handoff selftest-netlists selftest-simulations selftest-slack \
  selftest-listed selftest-unit selftest-ring-drive

.PHONY: check-scripts-selftest selftest-route-drc selftest-floorplan selftest-timing selftest-handoff selftest-netlists selftest-simulations selftest-slack selftest-listed selftest-unit \
  selftest-ring-drive
