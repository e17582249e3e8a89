include tools/tools.mk
-include model/model.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := flow-place
.SECONDEXPANSION:
.ONESHELL:

export PROJECT_DIR := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
LEVELS := fbc_slice fbc_enc fbc_top

# RTL
# RTL.LEVEL, where given, replaces the list for one level.
RTL ?= rtl/fbc_pkg.sv $(filter-out rtl/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
rtl_of = $(or $(RTL.$(1)),$(RTL))

# KIT VIEWS
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
VT_FLAVOURS := RVT LVT SLVT
cell_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),SS))
FAST_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),FF))
TYPICAL_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),TT))
REGFILE_LIBS := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_64x64.lib
REGFILE_LEFS := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef
CACHE_LIBS := $(KIT_LIB)/fakeram7_256x256.lib
CACHE_LEFS := $(KIT_LEF)/fakeram7_256x256.lef

# SENSOR VIEWS
SENSOR_VIEWS ?= views/tsense
export SENSOR_LEF ?= $(PROJECT_DIR)/$(SENSOR_VIEWS)/fbc_tsense.lef
export SENSOR_SLOW_LIB ?= $(PROJECT_DIR)/$(SENSOR_VIEWS)/fbc_tsense_ss.lib
export SENSOR_FAST_LIB ?= $(PROJECT_DIR)/$(SENSOR_VIEWS)/fbc_tsense_ff.lib

# SYNTHESIS SETTINGS
synth_libs.fbc_slice := $(SLOW_CELL_LIBS) $(REGFILE_LIBS)
synth_libs.fbc_enc := $(SLOW_CELL_LIBS) $(REGFILE_LIBS)
synth_libs.fbc_top := $(SLOW_CELL_LIBS) $(CACHE_LIBS) $(SENSOR_SLOW_LIB)
blackboxes.fbc_top := fbc_slice fbc_enc fbc_tsense

# Abstracts are written from this stage of each partition, the routed and finished layout. The LEF of a
# routed partition comes from the router's own command.
ABSTRACT_FROM ?= final
ROUTED_ABSTRACT := tools/abstract_lef.tcl

# FLOW
# Stages run the flow's do- targets, which skip its date checks. Whether a stage runs is decided here by a
# key over its inputs, since build/ can come back from another checkout with any dates. The floorplan's key
# covers the netlist itself, so a new synthesis that gives the same netlist leaves the layout as it is.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$(1) \
  RESULTS_DIR=$(PROJECT_DIR)/$(BUILD)/$(1) \
  LOG_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/objects \
  SYNTH_NETLIST_FILES=$(PROJECT_DIR)/$(BUILD)/$(1)/synth/netlist.v \
  NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' \
  -o $(PROJECT_DIR)/$(BUILD)/$(1)/1_2_yosys.v -o $(PROJECT_DIR)/$(BUILD)/$(1)/1_2_yosys.sdc
# $(1) level, $(2) flow target; the flow's output goes to a log of the stage
run_orfs = mkdir -p $(BUILD)/$(1)/logs; $(call orfs,$(1)) $(2) > $(BUILD)/$(1)/logs/$(2).make.log 2>&1 \
  || { grep -E 'ERROR|Error' $(BUILD)/$(1)/logs/$(2).make.log | tail -5; exit 1; }

# $(1) level, $(2) stage, $(3) stage before, $(4) input files, $(5) settings, $(6) result, $(7) command
define stage
mkdir -p $(BUILD)/$(1)
key=$$( { cat $(BUILD)/$(1)/$(3).key 2>/dev/null; sha256sum $(sort $(4)) | cut -c1-64; echo '$(1) $(5)'; } \
  | sha256sum | cut -c1-16 )
if [ -f $(BUILD)/$(1)/$(6) ] && [ "$$(cat $(BUILD)/$(1)/$(2).key 2>/dev/null)" = "$$key" ]; then
  echo "$(2)-$(1): up to date ($$key)"
else
  rm -f $(BUILD)/$(1)/$(2).key
  echo "$(2)-$(1): running ($$key)"
  $(7)
  echo $$key > $(BUILD)/$(1)/$(2).key
fi
endef

