FLOW_HOME ?= /opt/orfs/flow
LEVELS_DIR ?= build/levels
LEVELS_REPORTS ?= $(LEVELS_DIR)
LEVELS_THREADS ?= 1
LEVELS_SLICE_STAGE ?= 6_final
LEVELS_TOP_STAGE ?= 6_final
LEVELS_CORNERS ?= slow fast
LEVELS_MODES ?= func shift
LEVELS_SDC_func ?= constraints/umq_top.func.sdc
LEVELS_SDC_shift ?= constraints/umq_top.shift.sdc
LEVELS_FAULT ?=

LEVELS_STA = sta -no_init -no_splash -threads $(LEVELS_THREADS) -exit
LEVELS_OPENROAD = openroad -no_init -no_splash -threads $(LEVELS_THREADS) -exit
# the databases are named by their absolute paths, so that make reads them as they stand
# and never starts the flow to rebuild one; a revision other than the base names its own
LEVELS_RESULTS_umq_slice ?= $(CURDIR)/build/umq_slice/results/asap7/umq_slice/base
LEVELS_RESULTS_umq_top ?= $(CURDIR)/build/umq_top/results/asap7/umq_top/base
LEVELS_RESULTS = $(LEVELS_RESULTS_$(1))

.PHONY: flat-timing clock-levels levels-fault

$(LEVELS_DIR) $(LEVELS_REPORTS)/flat_timing $(LEVELS_REPORTS)/clock_levels:
	mkdir -p $@

# liberty of one corner, with the platform's file names; RVT for the ECO stages' hold swaps
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEVELS_VT = LVT SLVT RVT
LEVELS_CELL_FILES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
levels_process = $(if $(filter slow,$(1)),SS,FF)
levels_liberty = $(foreach vt,$(LEVELS_VT),$(patsubst %,$(ASAP7_NLDM)/asap7sc7p5t_%,\
  $(subst %,$(vt)_$(call levels_process,$(1)),$(LEVELS_CELL_FILES)))) \
  $(foreach ram,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(ASAP7_NLDM)/$(ram).lib)

# netlist, spef and wireless nets of a stage's database
# levels_export(database, output stem)
define levels_export
read_db $(1)
set block [ord::get_db_block]

# sta's spef reader takes the nodes of a net that shares its name with an instance for
# that instance's pins, so such nets are renamed (the clock trunk and scan enable buffers)
foreach net [$$block getNets] {
  if {[llength [$$net getBTerms]]} continue
  if {[$$block findInst [$$net getName]] ne "NULL"} { $$net rename "[$$net getName]_net" }
}

set nowire [open $(2).nowire w]
foreach net [$$block getNets] {
  if {[$$net getSigType] in {POWER GROUND}} continue
  if {[llength [$$net getITerms]] + [llength [$$net getBTerms]] < 2} continue
  if {[$$net getWire] eq "NULL"} { puts $$nowire [$$net getName] }
}
close $$nowire

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    set signals 0
    foreach pin [$$master getMTerms] { if {[$$pin getSigType] ni {POWER GROUND}} { incr signals } }
    if {!$$signals} { lappend physical [$$master getName] }
  }
}
write_verilog -remove_cells $$physical $(2).v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $(2).spef
endef

$(LEVELS_DIR)/umq_slice_%.v $(LEVELS_DIR)/umq_slice_%.spef $(LEVELS_DIR)/umq_slice_%.nowire: $(call LEVELS_RESULTS,umq_slice)/%.odb | $(LEVELS_DIR)
	$(file >$(LEVELS_DIR)/umq_slice_$*.export.tcl,$(call levels_export,$<,$(LEVELS_DIR)/umq_slice_$*))
	$(LEVELS_OPENROAD) $(LEVELS_DIR)/umq_slice_$*.export.tcl > $(LEVELS_DIR)/umq_slice_$*.export.log 2>&1 || \
	  { rm -f $(LEVELS_DIR)/umq_slice_$*.v $(LEVELS_DIR)/umq_slice_$*.spef $(LEVELS_DIR)/umq_slice_$*.nowire; tail -5 $(LEVELS_DIR)/umq_slice_$*.export.log; exit 1; }

$(LEVELS_DIR)/umq_top_%.v $(LEVELS_DIR)/umq_top_%.spef $(LEVELS_DIR)/umq_top_%.nowire: $(call LEVELS_RESULTS,umq_top)/%.odb | $(LEVELS_DIR)
	$(file >$(LEVELS_DIR)/umq_top_$*.export.tcl,$(call levels_export,$<,$(LEVELS_DIR)/umq_top_$*))
	$(LEVELS_OPENROAD) $(LEVELS_DIR)/umq_top_$*.export.tcl > $(LEVELS_DIR)/umq_top_$*.export.log 2>&1 || \
	  { rm -f $(LEVELS_DIR)/umq_top_$*.v $(LEVELS_DIR)/umq_top_$*.spef $(LEVELS_DIR)/umq_top_$*.nowire; tail -5 $(LEVELS_DIR)/umq_top_$*.export.log; exit 1; }

