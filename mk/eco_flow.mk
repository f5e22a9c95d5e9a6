ECO_THREADS ?= 8
# the router's passes in the calls after the first. Every call seen reached its fewest
# markers by the 16th pass and rose at each later change of the router's strategy (passes
# 17, 25, 33 and 41): ECO B after A went from 10 markers at pass 3 to 263 at pass 41 in run
# r04, and from 5 at pass 5 to 159 at pass 41 in r03, while ECO A's calls ended at 0 by
# pass 6. A call that reaches no violation stops there.
ECO_ROUTE_ITERATIONS ?= 16
# calls after the first that route the nets in the router's markers again
ECO_ROUTE_ROUNDS ?= 4

# eco_orfs(level, revision): the flow of a level on the patched copy of a revision; the
# top's ECO takes the views of the shipped revision's slice (A, then B)
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(ECO_DIR)/$(2)/$(1) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SLICE_VIEW_SOURCE=final $(eco_views_$(1))
eco_results = $(ECO_DIR)/$(2)/$(1)/results/asap7/$(1)/eco
ECO_SLICE = $(call eco_results,umq_slice,ab)
eco_views_umq_top = SLICE_VIEWS=$(CURDIR)/$(ECO_SLICE)

eco_sources_umq_slice = $(sort $(filter-out %/umq_top%.sv,$(wildcard $(CURDIR)/$(ECO_DIR)/$(1)/rtl/*.sv)))
eco_sources_umq_top = $(sort $(wildcard $(CURDIR)/$(ECO_DIR)/$(1)/rtl/*.sv))
eco_synth_files_umq_top = flow/umq_top/synth.tcl

# eco_synthesis(level, revision)
define eco_synthesis
$(call eco_results,$(1),$(2))/1_2_yosys.v: $(ECO_DIR)/$(2)/applied flow/$(1)/config.mk $(SYNTH_FILES) $(eco_synth_files_$(1))
	$(call eco_orfs,$(1),$(2)) VERILOG_FILES='$$(call eco_sources_$(1),$(2))' do-yosys
endef

$(foreach revision,a b ab,$(eval $(call eco_synthesis,umq_slice,$(revision))))
$(eval $(call eco_synthesis,umq_top,b))

# the ECO slice's routed repair may swap cells to RVT (flow/lib/hold_vt.tcl)
eco_libs_umq_slice = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*)
eco_libs_umq_top = $(CURDIR)/$(ECO_SLICE)/umq_slice_slow.lib

# eco_diff(level, revision, base netlist, routed base netlist, names of the base netlist's
# nets, revision whose synthesis is the patched netlist when it is not this one); the
# revision's folder is made here, since B after A has no synthesis of its own that makes it
define eco_diff
$(ECO_DIR)/$(2)/$(1)/edits.tcl: $(3) $(4) $(5) $(call eco_results,$(1),$(or $(6),$(2)))/1_2_yosys.v scripts/eco_diff.py
	@mkdir -p $(ECO_DIR)/$(2)/$(1)
	python3 scripts/eco_diff.py --base $(3) --patched $(call eco_results,$(1),$(or $(6),$(2)))/1_2_yosys.v --routed $(4) \
	  $(if $(5),--base-names $(5)) $(ECO_DIFF_ARGS_$(2)_$(1)) \
	  --liberty $$$$($(call eco_orfs,$(1),$(2)) print-LIB_FILES | sed -n 's/^LIB_FILES: //p') $(eco_libs_$(1)) \
	  --prefix eco_$(2) --edits $$@.part --names $(ECO_DIR)/$(2)/$(1)/names.json | tee $(ECO_DIR)/$(2)/$(1)/diff.log
	mv $$@.part $$@
$(ECO_DIR)/$(2)/$(1)/names.json: $(ECO_DIR)/$(2)/$(1)/edits.tcl ;
endef

# ECO A's substitutions carry the insert priority flop into most of the slice's port logic,
# where the support test turns 77 new cells into about 2,800; matched by simulated function
# alone, the result is proven by make eco-check-slice-a. The new search grant would stay in
# front of the base's removal selects of the bitmap write data, which in the patched design
# no longer depend on it (run e03: -41.0 ps after the routed repair); the roots of those
# selects, named as in the base's synthesis and kept in its routed database, take the
# patched design's own shallow logic. The names follow the synthesis, so they are found
# again after any change to the slice's RTL (scripts/eco_rebuild_names.py)
ECO_DIFF_ARGS_a_umq_slice = --loose --rebuild _10198_ _13599_ _14169_ _14541_ _26223_ _15157_ _26068_ _10194_

$(eval $(call eco_diff,umq_slice,a,$(SLICE)/1_2_yosys.v,$(SLICE)/6_final.v))
$(eval $(call eco_diff,umq_slice,b,$(SLICE)/1_2_yosys.v,$(SLICE)/6_final.v))
# B after A: ECO B's own edits against the base, made on A's database. Compared with A's
# patched netlist instead, the comparison found 407 new cells (run e03), since most nets of
# that netlist have no net in A's database. B's edits read no base net that A's edits
# redrive or remove (run e03: none of 123), and make eco-check-slice-ab proves the result
# against the synthesis with both patches
$(eval $(call eco_diff,umq_slice,ab,$(SLICE)/1_2_yosys.v,$(SLICE)/6_final.v,,b))
$(eval $(call eco_diff,umq_top,b,$(TOP)/1_2_yosys.v,$(TOP)/6_final.v))

# eco_apply(level, revision, routed base database, budget)
ECO_APPLY = flow/lib/eco_apply.tcl

define eco_apply
# the stage writes the routed database (5_route); the routed repair and the final stage
# are the base flow's
$(call eco_results,$(1),$(2))/5_route.odb: $(3) $(basename $(3)).spef $(ECO_DIR)/$(2)/$(1)/edits.tcl $(ECO_APPLY) flow/lib/eco_route.tcl scripts/spef_without.py $(ROUTE_REPAIR)
	@mkdir -p $(call eco_results,$(1),$(2))
	cp $(3) $(call eco_results,$(1),$(2))/6_0_base.odb
	cp $(basename $(3)).sdc $(call eco_results,$(1),$(2))/6_0_base.sdc
	$(call eco_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/$(ECO_APPLY) RUN_LOG_NAME_STEM=6_eco \
	  ECO_EDITS=$(CURDIR)/$(ECO_DIR)/$(2)/$(1)/edits.tcl ECO_NAME=eco_$(2) ECO_BUDGET=$(4) \
	  ECO_BASE_SPEF=$(CURDIR)/$(basename $(3)).spef ECO_SCRIPTS=$(CURDIR)/scripts ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS)
	@grep -E 'FLW-09(8[36]|9[01239])' $(ECO_DIR)/$(2)/$(1)/logs/asap7/$(1)/eco/6_eco.log
	$(call route_repair,$(call eco_orfs,$(1),$(2)),$(call eco_results,$(1),$(2)))

$(call eco_results,$(1),$(2))/6_final.odb: $(call eco_results,$(1),$(2))/5_route.odb
	$(call eco_orfs,$(1),$(2)) do-finish

$(call eco_results,$(1),$(2))/6_final.gds: $(call eco_results,$(1),$(2))/6_final.odb
	$(call eco_orfs,$(1),$(2)) do-gds

# written by the same stage as the database
$(call eco_results,$(1),$(2))/6_final.spef $(call eco_results,$(1),$(2))/6_final.v $(call eco_results,$(1),$(2))/6_final.sdc: $(call eco_results,$(1),$(2))/6_final.odb ;
endef

$(eval $(call eco_apply,umq_slice,a,$(SLICE)/6_final.odb,300))
$(eval $(call eco_apply,umq_slice,b,$(SLICE)/6_final.odb,300))
$(eval $(call eco_apply,umq_slice,ab,$(call eco_results,umq_slice,a)/6_final.odb,300))
$(eval $(call eco_apply,umq_top,b,$(TOP)/6_final.odb,100))

# the shipped revision's slice views, which the top's ECO and its sign-off read
.PHONY: eco-slice-views
eco-slice-views: $(ECO_SLICE)/umq_slice.lef
$(ECO_SLICE)/umq_slice.lef: $(ECO_SLICE)/6_final.gds flow/lib/views.tcl constraints/umq_slice.func.sdc
	$(call views,$(call eco_orfs,umq_slice,ab),$(SLICE_VIEW_CORNERS))

$(call eco_results,umq_top,b)/1_2_yosys.v $(ECO_DIR)/b/umq_top/edits.tcl: $(ECO_SLICE)/umq_slice.lef

# the ECO top's own views for the integration, one session a corner as for the base
.PHONY: eco-top-views
eco-top-views: $(call eco_results,umq_top,b)/umq_top.lef
$(call eco_results,umq_top,b)/umq_top.lef: $(call eco_results,umq_top,b)/6_final.gds flow/lib/views.tcl constraints/umq_top.func.sdc
	$(call views,$(call eco_orfs,umq_top,b),$(TOP_VIEW_CORNERS))

# the frozen check's exceptions of each level of the shipped revision, against the base
.PHONY: eco-frozen eco-frozen-slice eco-frozen-top
eco-frozen: eco-frozen-slice eco-frozen-top
eco-frozen-slice: $(ECO_DIR)/ab/umq_slice/frozen.toml
eco-frozen-top: $(ECO_DIR)/b/umq_top/frozen.toml
$(ECO_DIR)/ab/umq_slice/frozen.toml: $(ECO_SLICE)/6_final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(SLICE)/6_final.v --final $(ECO_SLICE)/6_final.v \
	  --start-def $(SLICE)/6_final.def --final-def $(ECO_SLICE)/6_final.def --out $@
$(ECO_DIR)/b/umq_top/frozen.toml: $(call eco_results,umq_top,b)/6_final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(TOP)/6_final.v --final $(call eco_results,umq_top,b)/6_final.v \
	  --start-def $(TOP)/6_final.def --final-def $(call eco_results,umq_top,b)/6_final.def --out $@

.PHONY: eco-slice-a eco-slice-b eco-slice-ab eco-top-b
eco-slice-a: $(call eco_results,umq_slice,a)/6_final.gds
eco-slice-b: $(call eco_results,umq_slice,b)/6_final.gds
# the shipped slice's edits are ECO B's own, so its synthesis with both patches, which its
# proofs and sign-off read, is built here
eco-slice-ab: $(call eco_results,umq_slice,ab)/6_final.gds $(call eco_results,umq_slice,ab)/1_2_yosys.v
eco-top-b: $(call eco_results,umq_top,b)/6_final.gds

# the ECO stage's final netlist (written after the routed repair, so its hold swaps are in
# it; physical-only cells left out) against the patched synthesis, and the routed base
# against it as the fault case, which must fail
# eco_check(level, revision, name, routed base netlist, register names when not the diff's)
define eco_check
eco-check-$(3): $(call eco_results,$(1),$(2))/6_final.v $(or $(5),$(ECO_DIR)/$(2)/$(1)/names.json)
	python3 scripts/eco_equiv.py --gold $(call eco_results,$(1),$(2))/1_2_yosys.v \
	  --gate $(call eco_results,$(1),$(2))/6_final.v --names $(or $(5),$(ECO_DIR)/$(2)/$(1)/names.json) \
	  --log $(ECO_DIR)/$(2)/$(1)/equiv.log \
	  --liberty $$$$($(call eco_orfs,$(1),$(2)) print-LIB_FILES | sed -n 's/^LIB_FILES: //p') $(eco_libs_$(1))
	@if python3 scripts/eco_equiv.py --common --gold $(call eco_results,$(1),$(2))/1_2_yosys.v \
	  --gate $(4) --names $(or $(5),$(ECO_DIR)/$(2)/$(1)/names.json) --log $(ECO_DIR)/$(2)/$(1)/equiv_fault.log \
	  --liberty $$$$($(call eco_orfs,$(1),$(2)) print-LIB_FILES | sed -n 's/^LIB_FILES: //p') $(eco_libs_$(1)); then \
	  echo "eco-check-$(3): the unchanged netlist passed as well"; exit 1; \
	else echo "eco-check-$(3): the unchanged netlist fails, as it should"; fi
endef

$(eval $(call eco_check,umq_slice,a,slice-a,$(SLICE)/6_final.v))
$(eval $(call eco_check,umq_slice,b,slice-b,$(SLICE)/6_final.v))
# the shipped slice's edits come from ECO B's synthesis, whose anonymous registers carry
# other numbers in the synthesis with both patches; their database names are taken from a
# comparison of the base with that synthesis, whose edits are not used
ECO_AB_CHECK_NAMES = $(ECO_DIR)/ab/umq_slice/check_names.json
$(ECO_AB_CHECK_NAMES): $(SLICE)/1_2_yosys.v $(SLICE)/6_final.v $(call eco_results,umq_slice,ab)/1_2_yosys.v scripts/eco_diff.py
	python3 scripts/eco_diff.py --base $(SLICE)/1_2_yosys.v --patched $(call eco_results,umq_slice,ab)/1_2_yosys.v \
	  --routed $(SLICE)/6_final.v $(ECO_DIFF_ARGS_a_umq_slice) \
	  --liberty $$($(call eco_orfs,umq_slice,ab) print-LIB_FILES | sed -n 's/^LIB_FILES: //p') \
	  --prefix eco_check --edits $(ECO_DIR)/ab/umq_slice/check_edits.tcl --names $@.part > $(ECO_DIR)/ab/umq_slice/check_names.log
	mv $@.part $@
$(eval $(call eco_check,umq_slice,ab,slice-ab,$(call eco_results,umq_slice,a)/6_final.v,$(ECO_AB_CHECK_NAMES)))
$(eval $(call eco_check,umq_top,b,top-b,$(TOP)/6_final.v))

.PHONY: eco-check-slice-a eco-check-slice-b eco-check-slice-ab eco-check-top-b
