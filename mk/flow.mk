FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# the platform's list plus DFFHQx4, which synthesis would pick and which has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
results = build/$(1)/results/asap7/$(1)/base

SYNTH_FILES = flow/lib/synth.tcl flow/lib/clock_gate_map.v flow/lib/common.mk

.PHONY: synth place route
synth: slice-synth top-synth
place: slice-place top-place
route: slice-route top-route

# umq_slice
SLICE = $(call results,umq_slice)
SLICE_ORFS = $(call orfs,umq_slice)
SLICE_RTL = $(filter-out rtl/umq_top%.sv,$(wildcard rtl/*.sv))

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-final slice-views slice-ci slice-check

slice-synth: $(SLICE)/1_synth.odb
$(SLICE)/1_synth.odb: $(SLICE_RTL) constraints/umq_slice.func.sdc flow/umq_slice/config.mk $(SYNTH_FILES)
	$(SLICE_ORFS) do-yosys do-1_synth
	@grep -E "Number of cells|Chip area" build/umq_slice/reports/asap7/umq_slice/base/synth_stat.txt | tail -2

slice-floorplan: $(SLICE)/2_floorplan.odb
$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb flow/umq_slice/outline.tcl flow/umq_slice/floorplan.tcl flow/umq_slice/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_swap.tcl
	$(SLICE_ORFS) do-2_1_floorplan
	cp $(SLICE)/2_1_floorplan.odb $(SLICE)/2_2_floorplan_macro.odb
	$(SLICE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

slice-gp: $(SLICE)/3_3_place_gp.odb
$(SLICE)/3_3_place_gp.odb: $(SLICE)/2_floorplan.odb flow/umq_slice/scan.tcl flow/umq_slice/chains.tcl flow/lib/stitch.tcl
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

slice-place: $(SLICE)/3_place.odb
$(SLICE)/3_place.odb: $(SLICE)/3_3_place_gp.odb flow/lib/place_repair.tcl
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

slice-cts: $(SLICE)/4_cts.odb
$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb flow/umq_slice/clock.tcl flow/umq_slice/chains.tcl flow/lib/clock.tcl flow/lib/post_cts.tcl flow/lib/stitch.tcl
	$(SLICE_ORFS) do-cts

slice-grt: $(SLICE)/5_1_grt.odb
$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb
	$(SLICE_ORFS) do-5_1_grt

slice-route: $(SLICE)/5_route.odb
# routed setup is repaired by threshold voltage swaps chosen on the extracted database and
# made in the routed DEF, whose database then stands as the routed one
ROUTE_REPAIR = flow/lib/route_repair.tcl flow/lib/route_swap.tcl flow/lib/route_swap_read.tcl

# route_repair(orfs call, results folder)
define route_repair
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_swap.tcl RUN_LOG_NAME_STEM=5_4_swap
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_swap_read.tcl RUN_LOG_NAME_STEM=5_4_swap_read
	cp $(2)/5_4_repair.odb $(2)/5_route.odb
endef

$(SLICE)/5_route.odb: $(SLICE)/5_1_grt.odb $(ROUTE_REPAIR)
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call route_repair,$(SLICE_ORFS),$(SLICE))

slice-final: $(SLICE)/6_final.gds
$(SLICE)/6_final.gds: $(SLICE)/5_route.odb
	$(SLICE_ORFS) do-finish do-gds

# the globally placed slice: constraints that match, constrained endpoints, legal macros,
# connected supplies, then the floorplan and scan targets
slice-ci: $(SLICE)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DB=$(CURDIR)/$(SLICE)/3_3_place_gp.odb RUN_LOG_NAME_STEM=check_floorplan

slice-check: $(SLICE)/3_place.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DB=$(CURDIR)/$(SLICE)/3_place.odb RUN_LOG_NAME_STEM=check_floorplan

# each check run on a broken copy of the globally placed slice must fail and name the fault
FAULT_CASES = tests/cases/slice_check
FAULT_DIR = build/umq_slice/check_fault
OPENROAD = $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad

# broken_copy(case): the placed slice with the edit of the case applied
broken_copy = FAULT_IN=$(CURDIR)/$(SLICE)/3_3_place_gp.odb FAULT=$(CURDIR)/$(FAULT_CASES)/$(1).tcl \
  FAULT_OUT=$(CURDIR)/$(FAULT_DIR)/$(1).odb $(OPENROAD) -no_init -exit $(FAULT_CASES)/apply_fault.tcl > $(FAULT_DIR)/$(1).apply.log

# expect_failure(case, command, text): the command exits non-zero and prints the text
define expect_failure
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a broken copy"; exit 1; \
	elif grep -q '$(3)' $(FAULT_DIR)/$(1).log; then \
	  echo "$(1): the check failed as it should: $$(grep -m1 '$(3)' $(FAULT_DIR)/$(1).log)"; \
	else \
	  echo "$(1): the check failed without naming the fault, see $(FAULT_DIR)/$(1).log"; exit 1; \
	fi
endef

CHECK_PLACED = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl
CHECK_FLOORPLAN = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
SLICE_SDC = $(CURDIR)/constraints/umq_slice.func.sdc

.PHONY: slice-check-fault
slice-check-fault: $(SLICE)/3_3_place_gp.odb
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,unmatched,$(CHECK_PLACED) RUN_LOG_NAME_STEM=fault_unmatched \
	  CHECK_SDC='$(SLICE_SDC) $(CURDIR)/$(FAULT_CASES)/unmatched.sdc',FAIL constraint matches nothing)
	$(call expect_failure,unconstrained,$(CHECK_PLACED) RUN_LOG_NAME_STEM=fault_unconstrained \
	  CHECK_SDC='$(SLICE_SDC) $(CURDIR)/$(FAULT_CASES)/unconstrained.sdc',unconstrained endpoint)
	@$(call broken_copy,turned_macro)
	$(call expect_failure,turned_macro,$(CHECK_PLACED) RUN_LOG_NAME_STEM=fault_turned_macro \
	  CHECK_DB=$(CURDIR)/$(FAULT_DIR)/turned_macro.odb,FAIL u_pool0.u_macro is turned by 90 degrees)
	@$(call broken_copy,open_supply)
	$(call expect_failure,open_supply,$(CHECK_PLACED) RUN_LOG_NAME_STEM=fault_open_supply \
	  CHECK_DB=$(CURDIR)/$(FAULT_DIR)/open_supply.odb,is not on a supply net)
	@$(call broken_copy,north_pin)
	$(call expect_failure,north_pin,$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=fault_north_pin \
	  CHECK_DB=$(CURDIR)/$(FAULT_DIR)/north_pin.odb,FAIL  signal pins on the south edge)

# timing, size and Vt mix of a stage, such as make slice-report-3_place
slice-report-%: $(SLICE)/%.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl REPORT_STAGE=$* REPORT_FILE=$(CURDIR)/build/umq_slice/$*.rpt RUN_LOG_NAME_STEM=report_$*

# a small picture of a stage, such as make slice-picture-2_floorplan
slice-picture-%: $(SLICE)/%.odb
	PICTURE_DB=$(CURDIR)/$(SLICE)/$*.odb PICTURE_TXT=$(CURDIR)/build/umq_slice/$*.txt \
	  $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -exit $(CURDIR)/flow/lib/picture.tcl
	klayout -zz -r $(CURDIR)/flow/lib/picture.py -rd txt=$(CURDIR)/build/umq_slice/$*.txt -rd png=$(CURDIR)/build/umq_slice/$*.png -rd width=640

# one session a corner, so that each view keeps its own clock-to-output
SLICE_VIEW_CORNERS = slow typical fast
slice-views: $(SLICE)/umq_slice.lef
# views(orfs call, corners)
views = $(foreach corner,$(2),$(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
  CORNERS=$(corner) VIEW_CORNERS='$(2)' RUN_LOG_NAME_STEM=views_$(corner) &&) true

$(SLICE)/umq_slice.lef: $(SLICE)/6_final.gds flow/lib/views.tcl constraints/umq_slice.func.sdc
	$(call views,$(SLICE_ORFS),$(SLICE_VIEW_CORNERS))
	@ls -l $(SLICE)/umq_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE)/umq_slice_$(corner).lib)