# A level's routed SDC holds limits that only the routed layout is held to, and is read from the routed
# ECO on.
constraints_of = $(filter-out %.routed.sdc,$(wildcard constraints/$(1).*.sdc)) constraints/derate.sdc constraints/drivers.sdc
routed_sdc = $(wildcard constraints/$(1).routed.sdc)
# Scripts by the stage that runs them, so that a change restarts the flow from that stage
floorplan_files = flow/common/settings.mk flow/common/geometry.tcl flow/common/outline.tcl \
  flow/common/macro_util.tcl flow/common/scan_swap.tcl flow/common/edge_blockages.tcl $(wildcard flow/$(1)/*) \
  tools/tools.mk $(wildcard tools/hooks/*)
PLACE_FILES := flow/common/port_registers.tcl flow/common/post_global_place.tcl flow/common/scan_stitch.tcl
CTS_FILES := flow/common/late_stages.mk flow/common/clock_wires.tcl flow/common/post_cts.tcl
GRT_FILES := flow/common/post_global_route.tcl
ROUTE_FILES := flow/common/pin_cut_keepout.tcl
ECO_FILES := flow/common/eco.tcl
FINAL_FILES := flow/common/upper_layers.tcl
level_views.fbc_top = $(foreach p,fbc_slice fbc_enc,$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_slow.lib $(BUILD)/$(p)/$(p)_fast.lib) \
  $(SENSOR_LEF) $(SENSOR_SLOW_LIB) $(SENSOR_FAST_LIB)

# SYNTHESIS
synth-%:
	@$(call stage,$*,synth,none,$(call rtl_of,$*) $(call constraints_of,$*) tools/synth.tcl tools/tools.mk,$(call rtl_of,$*) $(synth_libs.$*) $(blackboxes.$*),synth/netlist.v,$(call synth_commands,$*))

define synth_commands
mkdir -p $(BUILD)/$(1)/synth
SYNTH_TOP=$(1) SYNTH_RTL='$(call rtl_of,$(1))' SYNTH_LIBS='$(synth_libs.$(1))' SYNTH_BLACKBOXES='$(blackboxes.$(1))' \
  SYNTH_SDC=constraints/$(1).func.sdc SYNTH_CACHE=$(BUILD)/$(1)/liberty-cache SYNTH_REPORTS=$(BUILD)/$(1)/synth \
  SYNTH_NETLIST=$(BUILD)/$(1)/synth/netlist.v $(SYNTH_RUN) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth/results.txt
endef

# The flow reads the netlist at the floorplan, where the top also needs the partitions' views.
define floorplan_commands
cp $(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/1_2_yosys.v
cp constraints/$(1).func.sdc $(BUILD)/$(1)/1_2_yosys.sdc
$(call run_orfs,$(1),do-1_synth)
$(call run_orfs,$(1),do-floorplan)
$(call write_def,$(1),2_floorplan)
endef

# LAYOUT STAGES
floorplan-%: synth-% $$(if $$(filter fbc_top,$$*),views-partitions)
	@$(call stage,$*,floorplan,none,$(BUILD)/$*/synth/netlist.v $(call constraints_of,$*) $(call floorplan_files,$*) $(level_views.$*),,2_floorplan.odb,$(call floorplan_commands,$*))

place-%: floorplan-%
	@$(call stage,$*,place,floorplan,$(PLACE_FILES),,3_place.odb,$(call run_orfs,$*,do-place) && $(call write_def,$*,3_place))

cts-%: place-%
	@$(call stage,$*,cts,place,$(CTS_FILES),,4_cts.odb,$(call run_orfs,$*,do-cts) && $(call write_def,$*,4_cts))

grt-%: cts-%
	@$(call stage,$*,grt,cts,$(GRT_FILES),,5_1_grt.odb,$(call run_orfs,$*,do-5_1_grt) && $(call write_def,$*,5_1_grt))

route-%: grt-%
	@$(call stage,$*,route,grt,$(ROUTE_FILES),,5_route.odb,$(call route_commands,$*))

define route_commands
$(call run_orfs,$(1),do-5_2_route)
$(call run_orfs,$(1),do-5_3_fillcell)
$(call run_orfs,$(1),do-5_route)
$(call run_orfs,$(1),do-5_route.sdc)
$(call write_def,$(1),5_route)
endef

# Slew that detailed routing leaves over a limit is repaired on the routed database, whose result the
# flow's last stage then reads in place of the detailed route's.
eco-%: route-%
	@$(call stage,$*,eco,route,$(ECO_FILES) $(call routed_sdc,$*),,5_4_eco.odb,$(call eco_commands,$*))

define eco_commands
rm -f $(BUILD)/$(1)/5_4_eco.odb
ROUTED_SDC=$(addprefix $(PROJECT_DIR)/,$(call routed_sdc,$(1))) \
  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
  > $(BUILD)/$(1)/logs/5_4_eco.make.log 2>&1
cp $(BUILD)/$(1)/5_4_eco.odb $(BUILD)/$(1)/5_route.odb
$(call write_def,$(1),5_route)
endef

final-%: eco-%
	@$(call stage,$*,final,eco,$(FINAL_FILES),,6_final.odb,$(call final_commands,$*))

final_commands = $(call run_orfs,$(1),do-finish) && $(call run_orfs,$(1),do-gds)

