# umq_top
TOP = $(call results,umq_top)
EARLY_VIEWS = build/umq_top/slice_views

.PHONY: top-synth top-slice-views top-floorplan top-gp top-place top-cts top-grt top-route top-final top-views

# every stage takes the routed slice's LEF and GDS, since the layout must be made with the
# abstract that the slice is signed off with; stages ahead of the clock tree have an ideal
# top clock, so they are timed with the early views from the slice's placed database
TOP_ORFS = $(call orfs,umq_top) SLICE_VIEW_SOURCE=final
TOP_ORFS_IDEAL = $(TOP_ORFS) SLICE_LIB_VIEWS=$(CURDIR)/$(EARLY_VIEWS)

top-synth: $(TOP)/1_synth.odb
$(TOP)/1_synth.odb: $(wildcard rtl/*.sv) constraints/umq_top.func.sdc flow/umq_top/config.mk flow/umq_top/synth.tcl $(SYNTH_FILES) $(EARLY_VIEWS)/umq_slice_fast.lib $(SLICE)/umq_slice.lef
	$(TOP_ORFS_IDEAL) do-yosys do-1_synth
	@grep -E "cells$$" build/umq_top/reports/asap7/umq_top/base/synth_stat.txt | tail -1

# early slice views for the top, from the slice's placed database (or its floorplan, given
# as SLICE_EARLY_DB), until make slice-views writes the final ones from the routed slice
SLICE_EARLY_DB ?= $(SLICE)/3_place.odb
SLICE_EARLY_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/umq_slice/config.mk WORK_HOME=$(CURDIR)/$(EARLY_VIEWS) FLOW_VARIANT=early \
  NUM_CORES=$(FLOW_THREADS) RUN_SCRIPT=$(CURDIR)/flow/umq_top/slice_views.tcl \
  SLICE_DB=$(abspath $(SLICE_EARLY_DB)) VIEW_DIR=$(CURDIR)/$(EARLY_VIEWS)

top-slice-views: $(EARLY_VIEWS)/umq_slice_fast.lib
$(EARLY_VIEWS)/umq_slice_fast.lib: $(SLICE_EARLY_DB) flow/umq_top/slice_views.tcl
	$(SLICE_EARLY_ORFS) run CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(SLICE_EARLY_ORFS) run CORNERS=fast RUN_LOG_NAME_STEM=views_fast

top-floorplan: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb flow/umq_top/outline.tcl flow/umq_top/floorplan.tcl flow/umq_top/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_swap.tcl
	$(TOP_ORFS_IDEAL) do-2_1_floorplan
	cp $(TOP)/2_1_floorplan.odb $(TOP)/2_2_floorplan_macro.odb
	$(TOP_ORFS_IDEAL) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

top-gp: $(TOP)/3_3_place_gp.odb
$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb flow/umq_top/scan.tcl flow/umq_top/chains.tcl flow/lib/stitch.tcl
	$(TOP_ORFS_IDEAL) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb flow/umq_top/resize.tcl
	$(TOP_ORFS_IDEAL) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-cts: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/lib/hold_calls.tcl flow/umq_top/clock.tcl flow/umq_top/post_cts.tcl flow/umq_top/clock_arrival.tcl flow/umq_top/ports.tcl flow/umq_top/chains.tcl flow/lib/clock.tcl flow/lib/stitch.tcl
	$(TOP_ORFS) do-cts

top-grt: $(TOP)/5_1_grt.odb
$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/lib/hold_calls.tcl flow/umq_top/rc.tcl flow/lib/rc.tcl
	$(TOP_ORFS) do-5_1_grt

top-route: $(TOP)/5_route.odb
# routed slew and setup misses are repaired by threshold voltage swaps in the routed DEF,
# as at the slice (in run c03 a buffer with 106 loads reached 338 ps against 320)
$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb $(ROUTE_REPAIR)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call route_repair,$(TOP_ORFS),$(TOP))

top-final: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/5_route.odb
	$(TOP_ORFS) do-finish do-gds

# the top's own views for the integration, one session a corner as for the slice; the
# typical corner takes the slice's typical view (TYPICAL_LIB_FILES in the top's config)
TOP_VIEW_CORNERS = slow typical fast
top-views: $(TOP)/umq_top.lef
$(TOP)/umq_top.lef: $(TOP)/6_final.gds flow/lib/views.tcl constraints/umq_top.func.sdc
	$(call views,$(TOP_ORFS),$(TOP_VIEW_CORNERS))
	@ls -l $(TOP)/umq_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/umq_top_$(corner).lib)

# the floorplan of a stage against the plan, such as make top-check-2_floorplan
top-check-%: $(TOP)/%.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/umq_top/check_floorplan.tcl CHECK_DB=$(CURDIR)/$(TOP)/$*.odb RUN_LOG_NAME_STEM=check_$*

# timing, size and Vt mix of a stage, such as make top-report-3_place
top-report-%: $(TOP)/%.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl REPORT_STAGE=$* REPORT_FILE=$(CURDIR)/build/umq_top/$*.rpt RUN_LOG_NAME_STEM=report_$*

# clock arrival at the slice pins and at the top registers of a stage, such as make top-clock-4_cts
top-clock-%: $(TOP)/%.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/umq_top/clock_figures.tcl REPORT_STAGE=$* REPORT_FILE=$(CURDIR)/build/umq_top/$*.clock.rpt RUN_LOG_NAME_STEM=clock_$*

# a small picture of a stage, such as make top-picture-2_floorplan
top-picture-%: $(TOP)/%.odb
	PICTURE_DB=$(CURDIR)/$(TOP)/$*.odb PICTURE_TXT=$(CURDIR)/build/umq_top/$*.txt \
	  $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -exit $(CURDIR)/flow/lib/picture.tcl
	klayout -zz -r $(CURDIR)/flow/lib/picture.py -rd txt=$(CURDIR)/build/umq_top/$*.txt -rd png=$(CURDIR)/build/umq_top/$*.png -rd width=640
