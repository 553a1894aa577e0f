# Rottnest-RSC own sign-off checks

OWN_WORK ?= build/own$(if $(filter-out rsc,$(LEVEL)),_$(LEVEL))
OWN_DB ?= $(OUT)/final.odb
OWN_SPEF ?= $(OUT)/final.spef
OWN_START_DB ?= $(OUT)/3_1_floorplan.odb
OWN_NETLIST ?= $(OUT)/final.v
OWN_CHAINS ?= $(OUT)/scan_chains.def
OWN_XPROP_NETLIST ?= $(OUT)/1_synth.v
OWN_XPROP_SOURCE ?= auto
OWN_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

OWN_CHECK_TARGETS := own-scan own-xprop own-clock own-hold own-vt own-utilization
OWN_TEST_TARGETS := test-own-scan test-own-xprop test-own-clock test-own-hold test-own-vt test-own-utilization

.PHONY: test-own-checks own-scan-scratch $(OWN_CHECK_TARGETS) $(OWN_TEST_TARGETS)

# Run a check, keep its log, and pass on its exit status: name, command
define own_run
	@mkdir -p $(OWN_WORK)
	@$(2) 2>&1 | grep --line-buffered -v '^\[INFO\|^Found gzip' | tee $(OWN_WORK)/$(1).log; exit $${PIPESTATUS[0]}
endef

# Run a check on a broken case and require its failure: name, command, text the FAIL line must hold
define own_expect_failure
	@mkdir -p $(OWN_WORK)/tests
	@if $(2) > $(OWN_WORK)/tests/$(1).log 2>&1; then \
	  echo "$(1): the check passed a broken input"; exit 1; fi
	@grep -E '^FAIL ' $(OWN_WORK)/tests/$(1).log
	@grep -E '^FAIL ' $(OWN_WORK)/tests/$(1).log | grep -q -- '$(3)' \
	  || { echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): the check failed as it should"
endef

test-own-checks: $(OWN_TEST_TARGETS)

# Scan shift through every chain
own-scan:
	$(call own_run,scan_shift,scripts/check_scan_shift.sh $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_WORK)/scan)

# Chains stitched in scratch on the placed database, to run the scan check before the flow stitches them
own-scan-scratch:
	@mkdir -p $(OWN_WORK)/scan
	@echo "own-scan-scratch: stitching $(OUT)/4_place.odb"
	@CASE_IN=$(OUT)/4_place.odb CASE_OUT=$(OWN_WORK)/scan/stitched.odb CASE_CHAINS=$(OWN_WORK)/scan/stitched.chains \
	  $(OWN_OPENROAD) tests/cases/scan_stitch.tcl > $(OWN_WORK)/scan/stitch.log 2>&1 \
	  || { tail -20 $(OWN_WORK)/scan/stitch.log; exit 1; }
	@grep '^stitch:' $(OWN_WORK)/scan/stitch.log
	$(call own_run,scan_shift_scratch,scripts/check_scan_shift.sh $(OWN_WORK)/scan/stitched.v $(OWN_WORK)/scan/stitched.chains $(OWN_WORK)/scan/scratch)

test-own-scan:
	@mkdir -p $(OWN_WORK)/tests
	@echo "test-own-scan: one flop of chain 5 with its scan enable tied low"
	@python3 tests/cases/scan_stuck_enable.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_WORK)/tests/stuck_enable.v
	$(call own_expect_failure,test-own-scan,scripts/check_scan_shift.sh $(OWN_WORK)/tests/stuck_enable.v $(OWN_CHAINS) $(OWN_WORK)/tests/scan,chain)

# Four-state reset simulation
own-xprop:
	$(call own_run,xprop,scripts/check_xprop.sh $(OWN_XPROP_NETLIST) $(OWN_WORK)/xprop $(OWN_XPROP_SOURCE))

