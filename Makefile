# Rottnest-RSC build

DESIGN_JSON ?= design.json
OUT ?= build/rsc
SDC ?= constraints/func.sdc
SIGNOFF ?= signoff

export FLOW_OUT := $(OUT)
export FLOW_SDC := $(SDC)
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash

OPENROAD := openroad -no_init -no_splash -threads 4 -exit
YOSYS := yosys
STAMP := flow/stamp.sh
LOGS := $(OUT)/logs
COMMON := flow/config.tcl flow/common.tcl

RTL_FILES := $(shell python3 flow/design_info.py $(DESIGN_JSON) files)
CORE_PERIOD_NS := $(shell python3 flow/design_info.py $(DESIGN_JSON) period_ns)

.PHONY: all synth scan floorplan macros pins reserve pdn place flow check-floorplan test-floorplan test-flow \
	image ci ci-bench ci-early clean-flow FORCE

all: place

# Synthesis
$(OUT)/stamps/1_synth: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/config.tcl flow/unit_report.py

$(OUT)/1_synth.v: $(OUT)/stamps/1_synth
	@mkdir -p $(LOGS) $(OUT)/reports
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(LOGS)/1_synth.log"
	@start=$$(date +%s); \
	RTL_FILES="$(RTL_FILES)" CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(OUT)/reports/synth_time.txt
	@python3 flow/unit_report.py $(OUT)/reports/synth_modules.json $(OUT)/reports/synth_units.txt
	@grep -E "Chip area|cells$$" $(OUT)/reports/synth_stat.txt | head -2
	@cp $@ $(OUT)/synth.v

synth: $(OUT)/1_synth.v

# OpenROAD stages: name, script, previous result, own result, other inputs
define stage
$(OUT)/stamps/$(1): FORCE $(OUT)/$(3)
	@$(STAMP) $$@ $(OUT)/$(3) flow/$(2).tcl $(COMMON) $(5)

$(OUT)/$(4): $(OUT)/stamps/$(1)
	@mkdir -p $(LOGS) $(OUT)/reports
	@echo "$(2): log in $(LOGS)/$(1).log"
	@start=$$$$(date +%s); \
	$(OPENROAD) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(2): $$$$(( $$$$(date +%s) - start )) s"

$(2): $(OUT)/$(4)
endef

$(eval $(call stage,2_scan,scan,1_synth.v,2_scan.odb,$(OUT)/sync_instances.txt))
$(eval $(call stage,3_1_floorplan,floorplan,2_scan.odb,3_1_floorplan.odb,))
$(eval $(call stage,3_2_macros,macros,3_1_floorplan.odb,3_2_macros.odb,))
$(eval $(call stage,3_3_pins,pins,3_2_macros.odb,3_3_pins.odb,))
$(eval $(call stage,3_4_reserve,reserve,3_3_pins.odb,3_4_reserve.odb,))
$(eval $(call stage,3_5_pdn,pdn,3_4_reserve.odb,3_5_pdn.odb,))
$(eval $(call stage,4_place,place,3_5_pdn.odb,4_place.odb,$(SDC) /opt/signoff/sdc.tcl))

flow: place
	@cat $(OUT)/reports/4_place_summary.txt

# Own floorplan check, and its test on a broken copy
check-floorplan: $(OUT)/4_place.odb
	@CHECK_DB=$(OUT)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(LOGS)/check_floorplan.log; \
	exit $${PIPESTATUS[0]}

test-floorplan: $(OUT)/4_place.odb
	@mkdir -p $(OUT)/tests
	@echo "test-floorplan: moving a macro and a pin to the wrong side"
	@CASE_IN=$(OUT)/4_place.odb CASE_OUT=$(OUT)/tests/wrong_side.odb $(OPENROAD) tests/cases/floorplan_wrong_side.tcl > $(LOGS)/test_floorplan_case.log 2>&1 \
	  || { tail -20 $(LOGS)/test_floorplan_case.log; exit 1; }
	@if CHECK_DB=$(OUT)/tests/wrong_side.odb CHECK_START_DB=$(OUT)/3_1_floorplan.odb CHECK_SYNC=$(OUT)/sync_instances.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/test_floorplan.log 2>&1; then \
	  echo "test-floorplan: the check passed a broken floorplan"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/test_floorplan.log
	@grep -q '^FAIL  macro_orientation' $(LOGS)/test_floorplan.log && grep -q '^FAIL  pin_sides' $(LOGS)/test_floorplan.log \
	  || { echo "test-floorplan: the check failed for another reason"; exit 1; }
	@echo "test-floorplan: the check failed as it should"

# Broken inputs that must stop the flow
test-flow: $(OUT)/3_5_pdn.odb
	@echo "test-flow: unmatched SDC name, unconstrained endpoint, loose and misplaced macro, floating supply"
	@$(OPENROAD) tests/cases/flow_checks.tcl > $(LOGS)/test_flow.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|flow checks' $(LOGS)/test_flow.log; exit $$status

# Picture of the placed design
image: $(OUT)/4_place.odb
	@$(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }
	@klayout -zz -r flow/image.py -rd shapes=$(OUT)/reports/4_place_shapes.txt \
	  -rd png=$(OUT)/reports/4_place.png >> $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }
	@echo "image: $(OUT)/reports/4_place.png"

# Continuous integration
ci: ci-bench place test-flow ci-early check-floorplan test-floorplan
	@echo "ci: 6 passed, 0 failed"

ci-bench:
	$(SIGNOFF) run signoff/rsc.toml --only lock,design,bench --out build/ci/bench

ci-early: $(OUT)/4_place.odb
	$(SIGNOFF) run signoff/rsc.toml --early $(OUT)/4_place.odb --out build/ci/early

clean-flow:
	rm -rf $(OUT)/stamps $(OUT)/*.odb $(OUT)/*.v