# At the top, hold ends that detailed routing leaves under a small margin are padded on the routed
# database too (flow/common/eco_hold.tcl), and the flow's last stage reads that result.
eco_hold-fbc_top: eco-fbc_top
	@$(call stage,fbc_top,eco_hold,eco,flow/common/eco_hold.tcl,,5_5_eco_hold.odb,$(call eco_hold_commands,fbc_top))

final-fbc_top: eco_hold-fbc_top
	@$(call stage,fbc_top,final,eco_hold,$(FINAL_FILES),,6_final.odb,$(call final_commands,fbc_top))

define eco_hold_commands
rm -f $(BUILD)/$(1)/5_5_eco_hold.odb
$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
  > $(BUILD)/$(1)/logs/5_5_eco_hold.make.log 2>&1
cp $(BUILD)/$(1)/5_5_eco_hold.odb $(BUILD)/$(1)/5_route.odb
$(call write_def,$(1),5_route)
endef

# The router's databases are passed on as DEF, which OpenROAD and the sign-off read.
write_def = DESIGN=$(1) STAGE=$(2) RESULTS=$(BUILD)/$(1) $(PNR_RUN) flow/common/write_def.tcl > $(BUILD)/$(1)/logs/$(2)_def.log

# ABSTRACTS
# One session a corner, from the SDC without drivers, so that each view has its own corner's arcs.
abstract-%: $(ABSTRACT_FROM)-%
	@$(call stage,$*,abstract,$(ABSTRACT_FROM),flow/common/abstract.tcl flow/common/open_pins.tcl $(ROUTED_ABSTRACT) $(call constraints_of,$*),$(ABSTRACT_FROM),$*.lef,$(call abstract_commands,$*))

abstract_libs.slow = $(SLOW_CELL_LIBS) $(REGFILE_LIBS)
abstract_libs.typical = $(TYPICAL_CELL_LIBS) $(REGFILE_LIBS)
abstract_libs.fast = $(FAST_CELL_LIBS) $(REGFILE_LIBS)
top_layer.fbc_slice = M5
top_layer.fbc_enc = M6

define abstract_commands
for corner in slow typical fast; do
  case $$corner in
    slow) libs='$(abstract_libs.slow)' ;;
    typical) libs='$(abstract_libs.typical)' ;;
    fast) libs='$(abstract_libs.fast)' ;;
  esac
  DESIGN=$(1) CORNER=$$corner ABSTRACT_LIBS="$$libs" SOURCE=$(BUILD)/$(1)/$(stage_db.$(ABSTRACT_FROM)).odb \
    CLOCK_TREE=$(if $(filter place,$(ABSTRACT_FROM)),0,1) TOP_LAYER=$(top_layer.$(1)) VIEWS=$(BUILD)/$(1) \
    ROUTED_ABSTRACT=$(ROUTED_ABSTRACT) \
    $(PNR_RUN) flow/common/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$$corner.log 2>&1 \
    || { tail -5 $(BUILD)/$(1)/logs/abstract_$$corner.log; exit 1; }
done
endef
stage_db.place = 3_place
stage_db.cts = 4_cts
stage_db.route = 5_route
stage_db.final = 6_final

views-partitions: abstract-fbc_slice abstract-fbc_enc

# PICTURES AND REPORTS
REPORT_STAGE ?= 3_place
REPORT_MODE ?= func
report_libs.fbc_slice = $(SLOW_CELL_LIBS) $(REGFILE_LIBS)
report_libs.fbc_enc = $(SLOW_CELL_LIBS) $(REGFILE_LIBS)
report_libs.fbc_top = $(SLOW_CELL_LIBS) $(CACHE_LIBS) $(SENSOR_SLOW_LIB) $(BUILD)/fbc_slice/fbc_slice_slow.lib $(BUILD)/fbc_enc/fbc_enc_slow.lib
fast_report_libs.fbc_slice = $(FAST_CELL_LIBS) $(REGFILE_LIBS)
fast_report_libs.fbc_enc = $(FAST_CELL_LIBS) $(REGFILE_LIBS)
fast_report_libs.fbc_top = $(FAST_CELL_LIBS) $(CACHE_LIBS) $(SENSOR_FAST_LIB) $(BUILD)/fbc_slice/fbc_slice_fast.lib $(BUILD)/fbc_enc/fbc_enc_fast.lib
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
image_width.fbc_slice = 640
image_width.fbc_enc = 1400
image_width.fbc_top = 1200
image_lefs.fbc_slice = $(CELL_LEFS) $(REGFILE_LEFS)
image_lefs.fbc_enc = $(CELL_LEFS) $(REGFILE_LEFS)
image_lefs.fbc_top = $(CELL_LEFS) $(CACHE_LEFS) $(SENSOR_LEF) $(BUILD)/fbc_slice/fbc_slice.lef $(BUILD)/fbc_enc/fbc_enc.lef

