THREADS ?= 8
BUILD   := build/flow
TOP     := durian_ssc
KIT     := $(PDK_ROOT)/sky130A/libs.ref
SRAMS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
DESIGN  ?= design.json
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC     := constraints/durian_ssc.sdc constraints/func.sdc constraints/shift.sdc
LOADER  := flow/libraries.tcl flow/reserved_tracks.tcl

include tools/tools.mk

# ENGINEERING CHANGES
# The stages below build release 1.2's design, which is frozen. Each change is a folder under eco/ whose
# patches apply to a copy of this tree's sources under build/eco, on top of the changes before it. The
# third, fourth and fifth changes are laid out anew by the same stages, each from its copy's design file
# (DESIGN) in a build folder of its own. The fifth change's layout is the released one.
ECO1       := 01_record_spacing
ECO1_SRC   := build/eco/$(ECO1)
ECO1_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO2       := 02_valid_pause
ECO2_SRC   := build/eco/$(ECO2)
ECO2_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')
ECO3       := 03_crossings
ECO3_SRC   := build/eco/$(ECO3)
ECO3_BUILD := $(BUILD)/$(ECO3)
ECO3_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))')
ECO4       := 04_ack_and_lock
ECO4_SRC   := build/eco/$(ECO4)
ECO4_BUILD := $(BUILD)/$(ECO4)
ECO4_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_SRC)/design.json"))["files"]))')
ECO5       := 05_escape_and_reissue
ECO5_SRC   := build/eco/$(ECO5)
ECO5_BUILD := $(BUILD)/$(ECO5)
ECO5_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO5_SRC)/design.json"))["files"]))')
ECO6       := 06_reissue_and_frame_checks
ECO6_SRC   := build/eco/$(ECO6)
ECO6_BUILD := $(BUILD)/$(ECO6)
ECO6_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO6_SRC)/design.json"))["files"]))')
ECO_INPUTS := $(shell find rtl tb model tests/cases -type f | LC_ALL=C sort) tests/test_model.py design.json \
  flow/eco_sources.sh flow/eco_design.py

# LAYOUT names the layout that a check judges: frozen, or a new layout's change folder name. The RTL
# checks also take the first two changes' folder names.
LAST_ECO   := $(ECO6)
LAYOUT     ?= $(LAST_ECO)
LAYOUTS    := frozen $(ECO6)
DB_frozen  := $(BUILD)/eco/eco.odb
DB_$(ECO3) := $(ECO3_BUILD)/eco/eco.odb
DB_$(ECO4) := $(ECO4_BUILD)/eco/eco.odb
DB_$(ECO5) := $(ECO5_BUILD)/eco/eco.odb
DB_$(ECO6) := $(ECO6_BUILD)/eco/eco.odb
LAYOUT_DB  := $(DB_$(LAYOUT))
NETLIST_frozen  := $(BUILD)/start/$(TOP).v
NETLIST_$(ECO3) := $(ECO3_BUILD)/final/$(TOP).v
NETLIST_$(ECO4) := $(ECO4_BUILD)/final/$(TOP).v
NETLIST_$(ECO5) := $(ECO5_BUILD)/final/$(TOP).v
NETLIST_$(ECO6) := $(ECO6_BUILD)/final/$(TOP).v
SYNTH_frozen    := $(BUILD)/synth
SYNTH_$(ECO3)   := $(ECO3_BUILD)/synth
SYNTH_$(ECO4)   := $(ECO4_BUILD)/synth
SYNTH_$(ECO5)   := $(ECO5_BUILD)/synth
SYNTH_$(ECO6)   := $(ECO6_BUILD)/synth
RTL_frozen       = $(RTL)
RTL_$(ECO1)      = $(ECO1_RTL)
RTL_$(ECO2)      = $(ECO2_RTL)
RTL_$(ECO3)      = $(ECO3_RTL)
RTL_$(ECO4)      = $(ECO4_RTL)
RTL_$(ECO5)      = $(ECO5_RTL)
RTL_$(ECO6)      = $(ECO6_RTL)
SRC_$(ECO1)     := $(ECO1_SRC)
SRC_$(ECO2)     := $(ECO2_SRC)
SRC_$(ECO3)     := $(ECO3_SRC)
SRC_$(ECO4)     := $(ECO4_SRC)
SRC_$(ECO5)     := $(ECO5_SRC)
SRC_$(ECO6)     := $(ECO6_SRC)
CHAINS_frozen   := $(BUILD)/stitch/chains.rpt
CHAINS_$(ECO3)  := $(ECO3_BUILD)/stitch/chains.rpt
CHAINS_$(ECO4)  := $(ECO4_BUILD)/stitch/chains.rpt
CHAINS_$(ECO5)  := $(ECO5_BUILD)/stitch/chains.rpt
CHAINS_$(ECO6)  := $(ECO6_BUILD)/stitch/chains.rpt


comma := ,

export THREADS PDK_ROOT FLOW_HOME
ifdef ANTENNA_SPLIT_RATIO
export ANTENNA_SPLIT_RATIO
endif
ifdef TRUNK_STACK_BLOCKERS
export TRUNK_STACK_BLOCKERS
endif
ifdef CLOCK_INVERTER_FLOOR
export CLOCK_INVERTER_FLOOR
endif
export FLOW_BUILD := $(BUILD)

.PHONY: synth synth-units rules floorplan pdn scan place check-floorplan timing rule-report early equiv ci ci-quick FORCE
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
	$(2) > $(BUILD)/$(1)/$(notdir $(1)).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt; \
	cat $(BUILD)/$(1)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(notdir $(1)).log; exit $$status; fi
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
# The SRAM views limit addr0, wmask0 and addr1 to 0.04 ns of slew, which no cell meets. The flow's run-time
# copies drop that limit, or with SRAM_PIN_SLEW set hold those pins to it instead, so that repair runs and
# meets it. The third change's layout is built with 0.5 ns, the views' own default limit.
SRAM_PIN_SLEW ?=
SRAM_VIEW_EDIT := $(if $(SRAM_PIN_SLEW),s/max_transition *: *0.04 *;/max_transition : $(SRAM_PIN_SLEW) ;/,/max_transition *: *0.04 *;/d)

$(BUILD)/rules/rules.tcl: $(BUILD)/rules.stamp
	@mkdir -p $(BUILD)/lib
	for name in $(SRAMS); do \
	  sed '$(SRAM_VIEW_EDIT)' $(KIT)/sky130_sram_macros/lib/$${name}_TT_1p8V_25C.lib \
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
	@cat $(BUILD)/check_floorplan/check_floorplan.log | grep -E '^(PASS|FAIL|floorplan|utilization)'

timing: $(BUILD)/place/place.odb
	$(call run_stage,timing_func,SDC_MODE=func $(PNR) flow/report_timing.tcl)
	$(call run_stage,timing_shift,SDC_MODE=shift $(PNR) flow/report_timing.tcl)

rule-report: $(BUILD)/place/place.odb
	$(call run_stage,rule_report,RULE_STAGE=place $(PNR) flow/rule_report.tcl)

# EARLY_OUT gives the run a folder of its own, and EARLY_CONFIG names a change's configuration.
EARLY_CONFIG ?= signoff/$(TOP).toml

early: $(BUILD)/place/place.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD)/place/$(TOP).def $(if $(EARLY_OUT),--out $(EARLY_OUT))

# The netlist of a layout stage against the RTL, with the synthesis stages as hints. EQUIV_FROM=stitch
# proves the netlist with its scan chains.
EQUIV_FROM ?= place

equiv: $(BUILD)/$(EQUIV_FROM)/$(EQUIV_FROM).odb
	$(call run_stage,equiv,DESIGN_TOP=$(TOP) RTL_FILES="$(RTL)" EQUIV_NETLIST=$(BUILD)/$(EQUIV_FROM)/$(TOP).v \
	  EQUIV_STAGES=$(BUILD)/synth/stages EQUIV_DIR=$(BUILD)/equiv $(EQUIVALENCE))
	@grep -E '^(reference finding|equivalence)|Verdict' $(BUILD)/equiv/equiv.log

