# the project's own checks on the ECO revision (A, then B): the same checks as the base's,
# each given the revision's databases, RTL and sign-off outputs, with folders of their own
ECO_TOP = $(call eco_results,umq_top,b)
ECO_CHECK_DIR = build/eco_checks

ECO_CHECK_ARGS = DFT_DIR=$(ECO_CHECK_DIR)/dft \
  DFT_SLICE_DB=$(ECO_SLICE)/6_final.odb DFT_TOP_DB=$(ECO_TOP)/6_final.odb \
  LEVELS_DIR=$(ECO_CHECK_DIR)/levels \
  LEVELS_RESULTS_umq_slice=$(CURDIR)/$(ECO_SLICE) LEVELS_RESULTS_umq_top=$(CURDIR)/$(ECO_TOP) \
  POWER_DIR=$(ECO_CHECK_DIR)/power POWER_TOP_DB=$(CURDIR)/$(ECO_TOP)/6_final.odb \
  POWER_CONFIG=signoff/umq_top_eco.toml POWER_TOP_OUT=$(SIGNOFF_OUT)/umq_top_eco \
  POWER_SLICE_OUT=$(SIGNOFF_OUT)/umq_slice_eco
ECO_LAYOUT_CHECKS = scan-flush-slice scan-flush-top vt-mix-slice vt-mix-top flat-timing clock-levels \
  clock-wires-slice-ab clock-wires-top-b

.PHONY: eco-own-checks eco-reset-check eco-slice-check eco-top-check

# every check runs, and any failure fails the target
eco-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k eco-reset-check eco-slice-check eco-top-check || status=1; \
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_THREADS) $(ECO_LAYOUT_CHECKS) $(ECO_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory ir-top $(ECO_CHECK_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-own-checks: PASS"; else echo "eco-own-checks: FAIL"; fi; \
	exit $$status

# four-state reset simulation of the RTL with both patches
eco-reset-check: $(ECO_DIR)/ab/applied
	RESET_RTL=$(ECO_DIR)/ab/rtl scripts/reset_check.sh $(ECO_CHECK_DIR)/reset

# the floorplan checks of each level on the ECO database, whose macros, pins and outline
# the ECO leaves as they are
eco-slice-check:
	@test -f $(ECO_SLICE)/6_final.odb || { echo "FAIL no database $(ECO_SLICE)/6_final.odb"; exit 1; }
	$(call eco_orfs,umq_slice,ab) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_DB=$(CURDIR)/$(ECO_SLICE)/6_final.odb CHECK_OUTLINE=$(CURDIR)/$(SLICE)/outline.txt \
	  RUN_LOG_NAME_STEM=check_floorplan

eco-top-check:
	@test -f $(ECO_TOP)/6_final.odb || { echo "FAIL no database $(ECO_TOP)/6_final.odb"; exit 1; }
	$(call eco_orfs,umq_top,b) run RUN_SCRIPT=$(CURDIR)/flow/umq_top/check_floorplan.tcl \
	  CHECK_DB=$(CURDIR)/$(ECO_TOP)/6_final.odb RUN_LOG_NAME_STEM=check_6_final

# every clock net of the base keeps its wires in an ECO database; a net may only gain the
# wires that join a new flop to its leaf (scripts/clock_wires.py)
CLOCK_WIRES_DIR = $(ECO_CHECK_DIR)/clock_wires
clock_wires_dump = CLOCK_WIRES_DB=$(1) CLOCK_WIRES_OUT=$(2) openroad -no_init -no_splash -exit scripts/clock_wires_dump.tcl

# clock_wires(name, base database, ECO database)
define clock_wires
.PHONY: clock-wires-$(1)
clock-wires-$(1):
	@mkdir -p $(CLOCK_WIRES_DIR)
	@test -f $(3) || { echo "FAIL no database $(3)"; exit 1; }
	$(call clock_wires_dump,$(2),$(CLOCK_WIRES_DIR)/$(1)_base.txt) > $(CLOCK_WIRES_DIR)/$(1)_base.log
	$(call clock_wires_dump,$(3),$(CLOCK_WIRES_DIR)/$(1)_eco.txt) > $(CLOCK_WIRES_DIR)/$(1)_eco.log
	@python3 scripts/clock_wires.py --base $(CLOCK_WIRES_DIR)/$(1)_base.txt --eco $(CLOCK_WIRES_DIR)/$(1)_eco.txt \
	  > $(CLOCK_WIRES_DIR)/$(1).txt; status=$$$$?; cat $(CLOCK_WIRES_DIR)/$(1).txt; exit $$$$status
endef

$(eval $(call clock_wires,slice-a,$(SLICE)/6_final.odb,$(call eco_results,umq_slice,a)/6_final.odb))
$(eval $(call clock_wires,slice-b,$(SLICE)/6_final.odb,$(call eco_results,umq_slice,b)/6_final.odb))
$(eval $(call clock_wires,slice-ab,$(SLICE)/6_final.odb,$(ECO_SLICE)/6_final.odb))
$(eval $(call clock_wires,top-b,$(TOP)/6_final.odb,$(ECO_TOP)/6_final.odb))

# the fault case: one leaf of the ECO top routed again in a copy, which must fail
.PHONY: clock-wires-fault
clock-wires-fault: $(ECO_TOP)/6_final.odb
	@mkdir -p $(CLOCK_WIRES_DIR)/fault
	CLOCK_WIRES_DB=$(ECO_TOP)/6_final.odb CLOCK_WIRES_OUT=$(CLOCK_WIRES_DIR)/fault/6_final.odb \
	  CLOCK_WIRES_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -exit scripts/clock_wires_fault.tcl \
	  > $(CLOCK_WIRES_DIR)/fault/reroute.log 2>&1
	$(call clock_wires_dump,$(TOP)/6_final.odb,$(CLOCK_WIRES_DIR)/fault/base.txt) > $(CLOCK_WIRES_DIR)/fault/base.log
	$(call clock_wires_dump,$(CLOCK_WIRES_DIR)/fault/6_final.odb,$(CLOCK_WIRES_DIR)/fault/eco.txt) > $(CLOCK_WIRES_DIR)/fault/eco.log
	@if python3 scripts/clock_wires.py --base $(CLOCK_WIRES_DIR)/fault/base.txt --eco $(CLOCK_WIRES_DIR)/fault/eco.txt \
	  > $(CLOCK_WIRES_DIR)/fault/check.txt; then cat $(CLOCK_WIRES_DIR)/fault/check.txt; \
	  echo "clock-wires-fault: the copy with a leaf routed again passed"; exit 1; \
	else grep -E '^FAIL|^clock-wires' $(CLOCK_WIRES_DIR)/fault/check.txt; echo "clock-wires-fault: the copy fails, as it should"; fi