report-%:
	@DESIGN=$* STAGE=$(REPORT_STAGE) RESULTS=$(BUILD)/$* SLOW_REPORT_LIBS='$(report_libs.$*)' \
	  FAST_REPORT_LIBS='$(fast_report_libs.$*)' REPORT_MODE=$(REPORT_MODE) \
	  $(PNR_RUN) flow/common/report.tcl > $(BUILD)/$*/reports/$(REPORT_STAGE)_$(REPORT_MODE)_timing.txt 2>&1
	grep -E '^(Mode|Parasitics|Design area|Standard cells|Flavours|setup|hold|insertion)' \
	  $(BUILD)/$*/reports/$(REPORT_STAGE)_$(REPORT_MODE)_timing.txt

# OpenROAD draws the picture, from the DEF, since the router draws none.
image-%:
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(image_lefs.$*)' IMAGE_WIDTH=$(image_width.$*) DEF=$(BUILD)/$*/$(REPORT_STAGE).def \
	  IMAGE=$(PROJECT_DIR)/doc/images/$*.png openroad -no_splash -exit flow/common/image.tcl > $(BUILD)/$*/logs/image.log 2>&1

# GROUPS
flow-place: $(foreach level,$(LEVELS),place-$(level))
flow: $(foreach level,$(LEVELS),final-$(level))

.PHONY: flow-place flow views-partitions

# HANDOFF
# Views for chip integration, from the finished layouts, into one folder with a manifest. The partitions'
# abstracts, timing views and parasitics are the ones that the top was built with. The top's SDC of each
# mode comes from the flat timing session, where the budgets' reference pin is the register nearest the
# mean arrival through both levels. Its SPEF is the flow's one extraction, under each corner's name, since
# the kit has one RC set.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOLERANCE := 1.0
HANDOFF_CORNERS := slow:ss typical:tt fast:ff
handoff_libs.slow = $(SLOW_CELL_LIBS) $(CACHE_LIBS) $(SENSOR_SLOW_LIB)
handoff_libs.typical = $(TYPICAL_CELL_LIBS) $(CACHE_LIBS) $(SENSOR_VIEWS)/fbc_tsense_tt.lib
handoff_libs.fast = $(FAST_CELL_LIBS) $(CACHE_LIBS) $(SENSOR_FAST_LIB)
partition_libs.slow = $(SLOW_CELL_LIBS) $(REGFILE_LIBS)
partition_libs.fast = $(FAST_CELL_LIBS) $(REGFILE_LIBS)

handoff: handoff-views
	$(MAKE) --no-print-directory check-handoff