# PIN-ACCESS TRIAL
# One turned frame SRAM routed alone with its port-0 pins on registers and its port-1 pins tied, placed as
# the floorplan places it (gap) and with its pin column on a reserved track (track).
.PHONY: pin-trial
pin-trial: $(BUILD)/rules/rules.tcl
	@for placement in gap track; do \
	  TRIAL_DIR=$(BUILD)/pin_trial TRIAL_PLACEMENT=$$placement $(PNR) flow/pin_access_trial.tcl \
	    > $(BUILD)/pin_trial_$$placement.log 2>&1 || { tail -20 $(BUILD)/pin_trial_$$placement.log; exit 1; }; \
	  grep -E '^(column shift|pin trial)' $(BUILD)/pin_trial_$$placement.log; \
	done

# The synthesized netlist against the RTL, a strict proof beside the sign-off rtl check, which matches
# registers and rests some compare points on random runs.
.PHONY: equiv-synth
equiv-synth: $(SYNTH_$(LAYOUT))/$(TOP).v
	$(call run_stage,equiv_synth_$(LAYOUT),DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_$(LAYOUT))" \
	  EQUIV_NETLIST=$(SYNTH_$(LAYOUT))/$(TOP).v EQUIV_STAGES=$(SYNTH_$(LAYOUT))/stages \
	  EQUIV_DIR=$(BUILD)/equiv_synth_$(LAYOUT) $(EQUIVALENCE))
	@grep -E '^(reference finding|equivalence)|Verdict' $(BUILD)/equiv_synth_$(LAYOUT)/equiv_synth_$(LAYOUT).log

# CONTINUOUS INTEGRATION
# A sign-off step passes on SIGNOFF PASS or PARTIAL. OPEN exits 0 as well, so the verdict line is read
# beside the exit code.
define signoff_verdict
	@mkdir -p build/signoff
	$(1) > build/signoff/$(2).log 2>&1; status=$$?; cat build/signoff/$(2).log; \
	tail -n 1 build/signoff/$(2).log | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' && [ $$status -eq 0 ]
endef

QUICK := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

# The quick checks of the frozen design and of the released change run side by side, each with its own
# folder and log.
CI_CONFIGS := $(TOP) $(TOP)_eco6

ci-quick: $(ECO6_SRC)/design.json
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for config in $(CI_CONFIGS); do \
	  signoff run signoff/$$config.toml --only $(QUICK) -j 5 --out build/signoff/ci-$$config \
	    > build/signoff/ci-$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CI_CONFIGS); do \
	  cat build/signoff/ci-$$config.log; \
	  tail -n 1 build/signoff/ci-$$config.log | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' || status=1; \
	done; \
	exit $$status

# The flow through placement, its checks and the proof run on the released change's copy.
ci:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) eco2-sources eco3-sources eco4-sources eco5-sources eco6-sources
	python3 -m pytest -q $(ECO6_SRC)/tests
	$(MAKE) ci-quick
	$(MAKE) reset-crossings LAYOUT=$(ECO6)
	$(MAKE) reset-crossings-fault
	$(MAKE) directed-fault-eco4
	$(MAKE) directed-fault-eco5
	$(MAKE) directed-fault-eco6
	$(MAKE) unit LAYOUT=$(ECO6)
	$(MAKE) unit-fault
	$(MAKE) eco6-stage ECO6_TARGET=place THREADS=8
	$(MAKE) eco6-stage ECO6_TARGET=check-floorplan
	$(call signoff_verdict,$(MAKE) --no-print-directory eco6-stage ECO6_TARGET=early \
	  EARLY_CONFIG=signoff/$(TOP)_eco6.toml EARLY_OUT=build/signoff/ci-early,ci-early)
	$(MAKE) eco6-stage ECO6_TARGET=equiv
	$(MAKE) eco6-stage ECO6_TARGET=stitch THREADS=8
	$(MAKE) eco6-stage ECO6_TARGET=scan-sim SCAN_FROM=stitch
	for layout in $(LAYOUTS); do $(MAKE) xcheck LAYOUT=$$layout && $(MAKE) directed LAYOUT=$$layout || exit 1; done

# SCAN CHAINS
# The chains are stitched by location after placement. scan-sim shifts a random pattern through
# the stitched netlist, and xcheck looks for unknown control outputs after each reset of the RTL.
include tools/simulation.mk

.PHONY: stitch scan-sim xcheck directed

stitch: $(BUILD)/stitch/stitch.odb

STAMP_stitch := flow/stitch.tcl $(LOADER) $(SDC) $(BUILD)/place/place.odb

$(BUILD)/stitch.stamp: | $(BUILD)/place/place.odb

$(BUILD)/stitch/stitch.odb: $(BUILD)/stitch.stamp
	$(call run_stage,stitch,$(PNR) flow/stitch.tcl)

# A final layout's netlist keeps the chains of the stitch stage. SCAN_FROM=stitch judges the stitch stage
# itself, as CI does, and otherwise the netlist of the layout that LAYOUT names.
SCAN_FROM    ?= $(LAYOUT)
SCAN_NETLIST ?= $(if $(filter stitch,$(SCAN_FROM)),$(BUILD)/stitch/$(TOP).v,$(NETLIST_$(SCAN_FROM)))
SCAN_CHAINS  ?= $(if $(filter stitch,$(SCAN_FROM)),$(BUILD)/stitch/chains.rpt,$(CHAINS_$(SCAN_FROM)))
SRAM_MODELS  := $(foreach name,$(SRAMS),tb/models/$(name).v)

# The simulation checks the chains that the report lists, so the report must also hold every
# scan flop of the netlist but the spare cells' flops, whose inputs and clock are tied low.
scan-sim: $(if $(filter stitch,$(SCAN_FROM)),$(BUILD)/stitch/stitch.odb,$(DB_$(SCAN_FROM)) $(BUILD)/start/start.odb)
	$(call run_stage,scan_sim_$(SCAN_FROM),$(SCAN_SIM) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) \
	  +chains=$(SCAN_CHAINS))
	@grep -E '^(chain|scan shift)' $(BUILD)/scan_sim_$(SCAN_FROM)/scan_sim_$(SCAN_FROM).log
	@flops=$$(grep -E '^ *sky130_fd_sc_hd__s(e)?df' $(SCAN_NETLIST) | grep -vc ' spare_'); \
	spares=$$(grep -E '^ *sky130_fd_sc_hd__s(e)?df' $(SCAN_NETLIST) | grep -c ' spare_'); \
	chained=$$(awk '$$1 ~ /^[0-9]+$$/ {sum += $$3} END {print sum + 0}' $(SCAN_CHAINS)); \
	echo "scan flops: $$flops in the netlist, $$chained on chains, and $$spares spare flops off the chains"; \
	[ "$$flops" -gt 0 ] && [ "$$flops" -eq "$$chained" ]

# The reset and directed runs take the RTL of the layout that LAYOUT names.
xcheck: $(if $(filter frozen,$(LAYOUT)),,$(SRC_$(LAYOUT))/design.json)
	$(call run_stage,xcheck_$(LAYOUT),$(XCHECK) $(RTL_$(LAYOUT)) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
	  tests/xcheck/reset_x_tb.sv)
	@grep -E '^(all resets|rst_|reset x check)' $(BUILD)/xcheck_$(LAYOUT)/xcheck_$(LAYOUT).log

# Channel disable, core reset and register-port reset hazards, a link drop count past bit 13 and a lock
# clear held across a disable, each run with its own log, on the RTL and cases of the layout that LAYOUT
# names. The target fails unless every log holds its pass line.
# The pause run joins from the second change on, which mends what it shows; directed-fault shows that it
# fails before.
DIRECTED_BASE  := disable_inflight core_reset_frame_read reg_reset_write link_drop_count lock_clear_disable
DIRECTED_FAULTS := disable_strobe reg_reset_race core_reset_race
DIRECTED_ECO3  := $(DIRECTED_FAULTS) core_reset_torn_read history_read_collision reg_reset_short_pulse
DIRECTED_TESTS ?= $(DIRECTED_BASE) $(if $(filter $(ECO2) $(ECO3) $(ECO4) $(ECO5) $(ECO6),$(LAYOUT)),adc_valid_pause) \
  $(if $(filter $(ECO3) $(ECO4) $(ECO5) $(ECO6),$(LAYOUT)),$(DIRECTED_ECO3)) \
  $(if $(filter $(ECO4) $(ECO5) $(ECO6),$(LAYOUT)),reg_reset_ack_hang) \
  $(if $(filter $(ECO5) $(ECO6),$(LAYOUT)),reg_reset_reissue) $(if $(filter $(ECO6),$(LAYOUT)),core_reset_short_pulse_issue)
