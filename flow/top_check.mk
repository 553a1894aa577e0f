# Rottnest-RSC pair of copies at the top

# Two copies of the block as a top places and times them: the timing models against flat timing with each copy's
# SPEF, both modes at every corner, a session each, and the LEF of both copies side by side
VIEWS ?= $(OUT)/views
TOP_CHECK := $(OUT)/top_check

# Read the level's views, named for the level, and place its own outline twice
FLOW_LEVEL ?= rsc
TOP_NAME := $(FLOW_LEVEL)
TOP_PLACEMENT := flow/top/$(if $(filter rsc,$(FLOW_LEVEL)),placement.tsv,placement_$(FLOW_LEVEL).tsv)

TOP_MODES ?= func shift
TOP_CORNERS := slow typical fast
TOP_CASES := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(mode)_$(corner)))
TOP_STA := sta -no_init -no_splash -threads 1 -exit
TOP_INPUTS := flow/top/timing.tcl flow/top/func.sdc flow/top/shift.sdc flow/config.tcl $(SDC) $(SHIFT_SDC)

# The block's mean clock arrivals, which the pair's budgets count from, a session a mode and corner
$(TOP_CHECK)/means_%.tcl: $(OUT)/final.odb flow/top/means.tcl $(SDC) $(SHIFT_SDC)
	@mkdir -p $(TOP_CHECK)
	@TOP_MODE=$(word 1,$(subst _, ,$*)) TOP_CORNER=$(word 2,$(subst _, ,$*)) TOP_MEANS=$@ \
	  $(OPENROAD) flow/top/means.tcl > $(TOP_CHECK)/means_$*.log 2>&1 \
	  || { tail -5 $(TOP_CHECK)/means_$*.log; echo "top-check: FAIL mean clock arrivals $(subst _, ,$*)"; exit 1; }
	@grep '^mean clock arrivals' $(TOP_CHECK)/means_$*.log

.PHONY: top-check test-top-check top-models

$(TOP_CHECK)/rsc_pair.v: $(VIEWS)/$(TOP_NAME).v flow/top/top_netlist.py $(TOP_PLACEMENT)
	@mkdir -p $(TOP_CHECK)
	@python3 flow/top/top_netlist.py $< $(TOP_PLACEMENT) $@

# One timing session: way, mode and corner (the stem), log stem, netlist, then any extra environment
define top_session
	@mkdir -p $(TOP_CHECK)
	@start=$$(date +%s); \
	TOP_WAY=$(1) TOP_MODE=$(word 1,$(subst _, ,$(2))) TOP_CORNER=$(word 2,$(subst _, ,$(2))) TOP_VIEWS=$(VIEWS) \
	  TOP_NETLIST=$(4) TOP_TABLE=$(3).tsv TOP_MEANS=$(TOP_CHECK)/means_$(2).tcl $(5) $(TOP_STA) flow/top/timing.tcl > $(3).log 2>&1 \
	  || { grep -v '^Warning' $(3).log | tail -5; echo "top-check: FAIL $(1) $(subst _, ,$(2)) session, log in $(3).log"; \
	       rm -f $(3).tsv; exit 1; }; \
	echo "top-check: $(1) $(subst _, ,$(2)) timed in $$(( $$(date +%s) - start )) s"
endef

# Time the models in every run, a second each, so that a model replaced or missing is always read
top-models:
$(TOP_CHECK)/model_%.tsv: top-models $(TOP_CHECK)/rsc_pair.v $(TOP_CHECK)/means_%.tcl $(TOP_INPUTS)
	$(call top_session,model,$*,$(TOP_CHECK)/model_$*,$(TOP_CHECK)/rsc_pair.v)

# Flat sessions are large, so each corner has a lock and no more than three run at once, whatever -j is
$(TOP_CHECK)/flat_%.tsv: $(TOP_CHECK)/rsc_pair.v $(VIEWS)/$(TOP_NAME).spef $(TOP_CHECK)/means_%.tcl $(TOP_INPUTS)
	$(call top_session,flat,$*,$(TOP_CHECK)/flat_$*,$(TOP_CHECK)/rsc_pair.v,flock $(TOP_CHECK)/.flat_$(word 2,$(subst _, ,$*)).lock)

.SECONDARY: $(foreach case,$(TOP_CASES),$(TOP_CHECK)/model_$(case).tsv $(TOP_CHECK)/flat_$(case).tsv $(TOP_CHECK)/means_$(case).tcl)