handoff-views: check-flat-timing views-partitions
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fbc_top $(HANDOFF)/fbc_slice $(HANDOFF)/fbc_enc $(HANDOFF)/fbc_tsense $(BUILD)/fbc_top/logs
	rows=$(HANDOFF)/.rows
	: > $$rows
	# ship FILE LEVEL ROLE VIEW CORNER SOURCE BUILD copies a file in and adds its row
	ship() { cp $$6 $(HANDOFF)/$$1; printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$$1" "$$2" "$$3" "$$4" "$$5" "$$6" "$$7" >> $$rows; }
	key() { echo "$$1 $$(cat $(BUILD)/$$2/$$1.key)"; }

	# TOP
	for pair in $(HANDOFF_CORNERS); do
	  corner=$${pair%%:*}; short=$${pair##*:}
	  case $$corner in
	    slow) libs='$(handoff_libs.slow)' ;;
	    typical) libs='$(handoff_libs.typical)' ;;
	    fast) libs='$(handoff_libs.fast)' ;;
	  esac
	  lef=$$([ $$corner = slow ] && echo LEF=$(HANDOFF)/fbc_top/fbc_top.lef || true)
	  env DESIGN=fbc_top CORNER=$$corner SOURCE=$(BUILD)/fbc_top/6_final.odb SPEF=$(BUILD)/fbc_top/6_final.spef \
	    HANDOFF_LIBS="$$libs $(foreach p,fbc_slice fbc_enc,$(BUILD)/$(p)/$(p)_$$corner.lib)" \
	    LIBERTY=$(HANDOFF)/fbc_top/fbc_top_$$short.lib $$lef \
	    $(PNR_RUN) flow/common/handoff_top.tcl > $(BUILD)/fbc_top/logs/handoff_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/fbc_top/logs/handoff_$$corner.log; exit 1; }
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' fbc_top/fbc_top_$$short.lib fbc_top top Liberty $$corner \
	    $(BUILD)/fbc_top/6_final.odb "$$(key final fbc_top)" >> $$rows
	  ship fbc_top/fbc_top_$$short.spef fbc_top top SPEF $$corner $(BUILD)/fbc_top/6_final.spef "$$(key final fbc_top)"
	done
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' fbc_top/fbc_top.lef fbc_top top LEF - \
	  $(BUILD)/fbc_top/6_final.odb "$$(key final fbc_top)" >> $$rows
	ship fbc_top/fbc_top.gds fbc_top top GDS - $(BUILD)/fbc_top/6_final.gds "$$(key final fbc_top)"
	ship fbc_top/fbc_top.v fbc_top top netlist - $(BUILD)/fbc_top/6_final.v "$$(key final fbc_top)"
	for mode in func shift; do
	  ship fbc_top/fbc_top.$$mode.sdc fbc_top top SDC $$mode $(FLAT)/fbc_top.$$mode.sdc "flat timing of constraints/fbc_top.$$mode.sdc"
	done

	# PARTITIONS
	for partition in fbc_slice fbc_enc; do
	  ship $$partition/$$partition.lef $$partition partition LEF - $(BUILD)/$$partition/$$partition.lef "$$(key abstract $$partition)"
	  ship $$partition/$$partition.v $$partition partition netlist - $(BUILD)/$$partition/6_final.v "$$(key final $$partition)"
	  for pair in $(HANDOFF_CORNERS); do
	    corner=$${pair%%:*}; short=$${pair##*:}
	    ship $$partition/$${partition}_$$short.lib $$partition partition Liberty $$corner \
	      $(BUILD)/$$partition/$${partition}_$$corner.lib "$$(key abstract $$partition)"
	    ship $$partition/$${partition}_$$short.spef $$partition partition SPEF $$corner \
	      $(BUILD)/$$partition/$${partition}_$$corner.spef "$$(key abstract $$partition)"
	  done
	  for mode in func shift; do
	    scripts/handoff_sdc.tcl -top $$partition -netlist $(BUILD)/$$partition/6_final.v -spef $(BUILD)/$$partition/6_final.spef \
	      $(foreach lib,$(partition_libs.slow),-slow_lib $(lib)) $(foreach lib,$(partition_libs.fast),-fast_lib $(lib)) \
	      -sdc constraints/$$partition.$$mode.sdc -mode $$mode -out $(HANDOFF)/$$partition/$$partition.$$mode.sdc \
	      > $(BUILD)/$$partition/logs/handoff_$$mode.log 2>&1 || { tail -5 $(BUILD)/$$partition/logs/handoff_$$mode.log; exit 1; }
	    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$partition/$$partition.$$mode.sdc $$partition partition SDC $$mode \
	      constraints/$$partition.$$mode.sdc "$$(key final $$partition)" >> $$rows
	  done
	done

	# SENSOR
	ship fbc_tsense/fbc_tsense.lef fbc_tsense sensor LEF - $(SENSOR_VIEWS)/fbc_tsense.lef "$(SENSOR_VIEWS), as committed"
	for pair in $(HANDOFF_CORNERS); do
	  corner=$${pair%%:*}; short=$${pair##*:}
	  ship fbc_tsense/fbc_tsense_$$short.lib fbc_tsense sensor Liberty $$corner $(SENSOR_VIEWS)/fbc_tsense_$$short.lib "$(SENSOR_VIEWS), as committed"
	done
	for part in model pkg; do
	  ship fbc_tsense/fbc_tsense_$$part.sv fbc_tsense sensor "behavioral model" - $(SENSOR_VIEWS)/fbc_tsense_$$part.sv "$(SENSOR_VIEWS), as committed"
	done

	scripts/handoff_manifest.py --folder $(HANDOFF) --rows $$rows --top fbc_top --def $(BUILD)/fbc_top/6_final.def \
	  --sensor u_tsense --partitions fbc_slice,fbc_enc
	rm $$rows

# The hand-off as delivered, in a session of its own, against flat timing of the same build
check-handoff:
	for mode in func shift; do
	  scripts/listed.sh handoff_$$mode scripts/check_handoff.tcl -handoff $(HANDOFF) -mode $$mode \
	    -figures $(FLAT)/$$mode.txt -tolerance $(HANDOFF_TOLERANCE) -sensor u_tsense \
	    $(foreach lib,$(SLOW_CELL_LIBS) $(REGFILE_LIBS) $(CACHE_LIBS),-slow_lib $(lib)) \
	    $(foreach lib,$(FAST_CELL_LIBS) $(REGFILE_LIBS) $(CACHE_LIBS),-fast_lib $(lib))
	done

.PHONY: handoff handoff-views check-handoff

# PROJECT CHECKS
include tests/checks.mk
CHECK_LEFS := $(CELL_LEFS)
REGFILE_LEF_ARGS := -lef $(KIT_LEF)/fakeregfile_64x64.lef -lef $(KIT_LEF)/fakeregfile_128x64.lef

floorplan_rules.fbc_slice = -level slice -max_layer M5 -chain_count 12 \
  -pins '*=east' -keepoff east:$(SENSOR_SPAN) -orient fakeregfile_64x64=MY,R180 -orient fakeregfile_128x64=MY,R180 \
  $(REGFILE_LEF_ARGS)
floorplan_rules.fbc_enc = -level enc -max_layer M6 -chain_count 16 \
  -pins clk=north -pins 'in_*=west' -pins rst_n=west -pins 'scan_*=west' -pins 'wb_*=south' \
  -orient fakeregfile_64x64=R0,MX -orient fakeregfile_128x64=MY,R180 $(REGFILE_LEF_ARGS)
floorplan_rules.fbc_top = -level top -max_layer M7 -chain_count 25 -aspect 4:3 \
  -pins 'mc_*=north' -pins 'rec_*=north' -pins clk=north -pins rst_n=north -pins 'axi_*=south' \
  -pins 'ring_*=west' -pins 'scan_*=west' -below 'scan_*,ring_*' \
  -orient fakeram7_256x256=MY,R180 -orient fbc_slice=R0,MY -orient fbc_enc=R0 -orient fbc_tsense=R0 \
  -lef $(KIT_LEF)/fakeram7_256x256.lef -lef $(SENSOR_LEF) -lef $(BUILD)/fbc_slice/fbc_slice.lef -lef $(BUILD)/fbc_enc/fbc_enc.lef

# The span of the slice's east edge that faces the sensor, as the top's floorplan placed them.
SENSOR_SPAN = $$(awk '$$1 == "u_slice0" {slice = $$4} $$1 == "u_tsense" {sensor = $$4} \
  END {if (slice == "" || sensor == "") exit 1; printf "%.3f,%.3f", sensor - 6 - slice, sensor + 30 - slice}' \
  $(BUILD)/fbc_top/logs/2_1_floorplan.log)

# A failing rule stands only where signoff/pending lists the level's row.
check-floorplan-%: place-% place-fbc_top
	scripts/listed.sh floorplan_$* scripts/check_floorplan.tcl -def $(BUILD)/$*/3_place.def -floorplan_def $(BUILD)/$*/2_floorplan.def \
	  -config flow/$*/config.mk -chains $(BUILD)/$*/scan_chains.tsv \
	  $(foreach lef,$(CHECK_LEFS),-lef $(lef)) $(floorplan_rules.$*)

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# Negative slack stands only where signoff/pending lists it. Placement has ideal clocks and no hold repair
# yet, so it is judged on setup alone, and hold from the clock tree on.
check-slack-%: place-%
	@$(MAKE) --no-print-directory report-$* REPORT_STAGE=3_place REPORT_MODE=func
	scripts/check_slack.py --report $(BUILD)/$*/reports/3_place_func_timing.txt --key slack_place_$* --checks setup

check-cts-slack-%: cts-%
	@$(MAKE) --no-print-directory report-$* REPORT_STAGE=4_cts REPORT_MODE=func
	scripts/check_slack.py --report $(BUILD)/$*/reports/4_cts_func_timing.txt --key slack_cts_$* --checks hold

check-slack: $(foreach level,$(LEVELS),check-slack-$(level) check-cts-slack-$(level))

# CHECKS ACROSS THE LEVELS
FAST_CELL_LIBS ?= $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),FF))
SENSOR_MODEL := views/tsense/fbc_tsense_pkg.sv views/tsense/fbc_tsense_model.sv
flat_inputs = -top fbc_top $(foreach level,fbc_slice fbc_enc fbc_top,-netlist $(BUILD)/$(level)/6_final.v) \
  -spef $(BUILD)/fbc_top/6_final.spef $(foreach index,0 1 2 3,-instance_spef u_slice$(index)=$(BUILD)/fbc_slice/6_final.spef) \
  -instance_spef u_enc=$(BUILD)/fbc_enc/6_final.spef \
  $(foreach lib,$(SLOW_CELL_LIBS) $(REGFILE_LIBS) $(CACHE_LIBS) $(SENSOR_SLOW_LIB),-slow_lib $(lib)) \
  $(foreach lib,$(FAST_CELL_LIBS) $(REGFILE_LIBS) $(CACHE_LIBS) $(SENSOR_FAST_LIB),-fast_lib $(lib))

