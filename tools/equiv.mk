# EQUIVALENCE
# The RTL is proved against the synthesized netlist, and that netlist against the one written from the
# database of EQUIV_STAGE, register by register. A direct proof of the RTL against the placed encoder,
# rebuffered by timing-driven placement, was left open after ten minutes.
EQUIV_STAGE ?= place
EQUIV_BUDGET ?= 600

equiv_clocks.fbc_slice = clk
equiv_clocks.fbc_enc = clk
equiv_clocks.fbc_top = clk ring_clk

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

equiv-%: $(EQUIV_STAGE)-%
	@$(call equiv_commands,$*)

# $(1) level, $(2) job
define equiv_job
sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call equiv_list,$(synth_libs.$(1)))|" \
  -e "s|@CLOCKS@|$(call equiv_list,$(equiv_clocks.$(1)))|" \
  -e "s|@CONTROL_RULE@|$(if $(word 2,$(equiv_clocks.$(1))),off,on)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  tools/equiv/$(2).yaml > $$work/$(2).yaml
endef

# $(1) level, $(2) job
# The outer time-out only catches a checker that overruns its own budget.
define equiv_run
status=0
SECONDS=0
( cd $$work && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQCHECK) --config $(2).yaml > $(2).out 2>&1 ) || status=$$?
grep -h 'Verdict' $$work/$(2).out || echo "equiv-$(1): no verdict from the $(2) proof"
echo "equiv-$(1): $(2) proof, exit $$status after $$SECONDS s"
if [ $$status -ne 0 ]; then
  grep -h 'diagnosis' $$work/$(2).out | head -20
  newer=$$(find $(call rtl_of,$(1)) -newer $$synthesized)
  if [ -n "$$newer" ]; then
    echo "equiv-$(1): RTL newer than the synthesized netlist:" $$newer
  fi
  exit 1
fi
endef

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# resolved build folder with every input one folder below.
define equiv_commands
work=$$(realpath $(BUILD))/equiv/$(1)
synthesized=$(BUILD)/$(1)/1_synth.odb
stages=$(BUILD)/$(1)/synth/stages
rm -rf $$work
mkdir -p $$work/in

# synthesis stages, which pair the registers with the RTL
if [ ! -f $$stages/hints.lec ]; then
  echo "equiv-$(1): no synthesis stages in $$stages"
  exit 1
fi
cp -r $$stages $$work/in/stages

# reference
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(synth_libs.$(1))) $(addprefix --blackbox ,$(blackboxes.$(1))) \
  --threads 4 -o $$work/in/ref.v --findings $$work/in/findings.txt \
  $(call rtl_of,$(1)) > $$work/ref.log 2>&1 || { tail -5 $$work/ref.log; exit 1; }

# netlists, each with a copy without the scan outputs, which the chains drive after stitching
DATABASE=$$synthesized NETLIST=$$work/in/synth.v CHECK_NETLIST=$$work/in/synth_check.v \
  $(PNR_RUN) tools/equiv/write_netlist.tcl > $$work/synth_netlist.log 2>&1 || { tail -5 $$work/synth_netlist.log; exit 1; }
DATABASE=$(BUILD)/$(1)/$(stage_db.$(EQUIV_STAGE)).odb NETLIST=$$work/$(1).v CHECK_NETLIST=$$work/in/netlist.v \
  $(PNR_RUN) tools/equiv/write_netlist.tcl > $$work/netlist.log 2>&1 || { tail -5 $$work/netlist.log; exit 1; }

# proofs
$(call equiv_job,$(1),synthesis)
$(call equiv_job,$(1),layout)
$(call equiv_run,$(1),synthesis)
$(call equiv_run,$(1),layout)
endef

.PHONY: equiv
