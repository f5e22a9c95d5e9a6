SIGNOFF_THREADS ?= 4
SIGNOFF_OUT = build/signoff
SIGNOFF_RUN = signoff run -j $(SIGNOFF_THREADS)

.PHONY: ci ci-function ci-flow ci-early ci-flow-early signoff signoff-slice signoff-top
.PHONY: ci-slice-function ci-top-function ci-slice-early ci-top-early

# landing checks, each signoff run in its own folder; the three parts share no files, so
# they run side by side, each in a make of its own that runs one step at a time, since
# the flow's steps of one stage must not overlap
CI_PARTS = ci-slice-function ci-top-function ci-flow-early
ci:
	@mkdir -p build/ci
	@pids=""; \
	for part in $(CI_PARTS); do \
	  $(MAKE) --no-print-directory -j1 -k $$part > build/ci/$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; failed=""; set -- $(CI_PARTS); \
	for pid in $$pids; do wait $$pid || { status=1; failed="$$failed $$1"; }; shift; done; \
	for part in $(CI_PARTS); do echo "== $$part"; cat build/ci/$$part.log; done; \
	if [ $$status -ne 0 ]; then echo "CI failed in:$$failed"; fi; \
	exit $$status

ci-flow-early: ci-flow ci-early

ci-function: ci-slice-function ci-top-function

ci-slice-function:
	$(SIGNOFF_RUN) signoff/umq_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/umq_slice-function

ci-top-function:
	$(SIGNOFF_RUN) signoff/umq_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/umq_top-function

ci-flow: slice-ci

# the top is not placed in ci, so its early run reads the netlist straight from yosys,
# which needs no slice views
TOP_NETLIST = $(TOP)/1_2_yosys.v

$(TOP_NETLIST): $(wildcard rtl/*.sv) constraints/umq_top.func.sdc flow/umq_top/config.mk $(wildcard flow/umq_top/synth.tcl) $(SYNTH_FILES)
	$(TOP_ORFS_IDEAL) do-yosys

ci-early: ci-slice-early ci-top-early

ci-slice-early: slice-gp
	$(SIGNOFF_RUN) signoff/umq_slice.toml --early $(SLICE)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/umq_slice-early

ci-top-early: $(TOP_NETLIST)
	$(SIGNOFF_RUN) signoff/umq_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/umq_top-early

# full sign-off from the routed databases; the top runs even when the slice fails, and its
# levels check reads the slice's report from $(SIGNOFF_OUT)/umq_slice
signoff: slice-final slice-views top-final
	$(SIGNOFF_RUN) signoff/umq_slice.toml --out $(SIGNOFF_OUT)/umq_slice; status=$$?; \
	$(SIGNOFF_RUN) signoff/umq_top.toml --out $(SIGNOFF_OUT)/umq_top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# the project's own checks of what the sign-off command does not measure
.PHONY: own-checks
own-checks: reset-check slice-check top-check-6_final scan-flush-slice scan-flush-top vt-mix-slice vt-mix-top flat-timing clock-levels ir-top

signoff-slice: slice-final
	$(SIGNOFF_RUN) signoff/umq_slice.toml --out $(SIGNOFF_OUT)/umq_slice

signoff-top: slice-views top-final
	$(SIGNOFF_RUN) signoff/umq_top.toml --out $(SIGNOFF_OUT)/umq_top
