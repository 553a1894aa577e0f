# Rottnest-RSC build

# Level: rsc, or the four-way derivative rsc4 (make LEVEL=rsc4 ...)
LEVEL ?= rsc
DESIGN_JSON ?= $(if $(filter rsc4,$(LEVEL)),designs/rsc4.json,design.json)
OUT ?= build/$(LEVEL)
SDC ?= constraints/func.sdc
SIGNOFF ?= signoff
SHIFT_SDC ?= constraints/shift.sdc

export FLOW_LEVEL := $(LEVEL)
export FLOW_OUT := $(OUT)
export FLOW_SDC := $(SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash

OPENROAD_AT = openroad -no_init -no_splash -threads $(1) -exit
OPENROAD := $(call OPENROAD_AT,4)
YOSYS := yosys
STAMP := flow/stamp.sh
LOGS := $(OUT)/logs
COMMON := flow/config.tcl flow/common.tcl

RTL_FILES := $(shell python3 flow/design_info.py $(DESIGN_JSON) files)
RTL_DEFINES := $(shell python3 flow/design_info.py $(DESIGN_JSON) defines)
CORE_PERIOD_NS := $(shell python3 flow/design_info.py $(DESIGN_JSON) period_ns)

.PHONY: all synth scan floorplan macros pins reserve pdn place flow check-floorplan test-floorplan test-flow \
	image ci ci-bench ci-bench-rsc4 ci-flow ci-flow-rsc4 ci-early clean-flow FORCE \
	spares stitch cts restitch repair shift_hold groute route eco fill final gds signoff own-checks views test-views \
	close-order-probe

all: place

# Synthesis
$(OUT)/stamps/1_synth: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/config.tcl flow/unit_report.py

$(OUT)/1_synth.v: $(OUT)/stamps/1_synth
	@mkdir -p $(LOGS) $(OUT)/reports
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(LOGS)/1_synth.log"
	@start=$$(date +%s); \
	RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(OUT)/reports/synth_time.txt
	@python3 flow/unit_report.py $(OUT)/reports/synth_modules.json $(OUT)/reports/synth_units.txt
	@grep -E "Chip area|cells$$" $(OUT)/reports/synth_stat.txt | head -2
	@cp $@ $(OUT)/synth.v

synth: $(OUT)/1_synth.v

# OpenROAD stages: name, script, previous result, own result, other inputs, threads (4 unless given)
define stage
$(OUT)/stamps/$(1): FORCE $(OUT)/$(3)
	@$(STAMP) $$@ $(OUT)/$(3) flow/$(2).tcl $(COMMON) $(5)

$(OUT)/$(4): $(OUT)/stamps/$(1)
	@mkdir -p $(LOGS) $(OUT)/reports
	@echo "$(2): log in $(LOGS)/$(1).log"
	@start=$$$$(date +%s); \
	FLOW_THREADS=$(or $(6),4) $(call OPENROAD_AT,$(or $(6),4)) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(2): $$$$(( $$$$(date +%s) - start )) s"

$(2): $(OUT)/$(4)
endef

$(eval $(call stage,2_scan,scan,1_synth.v,2_scan.odb,$(OUT)/sync_instances.txt))
$(eval $(call stage,3_1_floorplan,floorplan,2_scan.odb,3_1_floorplan.odb,))
$(eval $(call stage,3_2_macros,macros,3_1_floorplan.odb,3_2_macros.odb,))
$(eval $(call stage,3_3_pins,pins,3_2_macros.odb,3_3_pins.odb,))
$(eval $(call stage,3_4_reserve,reserve,3_3_pins.odb,3_4_reserve.odb,))
$(eval $(call stage,3_5_pdn,pdn,3_4_reserve.odb,3_5_pdn.odb,))
$(eval $(call stage,3_6_spares,spares,3_5_pdn.odb,3_6_spares.odb,))
$(eval $(call stage,4_place,place,3_6_spares.odb,4_place.odb,$(SDC) /opt/signoff/sdc.tcl))

flow: place
	@cat $(OUT)/reports/4_place_summary.txt

# Back end: scan chains, clock trees, chains regrouped by clock leaf, repair in both modes, routing, the ECO on the routed wires, fill and the final views
LATE_INPUTS := flow/timing.tcl /opt/signoff/sdc.tcl
$(eval $(call stage,5_stitch,stitch,4_place.odb,5_stitch.odb,$(SDC) /opt/signoff/sdc.tcl))
$(eval $(call stage,6_cts,cts,5_stitch.odb,6_cts.odb,$(SDC) $(LATE_INPUTS),8))
$(eval $(call stage,6_2_restitch,restitch,6_cts.odb,6_2_restitch.odb,))
$(eval $(call stage,7_repair,repair,6_2_restitch.odb,7_repair.odb,$(SDC) $(LATE_INPUTS)))
$(eval $(call stage,7_2_shift,shift_hold,7_repair.odb,7_2_shift.odb,$(SHIFT_SDC) $(LATE_INPUTS)))
$(eval $(call stage,8_1_groute,groute,7_2_shift.odb,8_1_groute.odb,$(SDC) $(LATE_INPUTS),8))
$(eval $(call stage,8_2_route,route,8_1_groute.odb,8_2_route.odb,,8))
$(eval $(call stage,8_3_eco,eco,8_2_route.odb,8_3_eco.odb,flow/extract.tcl flow/eco_insert.tcl flow/eco_route.tcl $(SHIFT_SDC) $(SDC) $(LATE_INPUTS),8))
$(eval $(call stage,8_4_fill,fill,8_3_eco.odb,8_4_fill.odb,))
$(eval $(call stage,9_final,final,8_4_fill.odb,final.odb,$(SDC) $(LATE_INPUTS)))

# Stream the GDS with the kit's cell layouts; the macros have abstracts only
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(OUT)/final.gds: $(OUT)/final.odb flow/gds.py
	@echo "gds: log in $(LOGS)/gds.log"
	@klayout -zz -r flow/gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd def_file=$(OUT)/final.def -rd design=rsc -rd allow_empty='fake.*' -rd gds=$@ > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

gds: $(OUT)/final.gds

include flow/views.mk
include flow/top_check.mk

# Picture of a later stage, for example make image-6_cts
image-%: $(OUT)/%.odb
	@IMAGE_STAGE=$* $(OPENROAD) flow/stage_image.tcl > $(LOGS)/image_$*.log 2>&1 || { tail -20 $(LOGS)/image_$*.log; exit 1; }
	@klayout -zz -r flow/image.py -rd shapes=$(OUT)/reports/$*_shapes.txt \
	  -rd png=$(OUT)/reports/$*.png >> $(LOGS)/image_$*.log 2>&1 || { tail -20 $(LOGS)/image_$*.log; exit 1; }
	@echo "image: $(OUT)/reports/$*.png"

# Sign-off from a clean build, outside CI, with the project's own checks (OWN_CHECKS), the hand-off views, the two-copy
# top and the broken cases of both. The views are built first, because sign-off compares them with the committed ones.
OWN_CHECKS ?= own-scan own-xprop own-clock own-hold own-vt own-utilization
SIGNOFF_OUT ?= $(OUT)/signoff_full
# For example SIGNOFF_ARGS=--record, to write runs/signoff.csv from the run
SIGNOFF_ARGS ?=
include flow/own_checks.mk

own-checks: $(OWN_CHECKS)

signoff:
	@$(MAKE) --no-print-directory clean-flow
	@rm -f $(OUT)/final.gds $(OUT)/final.def $(OUT)/final.spef $(OUT)/scan_chains.def
	@$(MAKE) --no-print-directory gds
	@mkdir -p $(LOGS); status=0; \
	  $(MAKE) --no-print-directory own-hold || status=1; \
	  $(MAKE) --no-print-directory -j3 views || status=1; \
	  echo "signoff: running the sign-off command, log in $(LOGS)/signoff.log"; \
	  $(SIGNOFF) run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 & signoff_pid=$$!; \
	  $(MAKE) --no-print-directory $(filter-out own-hold,$(OWN_CHECKS)) || status=1; \
	  $(MAKE) --no-print-directory top-check || status=1; \
	  $(MAKE) --no-print-directory test-views || status=1; \
	  $(MAKE) --no-print-directory test-top-check || status=1; \
	  signoff_status=0; wait $$signoff_pid || signoff_status=$$?; \
	  cat $(LOGS)/signoff.log; \
	  if [ $$signoff_status -ne 0 ]; then status=$$signoff_status; fi; \
	  exit $$status

# Own floorplan check, and its test on a broken copy
check-floorplan: $(OUT)/4_place.odb
	@CHECK_DB=$(OUT)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(LOGS)/check_floorplan.log; \
	exit $${PIPESTATUS[0]}

test-floorplan: $(OUT)/4_place.odb
	@mkdir -p $(OUT)/tests
	@echo "test-floorplan: moving a macro and a pin to the wrong side, widening the die and wiring a spare flop"
	@CASE_IN=$(OUT)/4_place.odb CASE_OUT=$(OUT)/tests/wrong_side.odb $(OPENROAD) tests/cases/floorplan_wrong_side.tcl > $(LOGS)/test_floorplan_case.log 2>&1 \
	  || { tail -20 $(LOGS)/test_floorplan_case.log; exit 1; }
	@if CHECK_DB=$(OUT)/tests/wrong_side.odb CHECK_START_DB=$(OUT)/3_1_floorplan.odb CHECK_SYNC=$(OUT)/sync_instances.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/test_floorplan.log 2>&1; then \
	  echo "test-floorplan: the check passed a broken floorplan"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/test_floorplan.log
	@grep -q '^FAIL  macro_orientation' $(LOGS)/test_floorplan.log && grep -q '^FAIL  pin_sides' $(LOGS)/test_floorplan.log \
	  && grep -q '^FAIL  die_area' $(LOGS)/test_floorplan.log && grep -q '^FAIL  scan_flops.*spare flop' $(LOGS)/test_floorplan.log \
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

# The sweep of closes that an open has passed, at any sweep seed and number of tries (the bench lists run two seeds)
close-order-probe:
	@scripts/close_order_probe.sh $(LEVEL)

# Continuous integration: both levels' function checks, and each level's placement with its floorplan check, side by
# side, each with the early sign-off; rsc also runs the broken-flow and broken-floorplan cases
ci:
	@$(MAKE) --no-print-directory -j4 ci-bench ci-bench-rsc4 ci-flow ci-flow-rsc4
	@echo "ci: 8 passed, 0 failed"

ci-bench:
	$(SIGNOFF) run signoff/rsc.toml --only lock,design,bench,coverage,mutants --out build/ci/bench

ci-bench-rsc4:
	$(SIGNOFF) run signoff/rsc4.toml --only lock,design,bench,coverage,mutants --out build/ci/bench_rsc4

ci-flow:
	@$(MAKE) --no-print-directory LEVEL=rsc place test-flow ci-early check-floorplan test-floorplan

ci-flow-rsc4:
	@$(MAKE) --no-print-directory LEVEL=rsc4 place ci-early check-floorplan

# The early sign-off reads the placed database with its scan chains stitched, because the cfg-to-dma exception
# pair bounds a scan hop that exists only after stitching, and an exception that matches no path fails
ci-early: $(OUT)/5_stitch.odb
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(OUT)/5_stitch.odb --out build/ci/early_$(LEVEL)

clean-flow:
	rm -rf $(OUT)/stamps $(OUT)/*.odb $(OUT)/*.v