# Each check's failure stands only where signoff/pending lists its row (scripts/listed.sh).
# Each mode also leaves its figures, which the hand-off's check compares with, and its constraints with
# every budget a number, which the hand-off takes.
FLAT := $(BUILD)/checks/flat_timing
check-flat-timing: $(foreach level,$(LEVELS),final-$(level))
	mkdir -p $(FLAT)
	for mode in func shift; do
	  scripts/listed.sh flat_timing_$$mode scripts/flat_timing.tcl $(flat_inputs) -mode $$mode \
	    -sdc constraints/fbc_top.$$mode.sdc -sensor u_tsense $(foreach memory,fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64,-memory $(memory)) -figures $(FLAT)/$$mode.txt -write_sdc $(FLAT)/fbc_top.$$mode.sdc
	done

check-clock-tree: $(foreach level,$(LEVELS),final-$(level))
	scripts/listed.sh clock_tree scripts/clock_tree.tcl $(flat_inputs) -sdc constraints/fbc_top.func.sdc

# Slew at every pin of the clock tree, where a level's routed SDC limits it, on the final layout at each
# corner and mode. Each corner is held to the SDC's own limit, which is set at the slow corner to keep the
# typical one under sign-off's 60 ps. Sign-off's own check reads the clock pins at the typical corner only.
CLOCK_SLEW_LEVELS := fbc_slice
clock_slew_libs.SS = $(SLOW_CELL_LIBS) $(REGFILE_LIBS)
clock_slew_libs.TT = $(TYPICAL_CELL_LIBS) $(REGFILE_LIBS)
clock_slew_libs.FF = $(FAST_CELL_LIBS) $(REGFILE_LIBS)