test-own-xprop:
	@mkdir -p $(OWN_WORK)/tests
	@echo "test-own-xprop: reg_ack driven from a floating net"
	@python3 tests/cases/xprop_floating_ack.py $(OWN_XPROP_NETLIST) $(OWN_WORK)/tests/floating_ack.v
	$(call own_expect_failure,test-own-xprop,scripts/check_xprop.sh $(OWN_WORK)/tests/floating_ack.v $(OWN_WORK)/tests/xprop netlist,reg_ack is)

# Clock insertion and skew at SS
own-clock:
	$(call own_run,clock_tree,env CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) $(OWN_OPENROAD) scripts/check_clock_tree.tcl)

test-own-clock:
	@mkdir -p $(OWN_WORK)/tests
	@echo "test-own-clock: eight buffers in front of one cfg_clk register"
	@CASE_IN=$(OWN_DB) CASE_OUT=$(OWN_WORK)/tests/clock_detour.odb $(OWN_OPENROAD) tests/cases/clock_detour.tcl \
	  > $(OWN_WORK)/tests/clock_detour_case.log 2>&1 || { tail -20 $(OWN_WORK)/tests/clock_detour_case.log; exit 1; }
	$(call own_expect_failure,test-own-clock,env CHECK_DB=$(OWN_WORK)/tests/clock_detour.odb $(OWN_OPENROAD) scripts/check_clock_tree.tcl,cfg_clk skew)

# Hold repair area and hold slack by corner and mode
own-hold:
	$(call own_run,hold_cells,scripts/check_hold_cells.sh $(OWN_DB) $(OWN_WORK)/hold $(OWN_SPEF))

test-own-hold:
	@mkdir -p $(OWN_WORK)/tests
	@echo "test-own-hold: hold buffers worth 12% of the cell area"
	@CASE_IN=$(OWN_DB) CASE_OUT=$(OWN_WORK)/tests/hold_padding.odb $(OWN_OPENROAD) tests/cases/hold_padding.tcl \
	  > $(OWN_WORK)/tests/hold_padding_case.log 2>&1 || { tail -20 $(OWN_WORK)/tests/hold_padding_case.log; exit 1; }
	$(call own_expect_failure,test-own-hold,scripts/check_hold_cells.sh $(OWN_WORK)/tests/hold_padding.odb $(OWN_WORK)/tests/hold,over 10%)

# SLVT share
own-vt:
	$(call own_run,vt_mix,env CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) scripts/check_vt_mix.tcl)

test-own-vt:
	@mkdir -p $(OWN_WORK)/tests
	@echo "test-own-vt: RVT inverters and simple gates swapped to SLVT"
	@CASE_IN=$(OWN_DB) CASE_OUT=$(OWN_WORK)/tests/vt_swap.odb $(OWN_OPENROAD) tests/cases/vt_swap.tcl \
	  > $(OWN_WORK)/tests/vt_swap_case.log 2>&1 || { tail -20 $(OWN_WORK)/tests/vt_swap_case.log; exit 1; }
	$(call own_expect_failure,test-own-vt,env CHECK_DB=$(OWN_WORK)/tests/vt_swap.odb $(OWN_OPENROAD) scripts/check_vt_mix.tcl,over 25)

# Start and end utilization
own-utilization:
	$(call own_run,utilization,env CHECK_START_DB=$(OWN_START_DB) CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) scripts/check_utilization.tcl)

test-own-utilization:
	@mkdir -p $(OWN_WORK)/tests
	@echo "test-own-utilization: buffers worth 15% of the core added, and fill"
	@CASE_IN=$(OWN_DB) CASE_OUT=$(OWN_WORK)/tests/crowded.odb $(OWN_OPENROAD) tests/cases/utilization_crowded.tcl \
	  > $(OWN_WORK)/tests/crowded_case.log 2>&1 || { tail -20 $(OWN_WORK)/tests/crowded_case.log; exit 1; }
	$(call own_expect_failure,test-own-utilization,env CHECK_START_DB=$(OWN_START_DB) CHECK_DB=$(OWN_WORK)/tests/crowded.odb $(OWN_OPENROAD) scripts/check_utilization.tcl,over the placement density)
