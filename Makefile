THREADS ?= 4
BUILD   := build/flow
TOP     := durian_ssc
KIT     := $(PDK_ROOT)/sky130A/libs.ref
SRAMS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC     := constraints/durian_ssc.sdc constraints/func.sdc constraints/shift.sdc
LOADER  := flow/libraries.tcl flow/reserved_tracks.tcl

include tools/tools.mk

export THREADS PDK_ROOT FLOW_HOME
export FLOW_BUILD := $(BUILD)

.PHONY: synth synth-units rules floorplan pdn scan place check-floorplan timing rule-report early FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/synth/$(TOP).v
rules:     $(BUILD)/rules/rules.tcl
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn:       $(BUILD)/pdn/pdn.odb
scan:      $(BUILD)/scan/scan.odb
place:     $(BUILD)/place/place.odb

# INPUT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds a hash of
# the stage's inputs and is rewritten only when that hash changes.
STAMP_synth     := $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
STAMP_rules     := flow/rules.tcl $(LOADER)
STAMP_floorplan := flow/floorplan.tcl $(LOADER) $(SDC) $(BUILD)/synth/$(TOP).v $(BUILD)/rules/rules.tcl
STAMP_pdn       := flow/pdn.tcl $(LOADER) $(SDC) $(BUILD)/floorplan/floorplan.odb
STAMP_scan      := flow/scan.tcl $(LOADER) $(SDC) $(BUILD)/pdn/pdn.odb
STAMP_place     := flow/place.tcl $(LOADER) $(SDC) $(BUILD)/scan/scan.odb

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(STAMP_$(notdir $*)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Each stamp is taken after the stage before it is up to date.
$(BUILD)/floorplan.stamp: | $(BUILD)/synth/$(TOP).v $(BUILD)/rules/rules.tcl
$(BUILD)/pdn.stamp:       | $(BUILD)/floorplan/floorplan.odb
$(BUILD)/scan.stamp:      | $(BUILD)/pdn/pdn.odb
$(BUILD)/place.stamp:     | $(BUILD)/scan/scan.odb

# Run a stage, keep its log and its wall time.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	$(2) > $(BUILD)/$(1)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt; \
	cat $(BUILD)/$(1)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(1).log; exit $$status; fi
endef

# SYNTHESIS
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.stamp
	$(call run_stage,synth,DESIGN_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_SDC=constraints/durian_ssc.sdc \
	  RTL_FILES="$(RTL)" $(SYNTHESIS))

# A build that keeps the modules, for cell counts by unit only.
synth-units: $(BUILD)/synth.stamp
	$(call run_stage,synth_units,SYNTH_COUNT_ONLY=1 DESIGN_TOP=$(TOP) \
	  SYNTH_NETLIST=$(BUILD)/synth_units/$(TOP).v SYNTH_SDC=constraints/durian_ssc.sdc \
	  RTL_FILES="$(RTL)" $(SYNTHESIS))

# RULES
# The flow's SRAM views drop the 0.04 ns input slew limit, which no cell meets, so that repair runs.
$(BUILD)/rules/rules.tcl: $(BUILD)/rules.stamp
	@mkdir -p $(BUILD)/lib
	for name in $(SRAMS); do \
	  sed '/max_transition *: *0.04 *;/d' $(KIT)/sky130_sram_macros/lib/$${name}_TT_1p8V_25C.lib \
	    > $(BUILD)/lib/$${name}_TT_1p8V_25C.lib; \
	done
	$(call run_stage,rules,$(PNR) flow/rules.tcl)

# LAYOUT
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn.stamp
	$(call run_stage,pdn,$(PNR) flow/pdn.tcl)

$(BUILD)/scan/scan.odb: $(BUILD)/scan.stamp
	$(call run_stage,scan,$(PNR) flow/scan.tcl)

$(BUILD)/place/place.odb: $(BUILD)/place.stamp
	$(call run_stage,place,$(PNR) flow/place.tcl)

# CHECKS
check-floorplan: $(BUILD)/scan/scan.odb
	$(call run_stage,check_floorplan,CHECK_STAGE=scan $(PNR) flow/check_floorplan.tcl)
	@cat $(BUILD)/check_floorplan/check_floorplan.log | grep -E '^(PASS|FAIL|floorplan)'

timing: $(BUILD)/place/place.odb
	$(call run_stage,timing_func,SDC_MODE=func $(PNR) flow/report_timing.tcl)
	$(call run_stage,timing_shift,SDC_MODE=shift $(PNR) flow/report_timing.tcl)

rule-report: $(BUILD)/place/place.odb
	$(call run_stage,rule_report,RULE_STAGE=place $(PNR) flow/rule_report.tcl)

early: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def