LEVELS_SLICE = $(LEVELS_DIR)/umq_slice_$(LEVELS_SLICE_STAGE)
LEVELS_TOP = $(LEVELS_DIR)/umq_top_$(LEVELS_TOP_STAGE)
LEVELS_TOP_SPEF ?= $(LEVELS_TOP).spef
LEVELS_INPUTS = $(LEVELS_SLICE).v $(LEVELS_SLICE).spef $(LEVELS_SLICE).nowire $(LEVELS_TOP).v $(LEVELS_TOP_SPEF) $(LEVELS_TOP).nowire

# environment of one session, levels_session(corner, mode)
levels_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP=umq_top FLAT_BLOCK=umq_slice \
  FLAT_LIBERTY='$(call levels_liberty,$(1))' FLAT_NETLISTS='$(LEVELS_SLICE).v $(LEVELS_TOP).v' \
  FLAT_SPEF=$(LEVELS_TOP_SPEF) FLAT_BLOCK_SPEF=$(LEVELS_SLICE).spef \
  FLAT_NOWIRE=$(LEVELS_TOP).nowire FLAT_BLOCK_NOWIRE=$(LEVELS_SLICE).nowire \
  FLAT_SDC=$(LEVELS_SDC_$(2)) FLAT_FAULT=$(LEVELS_FAULT) \
  CLOCK_SKIP_PORTS='core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode' CLOCK_SKIP_CELLS='fakeram*'

# run_session(script, corner, mode)
# a crash or a report cut short leaves no report, so make stops there
define run_session
	@echo "$(1) $(2) $(3)"
	@$(call levels_session,$(2),$(3)) $(LEVELS_STA) scripts/$(1).tcl > $@.log 2>&1 || \
	  { tail -5 $@.log; echo "FAIL $(1) $(2) $(3): the session stopped, see $@.log"; exit 1; }
	@grep -q '^END $(1)' $@.log || { echo "FAIL $(1) $(2) $(3): the report is cut short, see $@.log"; exit 1; }
	@mv $@.log $@
endef

# flat timing, one session for each corner and mode
LEVELS_SESSIONS = $(foreach corner,$(LEVELS_CORNERS),$(foreach mode,$(LEVELS_MODES),$(corner)_$(mode)))
LEVELS_FLAT_REPORTS = $(foreach session,$(LEVELS_SESSIONS),$(LEVELS_REPORTS)/flat_timing/$(session).rpt)

