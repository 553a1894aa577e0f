# Rottnest-RSC hand-off views

# Hand-off views from the final database: LEF, Liberty for each mode and corner (a session each), both modes' SDC
# with the budgets resolved, the scan chains as DEF and as a table, the hold-fix report, and copies of the GDS, netlist
# and SPEF. The check tables under checks/ compare the views with the database.
VIEWS := $(OUT)/views
VIEW_CHECKS := $(VIEWS)/checks
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast

# Name the view files for the level, while the cell inside keeps the name of the RTL's top module (rsc)
FLOW_LEVEL ?= rsc
VIEW_NAME := $(FLOW_LEVEL)
VIEW_PREFIX_func := $(VIEW_NAME)
VIEW_PREFIX_shift := $(VIEW_NAME)_shift
VIEW_SDC_func := $(SDC)
VIEW_SDC_shift := $(SHIFT_SDC)
view_load = $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' $(VIEW_SDC_$(1)))
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS)/$(VIEW_PREFIX_$(mode))_$(corner)_max.lib $(VIEWS)/$(VIEW_PREFIX_$(mode))_$(corner)_min.lib))
VIEW_FILES := $(VIEWS)/$(VIEW_NAME).lef $(VIEW_LIBS) \
	$(VIEWS)/$(VIEW_NAME)_func.sdc $(VIEWS)/$(VIEW_NAME)_shift.sdc $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).v \
	$(VIEWS)/$(VIEW_NAME).spef $(VIEWS)/$(VIEW_NAME)_scan_chains.def $(VIEWS)/$(VIEW_NAME)_scan_chains.tsv \
	$(VIEWS)/$(VIEW_NAME)_hold_cells.tsv
VIEW_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/top_timing_$(mode)_$(corner).tsv)) \
	$(VIEW_CHECKS)/scan_chains_traced.txt

$(VIEWS)/$(VIEW_NAME).lef: $(OUT)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@VIEW_KIND=lef $(OPENROAD) flow/views.tcl > $(LOGS)/views_lef.log 2>&1 || { tail -20 $(LOGS)/views_lef.log; exit 1; }
	@echo "views: $@"

# The timing model of one mode and corner, the database's port figures with the derates and without, the cells on
# the port nets and the port limits, then the latest and earliest view, then both views as a top reads them with the
# mode's SDC view: mode, corner
define view_model
$(VIEW_CHECKS)/model_$(1)_$(2).lib: $(OUT)/final.odb flow/views.tcl flow/port_timing.tcl $(VIEW_SDC_$(1))
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	@echo "views: $(1) model at $(2) and its port figures, log in $(LOGS)/views_lib_$(1)_$(2).log"
	@VIEW_KIND=lib VIEW_MODE=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/views.tcl > $(LOGS)/views_lib_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(LOGS)/views_lib_$(1)_$(2).log; exit 1; }