check-clock-slew-%: final-%
	for mode in func shift; do
	  $(foreach corner,SS TT FF,scripts/listed.sh clock_slew_$* scripts/clock_slew.tcl -top $* -netlist $(BUILD)/$*/6_final.v \
	    -spef $(BUILD)/$*/6_final.spef $(foreach lib,$(clock_slew_libs.$(corner)),-lib $(lib)) \
	    -sdc constraints/$*.$$mode.sdc -sdc constraints/$*.routed.sdc -corner $(corner) -mode $$mode;)
	done

check-clock-slew: $(foreach level,$(CLOCK_SLEW_LEVELS),check-clock-slew-$(level))

check-vt-share: $(foreach level,$(LEVELS),final-$(level))
	scripts/listed.sh vt_share scripts/vt_share.py $(foreach level,fbc_top fbc_slice fbc_enc,$(BUILD)/$(level)/6_final.v)

check-sensor-ir: signoff-full-fbc_top
	scripts/listed.sh sensor_ir scripts/sensor_ir.py --power $(BUILD)/signoff/fbc_top/ir/VDD.voltage.csv \
	  --ground $(BUILD)/signoff/fbc_top/ir/VSS.voltage.csv

# The sign-off's ir check takes each partition's current at the centres of its supply pin shapes. This one
# solves the same layout with the partitions' pins in pieces, so that their current enters along them.
check-top-ir: signoff-full-fbc_top
	scripts/listed.sh top_ir scripts/top_ir.py --config signoff/fbc_top.toml --config signoff/fbc_top.limits.toml \
	  --power $(BUILD)/signoff/fbc_top/power/instances.tsv \
	  $(foreach level,fbc_slice fbc_enc,--block $(level)=$(BUILD)/signoff/$(level)/report.json) \
	  --def $(BUILD)/fbc_top/6_final.def \
	  $(foreach lef,$(CELL_LEFS) $(CACHE_LEFS) $(REGFILE_LEFS) $(SENSOR_LEF) $(BUILD)/fbc_slice/fbc_slice.lef \
	    $(BUILD)/fbc_enc/fbc_enc.lef,--lef $(lef)) \
	  --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --volts 0.7 \
	  --work $(BUILD)/checks/top_ir