$(LEVELS_REPORTS)/flat_timing/%.rpt: scripts/flat_timing.tcl $(LEVELS_INPUTS) $(LEVELS_SDC_func) $(LEVELS_SDC_shift) $(LEVELS_FAULT) | $(LEVELS_REPORTS)/flat_timing
	$(call run_session,flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# a session that lacks a section or a figure fails like one with a violation
define LEVELS_FLAT_SUMMARY
BEGIN {
  split("session annotation clocks setup hold crossing result", sections, " ")
  split("setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_drivers partial_drivers spef_warnings unclocked_registers run_seconds", needed, " ")
  printf "%-6s %-6s %9s %10s %9s %10s %9s %9s %11s %6s  %s\n", "corner", "mode", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "X setup", "X hold", "unannotated", "run s", "result"
}
FNR == 1 { if (file != "") finish(); file = FILENAME; delete seen; delete value; delete fails; nfails = 0; xsetup = "none"; xhold = "none" }
/^== / { seen[$$2] = 1 }
/^figure / { value[$$2] = $$3 }
/^figure setup_u_/ && $$3 != "none" { if (xsetup == "none" || $$3 + 0 < xsetup + 0) xsetup = $$3 }
/^figure hold_u_/ && $$3 != "none" { if (xhold == "none" || $$3 + 0 < xhold + 0) xhold = $$3 }
/^FAIL / { fails[++nfails] = $$0 }
/^PASS / { passed[file] = 1 }
function finish(   i, result) {
  for (i in sections) if (!(sections[i] in seen)) fails[++nfails] = "FAIL " file ": no section " sections[i]
  for (i in needed) if (!(needed[i] in value)) fails[++nfails] = "FAIL " file ": no figure " needed[i]
  result = (nfails == 0 && passed[file]) ? "PASS" : "FAIL"
  if (result == "FAIL") status = 1
  printf "%-6s %-6s %9s %10s %9s %10s %9s %9s %11s %6s  %s\n", value["corner"], value["mode"], value["setup_wns_ps"], value["setup_tns_ps"], value["hold_wns_ps"], value["hold_tns_ps"], xsetup, xhold, value["unannotated_drivers"] + value["partial_drivers"], value["run_seconds"], result
  for (i = 1; i <= nfails; i++) failures[++nfailures] = fails[i]
}
END {
  finish()
  print ""
  print "Slack in ps. X setup and X hold are the worst paths through a slice port."
  for (i = 1; i <= nfailures; i++) print failures[i]
  print (status ? "flat-timing: FAIL" : "flat-timing: PASS")
  exit status
}
endef

flat-timing: $(LEVELS_FLAT_REPORTS)
	$(file >$(LEVELS_REPORTS)/flat_timing.awk,$(LEVELS_FLAT_SUMMARY))
	@awk -f $(LEVELS_REPORTS)/flat_timing.awk $(LEVELS_FLAT_REPORTS) > $(LEVELS_REPORTS)/flat_timing.txt; \
	  status=$$?; cat $(LEVELS_REPORTS)/flat_timing.txt; exit $$status

# clock arrival at the port registers of both levels, in the func mode, one session a corner
LEVELS_CLOCK_REPORTS = $(foreach corner,$(LEVELS_CORNERS),$(LEVELS_REPORTS)/clock_levels/$(corner).rpt)

$(LEVELS_REPORTS)/clock_levels/%.rpt: scripts/clock_levels.tcl scripts/flat_timing.tcl $(LEVELS_INPUTS) $(LEVELS_SDC_func) $(LEVELS_FAULT) | $(LEVELS_REPORTS)/clock_levels
	$(call run_session,clock_levels,$*,func)

clock-levels: $(LEVELS_CLOCK_REPORTS)
	@status=0; for report in $(LEVELS_CLOCK_REPORTS); do \
	  sed -n '/^== port registers/,/^END/p' $$report; \
	  grep -q '^PASS' $$report && ! grep -q '^FAIL' $$report || status=1; \
	done > $(LEVELS_REPORTS)/clock_levels.txt; \
	cat $(LEVELS_REPORTS)/clock_levels.txt; \
	if [ $$status -eq 0 ]; then echo "clock-levels: PASS"; else echo "clock-levels: FAIL"; fi; exit $$status

# each broken input must fail its check for its own reason
LEVELS_CASES = tests/cases/flat_timing
LEVELS_FAULT_DIR = $(LEVELS_DIR)/fault

# levels_expect_failure(case, target, make arguments, text)
define levels_expect_failure
	@mkdir -p $(LEVELS_FAULT_DIR)/$(1)
	@if $(MAKE) --no-print-directory -f mk/levels.mk $(2) LEVELS_REPORTS=$(LEVELS_FAULT_DIR)/$(1) $(3) > $(LEVELS_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a broken input"; exit 1; \
	elif grep -q '$(4)' $(LEVELS_FAULT_DIR)/$(1).log; then \
	  echo "$(1): the check failed as it should: $$(grep -m1 '$(4)' $(LEVELS_FAULT_DIR)/$(1).log)"; \
	else \
	  echo "$(1): the check failed without naming the fault, see $(LEVELS_FAULT_DIR)/$(1).log"; exit 1; \
	fi
endef

LEVELS_FAULTS = levels-fault-period_cut levels-fault-missing_spef levels-fault-resistive_branch
.PHONY: $(LEVELS_FAULTS)
levels-fault: $(LEVELS_FAULTS)

levels-fault-period_cut: $(LEVELS_INPUTS)
	$(call levels_expect_failure,period_cut,flat-timing,LEVELS_CORNERS=slow LEVELS_MODES=shift \
	  LEVELS_SDC_shift=$(LEVELS_CASES)/period_cut.sdc,^FAIL slow shift: setup WNS)

levels-fault-missing_spef: $(LEVELS_INPUTS)
	$(call levels_expect_failure,missing_spef,flat-timing,LEVELS_CORNERS=fast LEVELS_MODES=func \
	  LEVELS_FAULT=$(LEVELS_CASES)/missing_spef.tcl,^FAIL fast func: [0-9]* drivers without parasitics)

levels-fault-resistive_branch: $(LEVELS_INPUTS)
	@mkdir -p $(LEVELS_FAULT_DIR)
	awk -f $(LEVELS_CASES)/resistive_branch.awk $(LEVELS_TOP_SPEF) > $(LEVELS_FAULT_DIR)/resistive_branch.spef
	$(call levels_expect_failure,resistive_branch,clock-levels,LEVELS_CORNERS=fast \
	  LEVELS_TOP_SPEF=$(LEVELS_FAULT_DIR)/resistive_branch.spef,^FAIL fast: core_clk register u_slice3/)