top-check: $(foreach case,$(TOP_CASES),$(TOP_CHECK)/model_$(case).tsv $(TOP_CHECK)/flat_$(case).tsv)
	@status=0; \
	for case in $(TOP_CASES); do \
	  python3 flow/top/compare.py $${case%_*} $${case#*_} $(TOP_CHECK)/model_$$case.tsv $(TOP_CHECK)/model_$$case.log \
	    $(TOP_CHECK)/flat_$$case.tsv $(TOP_CHECK)/flat_$$case.log > $(TOP_CHECK)/compare_$$case.txt 2>&1 || status=1; \
	  cat $(TOP_CHECK)/compare_$$case.txt; \
	done; \
	python3 flow/top/lef_check.py $(VIEWS)/$(TOP_NAME).lef $(TOP_PLACEMENT) > $(TOP_CHECK)/lef.txt 2>&1 || status=1; \
	cat $(TOP_CHECK)/lef.txt; \
	if [ $$status -ne 0 ]; then echo "top-check: FAIL, see the FAIL lines above"; exit 1; fi; \
	echo "top-check: PASS"

# The check on broken inputs: the second copy read with the slow models at the fast corner, and the second copy
# moved off the stripe and strap grid. Each must fail its own comparison, the second with every stripe of the
# second copy off the grid (10 of 20 at rsc, 11 of 22 at rsc4).
TOP_TESTS := $(TOP_CHECK)/tests

test-top-check: $(TOP_CHECK)/model_func_fast.tsv $(TOP_CHECK)/flat_func_fast.tsv
	@rm -rf $(TOP_TESTS) && mkdir -p $(TOP_TESTS)
	@python3 tests/cases/top_break.py slow_as_fast $(VIEWS) $(TOP_CHECK)/rsc_pair.v $(TOP_PLACEMENT) $(TOP_TESTS)
	$(call top_session,model,func_fast,$(TOP_TESTS)/model_func_fast,$(TOP_TESTS)/rsc_pair.v,\
	  TOP_EXTRA_MAX=$(TOP_TESTS)/$(TOP_NAME)_slow_u1_max.lib TOP_EXTRA_MIN=$(TOP_TESTS)/$(TOP_NAME)_slow_u1_min.lib)
	@if python3 flow/top/compare.py func fast $(TOP_TESTS)/model_func_fast.tsv $(TOP_TESTS)/model_func_fast.log \
	  $(TOP_CHECK)/flat_func_fast.tsv $(TOP_CHECK)/flat_func_fast.log > $(TOP_TESTS)/slow_as_fast.txt 2>&1; then \
	  cat $(TOP_TESTS)/slow_as_fast.txt; echo "test-top-check: the check passed the slow_as_fast case"; exit 1; fi
	@python3 flow/top/compare.py func fast $(TOP_CHECK)/model_func_fast.tsv $(TOP_CHECK)/model_func_fast.log \
	  $(TOP_CHECK)/flat_func_fast.tsv $(TOP_CHECK)/flat_func_fast.log > $(TOP_TESTS)/reference.txt 2>&1 || true
	@grep -E 'FAIL model vs flat on u1: ' $(TOP_TESTS)/slow_as_fast.txt \
	  || { cat $(TOP_TESTS)/slow_as_fast.txt; echo "test-top-check: the slow_as_fast case failed for another reason"; exit 1; }
	@count() { sed -n 's/.*FAIL model vs flat on u1: \([0-9]*\) port paths.*/\1/p' $$1; }; \
	broken=$$(count $(TOP_TESTS)/slow_as_fast.txt); reference=$$(count $(TOP_TESTS)/reference.txt); \
	[ "$${broken:-0}" -gt "$${reference:-0}" ] \
	  || { echo "test-top-check: u1 fails on $${broken:-0} port paths with the slow models, no more than the $${reference:-0} of the reference"; exit 1; }
	@python3 tests/cases/top_break.py off_grid $(VIEWS) $(TOP_CHECK)/rsc_pair.v $(TOP_PLACEMENT) $(TOP_TESTS)
	@if python3 flow/top/lef_check.py $(VIEWS)/$(TOP_NAME).lef $(TOP_TESTS)/placement.tsv > $(TOP_TESTS)/off_grid.txt 2>&1; then \
	  cat $(TOP_TESTS)/off_grid.txt; echo "test-top-check: the check passed the off_grid case"; exit 1; fi
	@grep -E 'FAIL M7 reserved stripes: [0-9]+ of [0-9]+ do not line up' $(TOP_TESTS)/off_grid.txt \
	  || { cat $(TOP_TESTS)/off_grid.txt; echo "test-top-check: the off_grid case failed for another reason"; exit 1; }
	@set -- $$(sed -n 's/.*FAIL M7 reserved stripes: \([0-9]*\) of \([0-9]*\) do not line up.*/\1 \2/p' $(TOP_TESTS)/off_grid.txt); \
	[ $$((2 * $$1)) -eq $$2 ] || { echo "test-top-check: $$1 of $$2 stripes off the grid, expected every stripe of u1"; exit 1; }
	@echo "test-top-check: the check failed as it should in both cases"