CASES_frozen   :=
CASES_$(ECO1)  := +cases=$(ECO1_SRC)/tests/cases
CASES_$(ECO2)  := +cases=$(ECO2_SRC)/tests/cases
CASES_$(ECO3)  := +cases=$(ECO3_SRC)/tests/cases
CASES_$(ECO4)  := +cases=$(ECO4_SRC)/tests/cases
CASES_$(ECO5)  := +cases=$(ECO5_SRC)/tests/cases
CASES_$(ECO6)  := +cases=$(ECO6_SRC)/tests/cases

directed: $(if $(filter frozen,$(LAYOUT)),,$(SRC_$(LAYOUT))/design.json)
	$(call run_stage,directed,for test in $(DIRECTED_TESTS); do \
	  began=$$(date +%s); \
	  $(DIRECTED) $(RTL_$(LAYOUT)) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/directed/directed_tb.sv \
	    +test=$$test $(CASES_$(LAYOUT)) > $(BUILD)/directed/$$test.log 2>&1; \
	  echo "$$test: exit $$? in $$(( $$(date +%s) - began )) s"; \
	done)
	@status=0; for test in $(DIRECTED_TESTS); do \
	  grep -E '^(DIRECTED|FIGURE)' $(BUILD)/directed/$$test.log; \
	  grep -qx "DIRECTED PASS $$test" $(BUILD)/directed/$$test.log || status=1; \
	done; cat $(BUILD)/directed/directed.log; exit $$status