check-scan-shift: $(foreach level,$(LEVELS),final-$(level))
	scripts/listed.sh scan_shift scripts/scan_shift.sh --top fbc_top \
	  $(foreach level,fbc_slice fbc_enc fbc_top,--netlist $(BUILD)/$(level)/6_final.v) \
	  $(foreach file,$(wildcard views/sram/*.v) $(SENSOR_MODEL),--model $(file)) --cells $(CHECK_CELL_MODELS) \
	  $(foreach offset,0 12 24 36,--chains $(offset):$(BUILD)/fbc_slice/scan_chains.tsv) \
	  --chains 48:$(BUILD)/fbc_enc/scan_chains.tsv --chains $(BUILD)/fbc_top/scan_chains.tsv \
	  --work $(BUILD)/checks/scan_shift --simulate '$(SIMULATE)'

check-x-after-reset:
	scripts/listed.sh x_after_reset scripts/x_after_reset.sh \
	  $(foreach file,$(filter-out rtl/fbc_tsense.sv,$(RTL)) $(wildcard views/sram/*.v) $(SENSOR_MODEL),--file $(file)) \
	  --cells $(CHECK_CELL_MODELS) --work $(BUILD)/checks/x_after_reset --simulate '$(SIMULATE)'

# The bench's ring driver against ring registers behind a gate, in the sign-off's simulator
check-ring-drive:
	scripts/listed.sh ring_drive scripts/ring_drive.sh --driver tb/fbc_tb_ring.sv --work $(BUILD)/checks/ring_drive

# Negative routed slack stands only where signoff/pending lists it.
check-routed-slack-%: final-%
	@$(MAKE) --no-print-directory report-$* REPORT_STAGE=6_final REPORT_MODE=func
	scripts/check_slack.py --report $(BUILD)/$*/reports/6_final_func_timing.txt --key slack_route_$*

check-routed-slack: $(foreach level,$(LEVELS),check-routed-slack-$(level))

# The router's violations after its last pass: the last ECO's where one rerouted nets, else detailed
# routing's.
check-route-drc-%: final-%
	scripts/listed.sh route_drc_$* scripts/route_drc.py --key route_drc_$* \
	  --report $$(ls $(BUILD)/$*/reports/5_5_eco_hold_drc.rpt 2>/dev/null \
	    || ls $(BUILD)/$*/reports/5_4_eco_drc.rpt 2>/dev/null || echo $(BUILD)/$*/reports/5_route_drc.rpt)

check-route-drc: $(foreach level,$(LEVELS),check-route-drc-$(level))

.PHONY: check-flat-timing check-clock-tree check-clock-slew check-vt-share check-sensor-ir check-top-ir check-scan-shift check-x-after-reset check-ring-drive \
  check-routed-slack check-route-drc

# SIGN-OFF
# Each run gets its own folder, since a run empties the one it writes. SIGNOFF_FLAGS passes options to
# every level's whole run (a release: SIGNOFF_FLAGS='--release --record'); SIGNOFF_JOBS, or
# SIGNOFF_JOBS.LEVEL for one level, pins its cores, so that the two partitions' runs can share the machine.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?=
signoff_jobs = $(or $(SIGNOFF_JOBS.$(1)),$(SIGNOFF_JOBS))

signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/function-$*

signoff-full-%: final-% $$(if $$(filter fbc_top,$$*),signoff-full-fbc_slice signoff-full-fbc_enc)
	signoff run signoff/$*.toml $(if $(call signoff_jobs,$*),-j $(call signoff_jobs,$*)) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$*

# Every level from a clean checkout to GDS, the sign-off of each, then the checks across the levels.
signoff: $(foreach level,$(LEVELS),signoff-full-$(level)) check-flat-timing check-clock-tree check-clock-slew check-vt-share \
  check-sensor-ir check-top-ir check-scan-shift check-x-after-reset

signoff-early-%: place-%
	signoff run signoff/$*.toml --early $(BUILD)/$*/3_place.def --out $(BUILD)/signoff/early-$*

# CONTINUOUS INTEGRATION
# CI takes every level through detailed routing to GDS, the top on the routed partitions' views, and
# keeps going past a failure so that one run shows every check.
CI_FUNCTION := lock,design,bench,coverage,mutants

signoff-ci-function:
	signoff run signoff/fbc_top.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function

ci:
	$(MAKE) --no-print-directory -k -j4 ci-checks

ci-checks: signoff-ci-function check-scripts-selftest proofs unit flow $(foreach level,$(LEVELS),signoff-early-$(level)) \
  check-floorplan check-slack check-routed-slack check-route-drc equiv check-flat-timing check-clock-tree check-clock-slew check-vt-share \
  check-scan-shift check-x-after-reset check-ring-drive

.PHONY: check-floorplan check-slack ci ci-checks signoff signoff-ci-function

# EQUIVALENCE
include tools/equiv.mk

# PROOFS
# The invariants under the mutants that change no value a rising clock samples, which no bench run
# can kill. Each proof has a broken twin that must fail.
proofs:
	rm -rf $(BUILD)/proofs && mkdir -p $(BUILD)/proofs
	sby -f tests/unit/mutant_proofs.sby --prefix $(BUILD)/proofs/mutant

.PHONY: proofs

# UNIT BENCHES
# Each bench runs from its own file list with one fixed seed, which the simulator and the benches' +seed
# plusarg both take, on four threads. A failure stands only where signoff/pending lists the row
# unit_BENCH. The benches run one after another, and every one runs whatever the others gave.
UNIT_BENCHES := cfg enc enc_row front slice wrappers
UNIT_SEED := 1
unit_bench = SIMULATE_THREADS=4 scripts/listed.sh unit_$(1) scripts/unit_bench.sh --top $(1)_tb \
  --list tests/unit/$(1).f --seed $(UNIT_SEED) --time-limit 300 --work $(BUILD)/unit/$(1) --simulate '$(SIMULATE)'

unit:
	failed=0
	for bench in $(UNIT_BENCHES); do
	  $(call unit_bench,$${bench}) || failed=1
	done
	exit $$failed

unit-%:
	$(call unit_bench,$*)

.PHONY: unit