$(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_max.lib $(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_min.lib &: $(VIEW_CHECKS)/model_$(1)_$(2).lib \
	flow/liberty_view.py
	@python3 flow/liberty_view.py $(1) $$< $(VIEW_CHECKS)/port_timing_$(1)_$(2).tsv \
	  $(VIEW_CHECKS)/port_timing_nominal_$(1)_$(2).tsv $(VIEW_CHECKS)/port_cells_$(1)_$(2).tsv $(call view_load,$(1)) \
	  $(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_max.lib $(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_min.lib
	@echo "views: $(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_max.lib $(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_min.lib"

$(VIEW_CHECKS)/top_timing_$(1)_$(2).tsv: $(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_max.lib $(VIEWS)/$(VIEW_PREFIX_$(1))_$(2)_min.lib \
	$(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME)_$(1).sdc flow/view_top.tcl flow/port_timing.tcl
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) sta -no_init -no_splash -threads 1 -exit flow/view_top.tcl \
	  > $(LOGS)/view_top_$(1)_$(2).log 2>&1 || { tail -20 $(LOGS)/view_top_$(1)_$(2).log; exit 1; }
	@grep '^port timing: wrote' $(LOGS)/view_top_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Keep the models, which make would otherwise delete as intermediate files
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/model_$(mode)_$(corner).lib))

$(VIEWS)/$(VIEW_NAME)_%.sdc: $(OUT)/final.odb flow/views.tcl $(SDC) $(SHIFT_SDC)
	@mkdir -p $(VIEWS) $(LOGS)
	@VIEW_KIND=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_sdc_$*.log 2>&1 || { tail -20 $(LOGS)/views_sdc_$*.log; exit 1; }
	@echo "views: $@"

$(VIEWS)/$(VIEW_NAME).gds: $(OUT)/final.gds
	@mkdir -p $(VIEWS) && cp $< $@
$(VIEWS)/$(VIEW_NAME).v: $(OUT)/final.odb
	@mkdir -p $(VIEWS) && cp $(OUT)/final.v $@
$(VIEWS)/$(VIEW_NAME).spef: $(OUT)/final.odb
	@mkdir -p $(VIEWS) && cp $(OUT)/final.spef $@

# The scan chains from the stitch stage's table, and as traced in the database for the check
$(VIEWS)/$(VIEW_NAME)_scan_chains.def: $(OUT)/final.odb flow/scan_views.py
	@mkdir -p $(VIEWS) && python3 flow/scan_views.py $(OUT)/scan_chains.def $@ $(VIEWS)/$(VIEW_NAME)_scan_chains.tsv
$(VIEWS)/$(VIEW_NAME)_scan_chains.tsv: $(VIEWS)/$(VIEW_NAME)_scan_chains.def
$(VIEW_CHECKS)/scan_chains_traced.txt: $(OUT)/final.odb flow/views.tcl
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	@VIEW_KIND=chains $(OPENROAD) flow/views.tcl > $(LOGS)/views_chains.log 2>&1 || { tail -20 $(LOGS)/views_chains.log; exit 1; }
	@grep '^wrote' $(LOGS)/views_chains.log

# The hold-fix area report by corner, mode and path class, from the own hold check
$(VIEWS)/$(VIEW_NAME)_hold_cells.tsv: $(OUT)/final.odb
	@test -f $(OWN_WORK)/hold/hold_cells.tsv -a $(OWN_WORK)/hold/hold_cells.tsv -nt $(OUT)/final.odb \
	  || { echo "views: run make own-hold first, its report is missing or older than final.odb"; exit 1; }
	@mkdir -p $(VIEWS)
	@{ echo "# Generated by make own-hold (scripts/check_hold_cells.sh) from the final database, copied by make views; do not edit"; \
	  cat $(OWN_WORK)/hold/hold_cells.tsv; } > $@

views: $(VIEW_FILES) $(VIEW_TABLES)
	@python3 flow/check_views.py $(VIEWS)
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES)) | awk '{printf "views: %-24s %12d bytes\n", $$9, $$5}'

# The view check on broken sets: the fast Liberty views replaced by the slow ones, as a session with both loaded gives;
# the fast views replaced by the typical ones; the earliest fast view replaced by the latest; the fast shift views
# replaced by the slow ones; scan_en's arcs dropped from the typical shift views; one output's max_capacitance
# changed; a pin moved to another edge; the M7 obstructions moved over the block's wires; two flops of a chain swapped
# in the DEF
define view_case
	@rm -rf $(OUT)/tests/views_$(1)
	@python3 tests/cases/views_break.py $(1) $(VIEWS) $(OUT)/tests/views_$(1)
	@if python3 flow/check_views.py $(OUT)/tests/views_$(1) > $(LOGS)/test_views_$(1).log 2>&1; then \
	  cat $(LOGS)/test_views_$(1).log; echo "test-views: the check passed the $(1) case"; exit 1; fi
	@grep -E -- '$(2)' $(LOGS)/test_views_$(1).log \
	  || { cat $(LOGS)/test_views_$(1).log; echo "test-views: the $(1) case failed for another reason"; exit 1; }
endef

test-views: views
	$(call view_case,slow_as_fast,FAIL func: .*outputs do not get faster from slow to fast)
	$(call view_case,typical_as_fast,FAIL port timing func at fast: .* arcs differ from the database)
	$(call view_case,min_as_max,FAIL port timing func at fast: .* clock_to_output_min arcs differ from the database)
	$(call view_case,shift_slow_as_fast,FAIL port timing shift at fast: .* arcs differ from the database)
	$(call view_case,scan_en_untimed,FAIL port timing shift at typical: .* database figures have no arc in the Liberty view, first scan_en)
	$(call view_case,limit_changed,FAIL port limits shift at typical: 1 limits in $(VIEW_NAME)_shift_typical_min.lib differ from the database)
	$(call view_case,pin_moved,FAIL LEF pins: 1 pins on the wrong side)
	$(call view_case,stripes_moved,FAIL LEF against GDS: .*M7 shapes of the GDS lie outside)
	$(call view_case,flops_swapped,FAIL scan chains: chain 2 of the DEF differs from the database)
	@echo "test-views: the check failed as it should in every case"