# The pause run must fail on the first change's RTL and cases, with a position mismatch, and each run that
# the third change adds must fail on the second change's RTL with a mismatch, as must the bench run of the
# case frame_end_gap. The other runs of the third change are left out. The torn read run needs a register
# file whose answer does not clear at once, and the last two runs were written for mutants that the bench
# left alive; their failures are recorded in runs/route-21.rst.
.PHONY: directed-fault
directed-fault: $(ECO1_SRC)/design.json $(ECO2_SRC)/design.json $(ECO3_SRC)/design.json
	@mkdir -p $(BUILD)/directed
	@if $(DIRECTED) $(ECO1_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/directed/directed_tb.sv \
	  +test=adc_valid_pause $(CASES_$(ECO1)) > $(BUILD)/directed/adc_valid_pause_$(ECO1).log 2>&1 \
	  && grep -qx "DIRECTED PASS adc_valid_pause" $(BUILD)/directed/adc_valid_pause_$(ECO1).log; then \
	  echo "adc_valid_pause passed on $(ECO1)"; exit 1; fi
	@grep -E '^(MISMATCH|DIRECTED)' $(BUILD)/directed/adc_valid_pause_$(ECO1).log | head -8
	@grep -q "^MISMATCH" $(BUILD)/directed/adc_valid_pause_$(ECO1).log || { echo "no mismatch line"; exit 1; }
	@echo "adc_valid_pause fails on $(ECO1) as it must"
	@for test in $(DIRECTED_FAULTS); do \
	  log=$(BUILD)/directed/$${test}_$(ECO2).log; \
	  $(DIRECTED) $(ECO2_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/directed/directed_tb.sv \
	    +test=$$test $(CASES_$(ECO3)) > $$log 2>&1; \
	  if grep -qx "DIRECTED PASS $$test" $$log; then echo "$$test passed on $(ECO2)"; exit 1; fi; \
	  grep -q "^MISMATCH" $$log || { tail -5 $$log; echo "$$test: no mismatch line on $(ECO2)"; exit 1; }; \
	  grep -m 2 -E '^MISMATCH' $$log; echo "$$test fails on $(ECO2) as it must"; \
	done
	@log=$(BUILD)/directed/frame_end_gap_$(ECO2).log; \
	$(BENCH) $(ECO2_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(ECO3_SRC)/tb/durian_ssc_tb.sv \
	  +test=adc_reset +case=frame_end_gap $(CASES_$(ECO3)) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log; then echo "frame_end_gap passed on $(ECO2)"; exit 1; fi; \
	grep -q "^MISMATCH" $$log || { tail -5 $$log; echo "frame_end_gap: no mismatch line on $(ECO2)"; exit 1; }; \
	grep -m 2 -E '^MISMATCH' $$log; echo "frame_end_gap fails on $(ECO2) as it must"

# The directed run that the fourth change adds must fail on the third change's RTL with a mismatch, and
# the bench case half_sample must fail there on its acquisition check.
.PHONY: directed-fault-eco4
directed-fault-eco4: $(ECO3_SRC)/design.json $(ECO4_SRC)/design.json
	@mkdir -p $(BUILD)/directed
	@log=$(BUILD)/directed/reg_reset_ack_hang_$(ECO3).log; \
	$(DIRECTED) $(ECO3_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/directed/directed_tb.sv \
	  +test=reg_reset_ack_hang $(CASES_$(ECO3)) > $$log 2>&1; \
	if grep -qx "DIRECTED PASS reg_reset_ack_hang" $$log; then echo "reg_reset_ack_hang passed on $(ECO3)"; exit 1; fi; \
	grep -q "^MISMATCH" $$log || { tail -5 $$log; echo "reg_reset_ack_hang: no mismatch line on $(ECO3)"; exit 1; }; \
	grep -m 2 -E '^MISMATCH' $$log; echo "reg_reset_ack_hang fails on $(ECO3) as it must"
	@log=$(BUILD)/directed/half_sample_$(ECO3).log; \
	$(BENCH) $(ECO3_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(ECO4_SRC)/tb/durian_ssc_tb.sv \
	  +test=workload +case=half_sample +acquire_within=20 $(CASES_$(ECO4)) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log; then echo "half_sample passed on $(ECO3)"; exit 1; fi; \
	grep -q "^MISMATCH.*valid frame records in a row" $$log || { tail -5 $$log; echo "half_sample: no acquisition mismatch on $(ECO3)"; exit 1; }; \
	grep -m 3 -E '^MISMATCH' $$log; echo "half_sample fails on $(ECO3) as it must"

# The directed run that the fifth change adds must fail on the fourth change's RTL with a mismatch, and
# the bench case lateral_half must fail there on its check that frames stay valid after acquisition.
.PHONY: directed-fault-eco5
directed-fault-eco5: $(ECO4_SRC)/design.json $(ECO5_SRC)/design.json
	@mkdir -p $(BUILD)/directed
	@log=$(BUILD)/directed/reg_reset_reissue_$(ECO4).log; \
	$(DIRECTED) $(ECO4_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/directed/directed_tb.sv \
	  +test=reg_reset_reissue $(CASES_$(ECO4)) > $$log 2>&1; \
	if grep -qx "DIRECTED PASS reg_reset_reissue" $$log; then echo "reg_reset_reissue passed on $(ECO4)"; exit 1; fi; \
	grep -q "^MISMATCH" $$log || { tail -5 $$log; echo "reg_reset_reissue: no mismatch line on $(ECO4)"; exit 1; }; \
	grep -m 2 -E '^MISMATCH' $$log; echo "reg_reset_reissue fails on $(ECO4) as it must"
	@log=$(BUILD)/directed/lateral_half_$(ECO4).log; \
	$(BENCH) $(ECO4_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(ECO5_SRC)/tb/durian_ssc_tb.sv \
	  +test=workload +case=lateral_half +acquire_within=10 +keep_valid +max_errors=1000 $(CASES_$(ECO5)) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log; then echo "lateral_half passed on $(ECO4)"; exit 1; fi; \
	grep -q "^MISMATCH.*invalid, after" $$log || { tail -5 $$log; echo "lateral_half: no mismatch of a frame lost after acquisition on $(ECO4)"; exit 1; }; \
	grep -m 3 -E '^MISMATCH.*invalid, after' $$log; echo "lateral_half fails on $(ECO4) as it must"

# The directed run that the sixth change adds must fail on the fifth change's RTL with a mismatch, and
# the bench cases false_lock and lateral_trap must fail there on their acquisition check.
.PHONY: directed-fault-eco6
directed-fault-eco6: $(ECO5_SRC)/design.json $(ECO6_SRC)/design.json
	@mkdir -p $(BUILD)/directed
	@log=$(BUILD)/directed/core_reset_short_pulse_issue_$(ECO5).log; \
	$(DIRECTED) $(ECO5_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/directed/directed_tb.sv \
	  +test=core_reset_short_pulse_issue $(CASES_$(ECO5)) > $$log 2>&1; \
	if grep -qx "DIRECTED PASS core_reset_short_pulse_issue" $$log; then echo "core_reset_short_pulse_issue passed on $(ECO5)"; exit 1; fi; \
	grep -q "^MISMATCH" $$log || { tail -5 $$log; echo "core_reset_short_pulse_issue: no mismatch line on $(ECO5)"; exit 1; }; \
	grep -m 2 -E '^MISMATCH' $$log; echo "core_reset_short_pulse_issue fails on $(ECO5) as it must"
	@for case in false_lock lateral_trap; do \
	  log=$(BUILD)/directed/$${case}_$(ECO5).log; \
	  $(BENCH) $(ECO5_RTL) $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(ECO6_SRC)/tb/durian_ssc_tb.sv \
	    +test=workload +case=$$case +acquire_within=10 +keep_valid +max_errors=1000 $(CASES_$(ECO6)) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then echo "$$case passed on $(ECO5)"; exit 1; fi; \
	  grep -q "^MISMATCH.*valid frame records in a row" $$log || { tail -5 $$log; echo "$$case: no acquisition mismatch on $(ECO5)"; exit 1; }; \
	  grep -m 2 -E '^MISMATCH.*valid frame records in a row' $$log; echo "$$case fails on $(ECO5) as it must"; \
	done

# UNIT RUN
# The phase detector's slicer, error and half-sample run against the specification's rule, on the RTL of
# the layout that LAYOUT names from the fifth change on. unit-fault requires a failure on a copy whose pair
# comparison is off by two LSB of four times the sample, a mutant that the bench leaves alive.
UNIT_FILES = $(filter %/clock_gate.sv %/phase_detector.sv,$(RTL_$(1))) tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tests/units/phase_detector_tb.sv

.PHONY: unit unit-fault
unit: $(SRC_$(LAYOUT))/design.json
	$(call run_stage,unit_$(LAYOUT),$(call UNIT,phase_detector) $(call UNIT_FILES,$(LAYOUT)))
	@grep -E '^(MISMATCH|UNIT)' $(BUILD)/unit_$(LAYOUT)/unit_$(LAYOUT).log | tail -5
	@grep -qx "UNIT PASS phase_detector" $(BUILD)/unit_$(LAYOUT)/unit_$(LAYOUT).log

unit-fault: $(ECO6_SRC)/design.json
	@rm -rf $(BUILD)/unit_fault && mkdir -p $(BUILD)/unit_fault
	sed 's/previous_quintuple >= {1.b0, current_magnitude, 2.b00}/previous_quintuple >= {1'"'"'b0, current_magnitude, 2'"'"'b10}/' \
	  $(ECO6_SRC)/rtl/phase_detector.sv > $(BUILD)/unit_fault/phase_detector.sv
	@! cmp -s $(ECO6_SRC)/rtl/phase_detector.sv $(BUILD)/unit_fault/phase_detector.sv || { echo "unit-fault: no mutant made"; exit 1; }
	@$(call UNIT,phase_detector) $(ECO6_SRC)/rtl/clock_gate.sv $(BUILD)/unit_fault/phase_detector.sv \
	  tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/units/phase_detector_tb.sv > $(BUILD)/unit_fault/unit.log 2>&1; \
	if grep -q "^UNIT PASS" $(BUILD)/unit_fault/unit.log; then echo "unit run passed the mutant"; exit 1; fi; \
	grep -q "^MISMATCH" $(BUILD)/unit_fault/unit.log || { tail -5 $(BUILD)/unit_fault/unit.log; echo "unit-fault: no mismatch line"; exit 1; }; \
	grep -m 2 "^MISMATCH" $(BUILD)/unit_fault/unit.log; echo "the unit run fails on the mutant as it must"

# RESET CROSSINGS
# No flop that one reset clears asynchronously may be sampled by a flop outside that reset, but for the
# first stage of a declared synchronizer. The RTL of the layout that LAYOUT names is elaborated flat. The
# second change's RTL breaks the rule at the register bridge and the FIFO write sides, and
# reset-crossings-fault requires that failure.
RESET_CROSSINGS = python3 flow/reset_crossings.py $(RTL_$(1)) $(foreach model,$(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v,--lib $(model)) \
  --crossings signoff/common.toml

.PHONY: reset-crossings reset-crossings-fault
reset-crossings: $(if $(filter frozen,$(LAYOUT)),,$(SRC_$(LAYOUT))/design.json)
	@mkdir -p $(BUILD)/reset_crossings
	@$(call RESET_CROSSINGS,$(LAYOUT)) > $(BUILD)/reset_crossings/$(LAYOUT).log 2>&1; status=$$?; \
	grep -E '^(flops|crossings|reset_crossings)' $(BUILD)/reset_crossings/$(LAYOUT).log; \
	if [ $$status -eq 0 ]; then echo "RESET CROSSINGS PASS $(LAYOUT)"; else echo "RESET CROSSINGS FAIL $(LAYOUT)"; exit 1; fi

reset-crossings-fault: $(ECO2_SRC)/design.json
	@mkdir -p $(BUILD)/reset_crossings
	@$(call RESET_CROSSINGS,$(ECO2)) > $(BUILD)/reset_crossings/$(ECO2)_fault.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then tail -5 $(BUILD)/reset_crossings/$(ECO2)_fault.log; \
	  echo "reset-crossings ends with exit $$status on $(ECO2), not a failure"; exit 1; fi; \
	grep -q 'u_reg_bridge.acc_req (rst_reg_n)' $(BUILD)/reset_crossings/$(ECO2)_fault.log || \
	  { echo "reset-crossings failed on $(ECO2), but not on the bridge's request"; exit 1; }; \
	grep -E '^crossings' $(BUILD)/reset_crossings/$(ECO2)_fault.log; \
	echo "reset-crossings fails on $(ECO2) as it must"

# SRAM PIN SLEW
# Slew at every SRAM address and mask pin of the layout that LAYOUT names, at each corner with its own
# extraction, against the views' own default limit of 0.5 ns. The frozen design, whose flow held these
# pins only to the design limit of 1.5 ns, misses it, and sram-slew-fault requires that failure.
SRAM_SLEW_LIMIT := 0.5

.PHONY: sram-slew sram-slew-fault
sram-slew: $(LAYOUT_DB)
	@mkdir -p $(BUILD)/sram_slew_$(LAYOUT)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  SLEW_CORNER=$$corner SLEW_LIMIT=$(SRAM_SLEW_LIMIT) SLEW_DB=$(LAYOUT_DB) \
	    SLEW_REPORT=$(BUILD)/sram_slew_$(LAYOUT)/$$corner.rpt $(PNR) flow/sram_slew.tcl \
	    > $(BUILD)/sram_slew_$(LAYOUT)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(sram slew|SRAM SLEW)' $(BUILD)/sram_slew_$(LAYOUT)/$$corner.log || { tail -5 $(BUILD)/sram_slew_$(LAYOUT)/$$corner.log; status=1; }; \
	done; exit $$status

sram-slew-fault: $(DB_frozen)
	@if $(MAKE) --no-print-directory sram-slew LAYOUT=frozen > $(BUILD)/sram_slew_fault.log 2>&1; then \
	  cat $(BUILD)/sram_slew_fault.log; echo "sram-slew passed the frozen design"; exit 1; fi
	@grep -q '^SRAM SLEW FAIL ss_100C_1v60' $(BUILD)/sram_slew_fault.log || { cat $(BUILD)/sram_slew_fault.log; echo "sram-slew failed, but not on its count"; exit 1; }
	@grep -E '^sram slew' $(BUILD)/sram_slew_fault.log
	@echo "sram-slew fails on the frozen design as it must"

# SRAM HOLD AT THE FAST CORNER
# Hold slack at every SRAM input at ff with the layout's extracted parasitics, and with the macros' early
# delays and hold requirements derated by 0.90, 0.80 and 0.70. The SRAMs have a typical view only.
# HOLD_FORCE_DERATE=0.5 derates every cell and net early and must make the target fail.
HOLD_DB         ?= $(DB_$(LAST_ECO))
HOLD_SPEF       ?= $(VIEWS)/$(TOP)_ff_n40C_1v95.spef
HOLD_SRAM_VIEWS ?= $(BUILD)/lib

.PHONY: sram-hold

sram-hold:
	$(call run_stage,sram_hold,HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_SRAM_VIEWS=$(HOLD_SRAM_VIEWS) \
	  HOLD_REPORTS=$(BUILD)/sram_hold $(PNR) flow/sram_hold.tcl)
	@grep -E '^(worst|sram|PASS|FAIL)' $(BUILD)/sram_hold/sram_hold.log

# CLOCK TREE, ROUTING AND FINAL VIEWS
# The tree starts from the stitched database once the scan stage exists, else from placement.
CTS_FROM := $(if $(wildcard flow/stitch.tcl),stitch,place)

.PHONY: cts route rule-report-route rule-report-bad final clock-report clock-report-route

cts:   $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
final: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png

STAMP_cts   := flow/cts.tcl flow/tree_sites.tcl flow/trunk_keepouts.tcl flow/trunk_runs.tcl $(ROUTER_HOOKS) flow/corners.tcl $(SDC) $(BUILD)/$(CTS_FROM)/$(CTS_FROM).odb
STAMP_route := flow/route.tcl flow/skew_taps.tcl flow/trunk_keepouts.tcl flow/trunk_runs.tcl flow/antennas.tcl $(ROUTER_HOOKS) flow/corners.tcl flow/reserved_tracks.tcl $(SDC) $(BUILD)/cts/cts.odb
STAMP_final := flow/gds_merge.py $(BUILD)/eco/eco.odb

$(BUILD)/cts.stamp:   | $(BUILD)/$(CTS_FROM)/$(CTS_FROM).odb
$(BUILD)/route.stamp: | $(BUILD)/cts/cts.odb
$(BUILD)/final.stamp: | $(BUILD)/eco/eco.odb

$(BUILD)/cts/cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,cts,CTS_FROM=$(CTS_FROM) $(PNR) flow/cts.tcl)

$(BUILD)/route/route.odb: $(BUILD)/route.stamp
	$(call run_stage,route,$(PNR) flow/route.tcl)

# ECO
# The routed design is mended where the trunk rule is missed (flow/eco.tcl), in rounds.
STAMP_eco := flow/eco.tcl flow/eco_rounds.sh flow/trunk_keepouts.tcl flow/trunk_runs.tcl flow/antennas.tcl flow/rule_report.tcl \
  $(ROUTER_HOOKS) flow/corners.tcl flow/reserved_tracks.tcl $(SDC) $(BUILD)/route/route.odb
$(BUILD)/eco.stamp: | $(BUILD)/route/route.odb

.PHONY: eco
eco: $(BUILD)/eco/eco.odb
$(BUILD)/eco/eco.odb: $(BUILD)/eco.stamp
	@start=$$(date +%s); \
	PNR="$(PNR)" sh flow/eco_rounds.sh $(BUILD) > $(BUILD)/eco.log 2>&1; status=$$?; \
	mv $(BUILD)/eco.log $(BUILD)/eco/eco.log 2>/dev/null; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(BUILD)/eco/runtime.txt; cat $(BUILD)/eco/runtime.txt; \
	grep -E '^eco' $(BUILD)/eco/eco.log; exit $$status

# FIRST AND SECOND CHANGES: SOURCES
# The first two changes were laid out as a patch of release 1.2's database and a metal-only edit of that
# patch. The later changes are laid out anew, so those layouts and their scripts (flow/patch.tcl,
# flow/metal_eco.tcl and the files they use) are no longer built; they run at the commit that the README
# names. The two changes' patches apply to every later copy, and their own copies serve the fault
# demonstrations below.
.PHONY: eco1-sources eco2-sources
eco1-sources: $(ECO1_SRC)/design.json
eco2-sources: $(ECO2_SRC)/design.json

STAMP_eco1_sources := $(ECO_INPUTS) $(wildcard eco/$(ECO1)/*.patch)
STAMP_eco2_sources := $(ECO_INPUTS) $(wildcard eco/$(ECO1)/*.patch) $(wildcard eco/$(ECO2)/*.patch)

$(ECO1_SRC)/design.json: $(BUILD)/eco1_sources.stamp
	$(call run_stage,$(ECO1)/sources,sh flow/eco_sources.sh $(ECO1_SRC) eco/$(ECO1))

$(ECO2_SRC)/design.json: $(BUILD)/eco2_sources.stamp
	$(call run_stage,$(ECO2)/sources,sh flow/eco_sources.sh $(ECO2_SRC) eco/$(ECO1) eco/$(ECO2))

# START
# Release 1.2's final database, its netlist as the layout holds it and its chains. The DEF must equal
# release 1.2's final DEF, whose SHA-256 is recorded here; start-check fails on any other DEF (START_DEF
# names another file to judge).
START_DEF_SHA256 := 07c3dda30476f1ff9b553f0cd70cadf61f6270f0f02d52f781a1b64ef93fed0c
START_DEF        ?= $(BUILD)/start/$(TOP).def

.PHONY: start start-check
start: $(BUILD)/start/start.odb

$(BUILD)/start/start.odb: $(BUILD)/eco/eco.odb
	@rm -rf $(BUILD)/start && mkdir -p $(BUILD)/start
	cp $(BUILD)/eco/$(TOP).def $(BUILD)/start/$(TOP).def
	cp $(BUILD)/eco/eco.odb $(BUILD)/start/start.odb.new
	NETLIST_DB=$(BUILD)/start/start.odb.new NETLIST_OUT=$(BUILD)/start/$(TOP).v $(PNR) flow/write_netlist.tcl \
	  > $(BUILD)/start/netlist.log 2>&1
	cp $(BUILD)/stitch/chains.rpt $(BUILD)/start/chains.rpt
	@$(MAKE) --no-print-directory start-check || { rm -f $(BUILD)/start/start.odb.new; exit 1; }
	mv $(BUILD)/start/start.odb.new $@

start-check:
	@test -f $(START_DEF) || { echo "START FAIL: no start DEF at $(START_DEF)"; exit 1; }
	@sum=$$(sha256sum $(START_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(START_DEF_SHA256)" ]; then echo "START PASS: $(START_DEF) is release 1.2's final DEF ($$sum)"; \
	else echo "START FAIL: $(START_DEF) has SHA-256 $$sum, release 1.2's final DEF has $(START_DEF_SHA256)"; exit 1; fi

# THIRD CHANGE: NEW LAYOUT
# The third change's sources carry all three folders' patches. Its RTL adds registers on the gated clocks
# and changes the reset of registers at the register bridge, and its SRAM address nets need repair for
# the 0.5 ns pin limit, so it is laid out anew by the frozen design's stages in a build folder of its own.
# The final netlist is written from the final database for the scan check.
.PHONY: eco3-sources eco3-final
eco3-sources: $(ECO3_SRC)/design.json

STAMP_eco3_sources := $(ECO_INPUTS) $(foreach change,$(ECO1) $(ECO2) $(ECO3),$(wildcard eco/$(change)/*.patch))

$(ECO3_SRC)/design.json: $(BUILD)/eco3_sources.stamp
	$(call run_stage,$(ECO3)/sources,sh flow/eco_sources.sh $(ECO3_SRC) eco/$(ECO1) eco/$(ECO2) eco/$(ECO3))

# The third change's routing also splits wires that rest on three diodes past a side-area ratio of 2,600
# (flow/antennas.tcl), since three diodes allow 3,121 by the kit's rule and the router's own check does
# not see such wires as long.
ECO3_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) DESIGN=$(ECO3_SRC)/design.json SRAM_PIN_SLEW=0.5 \
  ANTENNA_SPLIT_RATIO=2600

eco3-final: $(ECO3_SRC)/design.json
	+@$(ECO3_MAKE) final
	@if [ ! -f $(NETLIST_$(ECO3)) ] || [ $(DB_$(ECO3)) -nt $(NETLIST_$(ECO3)) ]; then \
	  NETLIST_DB=$(DB_$(ECO3)) NETLIST_OUT=$(NETLIST_$(ECO3)) $(PNR) flow/write_netlist.tcl \
	    > $(ECO3_BUILD)/final/netlist.log 2>&1 || { tail -20 $(ECO3_BUILD)/final/netlist.log; exit 1; }; \
	fi

$(DB_$(ECO3)) $(NETLIST_$(ECO3)) $(ECO3_BUILD)/final/$(TOP).gds $(SYNTH_$(ECO3))/$(TOP).v: eco3-final ;

# Stages of the third change's own build, by name (ECO3_TARGET=check-floorplan, for one).
.PHONY: eco3-stage
eco3-stage: $(ECO3_SRC)/design.json
	+@$(ECO3_MAKE) $(ECO3_TARGET)

# FOURTH CHANGE: NEW LAYOUT
# The fourth change adds gates to the phase detector, the equalizer's hold and the register bridge of
# every channel, and the third change's layout has no spare cells, so it is laid out anew by the same
# stages and settings as the third.
.PHONY: eco4-sources eco4-final eco4-stage
eco4-sources: $(ECO4_SRC)/design.json

STAMP_eco4_sources := $(ECO_INPUTS) $(foreach change,$(ECO1) $(ECO2) $(ECO3) $(ECO4),$(wildcard eco/$(change)/*.patch))

$(ECO4_SRC)/design.json: $(BUILD)/eco4_sources.stamp
	$(call run_stage,$(ECO4)/sources,sh flow/eco_sources.sh $(ECO4_SRC) eco/$(ECO1) eco/$(ECO2) eco/$(ECO3) eco/$(ECO4))

ECO4_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO4_BUILD) DESIGN=$(ECO4_SRC)/design.json SRAM_PIN_SLEW=0.5 \
  ANTENNA_SPLIT_RATIO=2600

eco4-final: $(ECO4_SRC)/design.json
	+@$(ECO4_MAKE) final
	@if [ ! -f $(NETLIST_$(ECO4)) ] || [ $(DB_$(ECO4)) -nt $(NETLIST_$(ECO4)) ]; then \
	  NETLIST_DB=$(DB_$(ECO4)) NETLIST_OUT=$(NETLIST_$(ECO4)) $(PNR) flow/write_netlist.tcl \
	    > $(ECO4_BUILD)/final/netlist.log 2>&1 || { tail -20 $(ECO4_BUILD)/final/netlist.log; exit 1; }; \
	fi

$(DB_$(ECO4)) $(NETLIST_$(ECO4)) $(ECO4_BUILD)/final/$(TOP).gds $(SYNTH_$(ECO4))/$(TOP).v: eco4-final ;

# Stages of the fourth change's own build, by name (ECO4_TARGET=place, for one).
eco4-stage: $(ECO4_SRC)/design.json
	+@$(ECO4_MAKE) $(ECO4_TARGET)

# FIFTH CHANGE: NEW LAYOUT
# The fifth change adds flops to the phase detector and the register bridge of every channel, and the
# fourth change's layout has no spare cells, so it is laid out anew by the same stages and settings.
.PHONY: eco5-sources eco5-final eco5-stage
eco5-sources: $(ECO5_SRC)/design.json

STAMP_eco5_sources := $(ECO_INPUTS) $(foreach change,$(ECO1) $(ECO2) $(ECO3) $(ECO4) $(ECO5),$(wildcard eco/$(change)/*.patch))

$(ECO5_SRC)/design.json: $(BUILD)/eco5_sources.stamp
	$(call run_stage,$(ECO5)/sources,sh flow/eco_sources.sh $(ECO5_SRC) eco/$(ECO1) eco/$(ECO2) eco/$(ECO3) eco/$(ECO4) \
	  eco/$(ECO5))

ECO5_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO5_BUILD) DESIGN=$(ECO5_SRC)/design.json SRAM_PIN_SLEW=0.5 \
  ANTENNA_SPLIT_RATIO=2600

eco5-final: $(ECO5_SRC)/design.json
	+@$(ECO5_MAKE) final
	@if [ ! -f $(NETLIST_$(ECO5)) ] || [ $(DB_$(ECO5)) -nt $(NETLIST_$(ECO5)) ]; then \
	  NETLIST_DB=$(DB_$(ECO5)) NETLIST_OUT=$(NETLIST_$(ECO5)) $(PNR) flow/write_netlist.tcl \
	    > $(ECO5_BUILD)/final/netlist.log 2>&1 || { tail -20 $(ECO5_BUILD)/final/netlist.log; exit 1; }; \
	fi

$(DB_$(ECO5)) $(NETLIST_$(ECO5)) $(ECO5_BUILD)/final/$(TOP).gds $(SYNTH_$(ECO5))/$(TOP).v: eco5-final ;

# Stages of the fifth change's own build, by name (ECO5_TARGET=place, for one).
eco5-stage: $(ECO5_SRC)/design.json
	+@$(ECO5_MAKE) $(ECO5_TARGET)

# SIXTH CHANGE: NEW LAYOUT
# The sixth change adds flops to the register bridge, the burst timing, the frame buffer, the equalizer
# and the loop filter of every channel, and the fifth change's layout has no spare cells, so it is laid out
# anew by the same stages and settings. Its trunk mending also routes again the trunk nets that cover a
# missed pin's stack (TRUNK_STACK_BLOCKERS), since two stage inputs on one row shared a met3 track, and
# its clock inverters go no smaller than clkinv_4 (CLOCK_INVERTER_FLOOR), whose pins the router left by
# met1 runs.
.PHONY: eco6-sources eco6-final eco6-stage
eco6-sources: $(ECO6_SRC)/design.json

STAMP_eco6_sources := $(ECO_INPUTS) $(foreach change,$(ECO1) $(ECO2) $(ECO3) $(ECO4) $(ECO5) $(ECO6),$(wildcard eco/$(change)/*.patch))

$(ECO6_SRC)/design.json: $(BUILD)/eco6_sources.stamp
	$(call run_stage,$(ECO6)/sources,sh flow/eco_sources.sh $(ECO6_SRC) eco/$(ECO1) eco/$(ECO2) eco/$(ECO3) eco/$(ECO4) \
	  eco/$(ECO5) eco/$(ECO6))

ECO6_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO6_BUILD) DESIGN=$(ECO6_SRC)/design.json SRAM_PIN_SLEW=0.5 \
  ANTENNA_SPLIT_RATIO=2600 TRUNK_STACK_BLOCKERS=1 CLOCK_INVERTER_FLOOR=1

eco6-final: $(ECO6_SRC)/design.json
	+@$(ECO6_MAKE) final
	@if [ ! -f $(NETLIST_$(ECO6)) ] || [ $(DB_$(ECO6)) -nt $(NETLIST_$(ECO6)) ]; then \
	  NETLIST_DB=$(DB_$(ECO6)) NETLIST_OUT=$(NETLIST_$(ECO6)) $(PNR) flow/write_netlist.tcl \
	    > $(ECO6_BUILD)/final/netlist.log 2>&1 || { tail -20 $(ECO6_BUILD)/final/netlist.log; exit 1; }; \
	fi

$(DB_$(ECO6)) $(NETLIST_$(ECO6)) $(ECO6_BUILD)/final/$(TOP).gds $(SYNTH_$(ECO6))/$(TOP).v: eco6-final ;

# Stages of the sixth change's own build, by name (ECO6_TARGET=place, for one).
eco6-stage: $(ECO6_SRC)/design.json
	+@$(ECO6_MAKE) $(ECO6_TARGET)

# The four rule counts on a final routed database must each be zero. The final views are written
# whatever they are, so that sign-off can judge the layout, and make signoff runs this report too.
.PHONY: rule-report-route
rule-report-route: $(LAYOUT_DB)
	$(call run_stage,rule_report_$(LAYOUT),RULE_STAGE=route RULE_DB=$(LAYOUT_DB) $(PNR) flow/rule_report.tcl)
	@grep -E '^(trunk|padding|block|RULES)' $(BUILD)/rule_report_$(LAYOUT)/rule_report_$(LAYOUT).log

# The rule report must fail once its trunk count sees a trunk net routed on met2, once it sees a run of
# short met1 and met2 pieces, once it sees a met2 bridge over a pin, once its spacing count sees a shape
# beside a trunk via pad, and once it sees a shape beside a trunk wire, which must raise the count of
# the routed design.
rule-report-bad: $(BUILD)/eco/eco.odb flow/rule_report.tcl flow/trunk_runs.tcl flow/rule_report_bad.tcl
	$(call run_stage,rule_report_bad,BAD_CASE=layer $(PNR) flow/rule_report_bad.tcl)
	@net=$$(sed -n 's/^bad case: \([^ ]*\) routed on met2 alone$$/\1/p' $(BUILD)/rule_report_bad/rule_report_bad.log); \
	[ -n "$$net" ] || { echo "bad case not made"; exit 1; }; \
	if RULE_STAGE=eco RULE_DB=$(BUILD)/rule_report_bad/bad.odb $(PNR) flow/rule_report.tcl \
	  > $(BUILD)/rule_report_bad/report.log 2>&1; then echo "rule report passed the bad case"; exit 1; fi; \
	grep -E '^(trunk|RULES)' $(BUILD)/rule_report_bad/report.log; \
	grep -q "trunk segment on met2: $$net " $(BUILD)/rule_report_bad/report.log || \
	  { echo "rule report failed, but not on $$net"; exit 1; }; \
	echo "rule report fails on $$net as it must"
	$(call run_stage,rule_report_bad_split,BAD_CASE=split $(PNR) flow/rule_report_bad.tcl)
	@net=$$(sed -n 's/^bad case: \([^ ]*\) split run at .*/\1/p' $(BUILD)/rule_report_bad_split/rule_report_bad_split.log); \
	[ -n "$$net" ] || { echo "bad case not made"; exit 1; }; \
	if RULE_STAGE=eco RULE_DB=$(BUILD)/rule_report_bad/bad_split.odb $(PNR) flow/rule_report.tcl \
	  > $(BUILD)/rule_report_bad/split.log 2>&1; then echo "rule report passed the split case"; exit 1; fi; \
	grep -E "^(trunk segments off|RULES)|low-layer run of $$net:" $(BUILD)/rule_report_bad/split.log; \
	grep -q "trunk segment on met2: $$net " $(BUILD)/rule_report_bad/split.log || \
	  { echo "rule report failed, but not on the split run of $$net"; exit 1; }; \
	echo "rule report counts the split run of $$net as it must"
	$(call run_stage,rule_report_bad_bridge,BAD_CASE=bridge $(PNR) flow/rule_report_bad.tcl)
	@net=$$(sed -n 's/^bad case: \([^ ]*\) met2 bridge over .*/\1/p' $(BUILD)/rule_report_bad_bridge/rule_report_bad_bridge.log); \
	[ -n "$$net" ] || { echo "bad case not made"; exit 1; }; \
	if RULE_STAGE=eco RULE_DB=$(BUILD)/rule_report_bad/bad_bridge.odb $(PNR) flow/rule_report.tcl \
	  > $(BUILD)/rule_report_bad/bridge.log 2>&1; then echo "rule report passed the bridge case"; exit 1; fi; \
	grep -E "^(trunk segments off|RULES)|low-layer run of $$net:" $(BUILD)/rule_report_bad/bridge.log; \
	grep -q "trunk segment on met2: $$net " $(BUILD)/rule_report_bad/bridge.log || \
	  { echo "rule report failed, but not on the bridge of $$net"; exit 1; }; \
	echo "rule report counts the bridge of $$net as it must"
	$(call run_stage,rule_report_bad_pad,BAD_CASE=pad $(PNR) flow/rule_report_bad.tcl)
	@grep '^bad case: obstruction on met4 beside a via pad' $(BUILD)/rule_report_bad_pad/rule_report_bad_pad.log || { echo "bad case not made"; exit 1; }
	@if RULE_STAGE=eco RULE_DB=$(BUILD)/rule_report_bad/bad_pad.odb $(PNR) flow/rule_report.tcl \
	  > $(BUILD)/rule_report_bad/pad.log 2>&1; then echo "rule report passed the pad case"; exit 1; fi; \
	grep -E '^trunk segments closer|^RULES' $(BUILD)/rule_report_bad/pad.log; \
	grep -q "closer than twice minimum spacing on met4: .* um from obstruction of block" $(BUILD)/rule_report_bad/pad.log || \
	  { echo "rule report failed, but not on the obstruction beside the via pad"; exit 1; }; \
	echo "rule report counts the via pad beside the obstruction as it must"
	$(call run_stage,rule_report_bad_spacing,BAD_CASE=spacing $(PNR) flow/rule_report_bad.tcl)
	@grep '^bad case: obstruction' $(BUILD)/rule_report_bad_spacing/rule_report_bad_spacing.log || { echo "bad case not made"; exit 1; }
	@RULE_STAGE=eco $(PNR) flow/rule_report.tcl > $(BUILD)/rule_report_bad/routed.log 2>&1; \
	if RULE_STAGE=eco RULE_DB=$(BUILD)/rule_report_bad/bad_spacing.odb $(PNR) flow/rule_report.tcl \
	  > $(BUILD)/rule_report_bad/spacing.log 2>&1; then echo "rule report passed the spacing case"; exit 1; fi; \
	count='s/^trunk segments closer than twice minimum spacing: \([0-9]*\) of .*/\1/p'; \
	routed=$$(sed -n "$$count" $(BUILD)/rule_report_bad/routed.log); \
	bad=$$(sed -n "$$count" $(BUILD)/rule_report_bad/spacing.log); \
	[ -n "$$routed" ] && [ -n "$$bad" ] || { echo "no spacing count in the reports"; exit 1; }; \
	grep -E '^trunk segments closer|^RULES' $(BUILD)/rule_report_bad/spacing.log; \
	[ "$$bad" -gt "$$routed" ] || { echo "spacing count $$bad with the obstruction, $$routed without"; exit 1; }; \
	echo "rule report counts the obstruction: $$bad close trunk segments against $$routed on the routed design"

# Every port-1 pin of the six SRAMs must be driven by a tie cell and touched by a routed wire of its net.
.PHONY: check-ties
check-ties: $(LAYOUT_DB)
	$(call run_stage,check_ties_$(LAYOUT),CHECK_DB=$(LAYOUT_DB) $(PNR) flow/check_ties.tcl)
	@grep -E '^(port-1|  |TIES)' $(BUILD)/check_ties_$(LAYOUT)/check_ties_$(LAYOUT).log

# SRAM PORT 1
# Port 1 samples its select only on a clock edge, so a tied clock leaves the select register as it powered
# up. The port's control is taken from the kit's SPICE netlist and simulated with the register at 0 and
# at 1: with clk1 and csb1 as the wrappers tie them, wl_en and s_en must stay off at every corner, and
# with clk1 low the check must fail.
SRAM_PORT1 := python3 tests/sram_port1/port1_idle.py --ngspice ngspice

.PHONY: sram-port1
sram-port1:
	@mkdir -p build/sram_port1
	@$(SRAM_PORT1) --rtl $(filter rtl/sram_%,$(RTL)) --out build/sram_port1 > build/sram_port1/tied.log 2>&1; \
	status=$$?; cat build/sram_port1/tied.log; [ $$status -eq 0 ]
	@$(SRAM_PORT1) --clock low --out build/sram_port1/clock_low > build/sram_port1/clock_low.log 2>&1; \
	status=$$?; grep -E '^(sky130|  |SRAM)' build/sram_port1/clock_low.log; \
	if [ $$status -ne 1 ]; then echo "sram-port1: clk1 low ends with exit $$status, not a failure"; exit 1; fi; \
	echo "sram-port1: fails with clk1 low as it must"

# GDS
# The DEF of a final database merged with the cells' and SRAMs' layouts, and a picture of it.
define merge_gds
	@mkdir -p $(dir $(2))
	cp $(1) $(dir $(2))$(TOP).def
	$(call run_stage,$(3),$(PYTHON_EXE) flow/gds_merge.py --def $(dir $(2))$(TOP).def --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(foreach name,$(SRAMS),--lef $(BUILD)/lib/$(name).lef) \
	  --gds $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  $(foreach name,$(SRAMS),--gds $(KIT)/sky130_sram_macros/gds/$(name).gds) --out $(2))
endef

define draw_layout
	$(call run_stage,$(2),QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(dir $(1))$(TOP).def PICTURE_PNG=$(1) \
	  openroad -exit flow/picture.tcl)
	convert $(1) -colors 48 PNG8:$(1)
endef

$(BUILD)/final/$(TOP).gds: $(BUILD)/final.stamp
	$(call merge_gds,$(BUILD)/eco/$(TOP).def,$@,final)

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).gds flow/picture.tcl
	$(call draw_layout,$@,picture)

# Insertion delay and skew at the slow corner against the specification's limits.
clock-report: $(BUILD)/cts/cts.odb
	$(call run_stage,clock_report_cts,CLOCK_STAGE=cts $(PNR) flow/clock_report.tcl)
	@grep -E '^(clk_|PASS|FAIL|CLOCK| +SRAM)' $(BUILD)/clock_report_cts/clock_report_cts.log

clock-report-route: $(LAYOUT_DB)
	$(call run_stage,clock_report_$(LAYOUT),CLOCK_STAGE=$(LAYOUT) CLOCK_DB=$(LAYOUT_DB) $(PNR) flow/clock_report.tcl)
	@grep -E '^(clk_|PASS|FAIL|CLOCK| +SRAM)' $(BUILD)/clock_report_$(LAYOUT)/clock_report_$(LAYOUT).log

# HAND-OFF VIEWS
# The views come from the last change's final layout, which a clean checkout builds first. VIEWS_FROM
# can name a copy of a final folder.
VIEWS        := build/views
VIEWS_FROM   ?= $(BUILD)/$(LAST_ECO)/final
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_STEPS   := layout func shift $(VIEW_CORNERS)

VIEWS_BAD    := build/views_bad
LIBERTY_BAD  := $(VIEWS)/$(TOP)_ss_100C_1v60.lib

export VIEWS_DIR  := $(VIEWS)
export VIEWS_WORK := build/views_work

.PHONY: views views-bad

# Run a views script, keep its log and stop on a failure.
define view_step
	VIEWS_FROM=$(VIEWS_FROM) $(1) > $(VIEWS)/log/$(2).log 2>&1 || { tail -20 $(VIEWS)/log/$(2).log; exit 1; }
endef

# The layout session writes the abstract, netlists and parasitics, each mode's constraints follow, and
# each corner's timing model is written in a session of its own. The project's own checks then judge
# the abstract against the layout and each model against the netlist, and the rule compliance report is
# written from the rule report. Every check runs, and the target fails if any did.
views: $(if $(wildcard $(VIEWS_FROM)/$(TOP).gds),,$(BUILD)/$(LAST_ECO)/final/$(TOP).gds)
	@test -f $(VIEWS_FROM)/$(TOP).def || { echo "no layout in $(VIEWS_FROM)"; exit 1; }
	@rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS)/log $(VIEWS_WORK)
	@for step in $(VIEW_STEPS); do \
	  $(call view_step,VIEWS_STEP=$$step $(PNR) flow/views.tcl,$$step); \
	  grep -E '^(views|reserved|met4|abstract|parasitics|constraints|timing model)' $(VIEWS)/log/$$step.log; \
	done
	@cp $(VIEWS_FROM)/$(TOP).gds $(VIEWS)/$(TOP).gds && cmp -s $(VIEWS_FROM)/$(TOP).gds $(VIEWS)/$(TOP).gds && \
	  echo "gds: $(VIEWS)/$(TOP).gds, the final GDS merged with the cells' and SRAMs' layouts"
	@status=0; \
	$(PNR) flow/check_abstract.tcl > $(VIEWS)/log/check_abstract.log 2>&1 || status=1; \
	grep -E '^(outline|pins|met[1-4]|reserved|block|u_|FAIL|ABSTRACT)' $(VIEWS)/log/check_abstract.log; \
	grep -q '^ABSTRACT PASS' $(VIEWS)/log/check_abstract.log || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  for view in netlist model; do \
	    CHECK_CORNER=$$corner CHECK_VIEW=$$view $(PNR) flow/check_liberty.tcl \
	      > $(VIEWS)/log/check_liberty_$${view}_$$corner.log 2>&1 || status=1; \
	  done; \
	  grep -E '^(FAIL|clock|arcs|liberty|LIBERTY)' $(VIEWS)/log/check_liberty_model_$$corner.log; \
	  grep -q "^LIBERTY PASS $$corner" $(VIEWS)/log/check_liberty_model_$$corner.log || status=1; \
	done; \
	RULE_STAGE=route RULE_DB=$(DB_$(LAST_ECO)) $(PNR) flow/rule_report.tcl > $(VIEWS)/log/rule_report.log 2>&1; \
	python3 flow/compliance_report.py --log $(VIEWS)/log/rule_report.log --rules $(BUILD)/rules/rules.tcl \
	  --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef --out $(VIEWS)/rule_compliance.rst || status=1; \
	ls -l $(VIEWS); \
	if [ $$status -ne 0 ]; then echo "VIEWS FAIL"; exit 1; fi; \
	echo "VIEWS PASS"

# Each view check must fail on a damaged copy of its view, with its own message.
define expect_failure
	@if $(2) > $(VIEWS_BAD)/$(1).log 2>&1; then echo "$(1): the check passed the bad case"; exit 1; fi; \
	grep -q "$(3)" $(VIEWS_BAD)/$(1).log || { echo "$(1): the check failed, but not with '$(3)'"; exit 1; }; \
	echo "$(1): fails with '$(3)'"
endef

views-bad:
	@test -f $(VIEWS_WORK)/layout.odb || { echo "no views work folder, run make views first"; exit 1; }
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@python3 flow/damage_views.py lef-drop-pin $(VIEWS)/$(TOP).lef $(VIEWS_BAD)/drop_pin.lef pos_valid
	$(call expect_failure,drop_pin,CHECK_LEF=$(VIEWS_BAD)/drop_pin.lef $(PNR) flow/check_abstract.tcl,FAIL: pin pos_valid is missing)
	@python3 flow/damage_views.py lef-drop-strip $(VIEWS)/$(TOP).lef $(VIEWS_BAD)/drop_strip.lef
	$(call expect_failure,drop_strip,CHECK_LEF=$(VIEWS_BAD)/drop_strip.lef $(PNR) flow/check_abstract.tcl,met4 shapes of the block are not covered)
	@python3 flow/damage_views.py lef-block-track $(VIEWS)/$(TOP).lef $(VIEWS_BAD)/block_track.lef
	$(call expect_failure,block_track,CHECK_LEF=$(VIEWS_BAD)/block_track.lef $(PNR) flow/check_abstract.tcl,blocked in the abstract where the layout leaves them open)
	@python3 flow/damage_views.py lib-drop-arcs $(LIBERTY_BAD) $(VIEWS_BAD)/drop_arcs.lib pos_ready
	$(call expect_failure,drop_arcs,CHECK_LIBERTY=$(VIEWS_BAD)/drop_arcs.lib CHECK_CORNER=ss_100C_1v60 CHECK_VIEW=model \
	  $(PNR) flow/check_liberty.tcl,FAIL: pin pos_ready has no setup_rising arc)
	@python3 flow/damage_views.py lib-shift-latency $(LIBERTY_BAD) $(VIEWS_BAD)/shift_latency.lib clk_core 0.05
	$(call expect_failure,shift_latency,CHECK_LIBERTY=$(VIEWS_BAD)/shift_latency.lib CHECK_CORNER=ss_100C_1v60 CHECK_VIEW=model \
	  $(PNR) flow/check_liberty.tcl,FAIL: clk_core late latency differs)
	@python3 flow/damage_views.py log-drop-line $(VIEWS)/log/rule_report.log $(VIEWS_BAD)/rule_report.log "padding violations:"
	$(call expect_failure,drop_line,python3 flow/compliance_report.py --log $(VIEWS_BAD)/rule_report.log \
	  --rules $(BUILD)/rules/rules.tcl --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --out $(VIEWS_BAD)/rule_compliance.rst,no line of the form padding violations)
	@echo "every view check fails on its bad case"

# SIGN-OFF
# Builds the frozen design and the released change, writes the hand-off views from the change, runs the
# project's own checks on both layouts and then the sign-off command on both configurations, side by
# side. Every step runs even after one fails, and the target fails if any did.
SIGNOFF_CONFIGS := $(TOP) $(TOP)_eco6
SIGNOFF_JOBS    ?= 4

.PHONY: signoff
signoff: final eco6-final eco1-sources eco2-sources eco3-sources eco4-sources eco5-sources
	@status=0; \
	for target in start-check views check-floorplan sram-port1 sram-hold directed-fault directed-fault-eco4 directed-fault-eco5 directed-fault-eco6 unit unit-fault sram-slew \
	  sram-slew-fault reset-crossings reset-crossings-fault; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory eco6-stage ECO6_TARGET=check-floorplan || status=1; \
	for layout in $(LAYOUTS); do \
	  for target in rule-report-route clock-report-route check-ties equiv-synth scan-sim xcheck directed; do \
	    echo "== $$target, layout $$layout"; \
	    $(MAKE) --no-print-directory $$target LAYOUT=$$layout || status=1; \
	  done; \
	done; \
	mkdir -p build/signoff; \
	pids=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== signoff/$$config.toml"; tail -n 40 build/signoff/$$config.log; \
	  tail -n 1 build/signoff/$$config.log | grep -q '^SIGNOFF PASS ' || status=1; \
	done; \
	exit $$status
