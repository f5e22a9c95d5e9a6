SIGNOFF_THREADS ?= 4
# the top's sign-off runs beside the own checks only, so it takes more threads
TOP_SIGNOFF_THREADS ?= 8
SIGNOFF_OUT = build/signoff
SIGNOFF_RUN = signoff run -j $(SIGNOFF_THREADS)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the full sign-off of both levels,
# after a change that moves the main figures; the file is then committed
SIGNOFF_FLAGS ?=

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

# the base's own checks (the ECO revision's are make eco-own-checks); these two lines were
# lost in e0b1899, after which make signoff ran no base own check ('make -j' of nothing)
# and the ECO revision's own checks ran with no job limit
OWN_CHECK_THREADS ?= 4
LAYOUT_CHECKS = reset-check slice-check top-check-6_final scan-flush-slice scan-flush-top vt-mix-slice vt-mix-top \
  flat-timing clock-levels

# full sign-off of both revisions from the routed databases, with independent steps side
# by side at pinned thread counts:
#   1. the base slice's flow and views (FLOW_THREADS)
#   2. the base slice's sign-off (SIGNOFF_THREADS), the base top's flow (FLOW_THREADS) and
#      the ECO revision's slice, ECO A then B with its views (ECO_THREADS)
#   3. the base top's sign-off and drop check, the base's own checks (OWN_CHECK_THREADS),
#      the ECO slice's sign-off and the ECO top's stage
#   4. the ECO top's sign-off, then the ECO revision's own checks
# a part that fails does not stop the others; the top runs even when the slice fails, and
# its levels check reads the slice's report from $(SIGNOFF_OUT). Each part logs to
# build/signoff-logs.
signoff:
	@mkdir -p build/signoff-logs
	@date -u +"signoff start %FT%TZ" | tee build/signoff-logs/times.txt
	$(MAKE) --no-print-directory slice-final slice-views
	@status=0; logs=build/signoff-logs; \
	$(MAKE) --no-print-directory signoff-slice-only > $$logs/umq_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory eco-designs eco-slice-ab eco-slice-views > $$logs/eco_slice.log 2>&1 & ecoslice=$$!; \
	$(MAKE) --no-print-directory top-final top-views || status=1; \
	date -u +"base top routed %FT%TZ" >> $$logs/times.txt; \
	wait $$slice || status=1; \
	tail -3 $$logs/umq_slice.log; \
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_THREADS) $(LAYOUT_CHECKS) > $$logs/own-checks.log 2>&1 & checks=$$!; \
	( $(MAKE) --no-print-directory signoff-top-only && $(MAKE) --no-print-directory ir-top ) > $$logs/umq_top.log 2>&1 & top=$$!; \
	wait $$ecoslice || status=1; \
	date -u +"ECO slice routed %FT%TZ" >> $$logs/times.txt; \
	tail -3 $$logs/eco_slice.log; \
	( $(MAKE) --no-print-directory eco-frozen-slice && $(MAKE) --no-print-directory signoff-slice-eco-only ) > $$logs/umq_slice_eco.log 2>&1 & sliceeco=$$!; \
	$(MAKE) --no-print-directory eco-top-b eco-top-views eco-frozen-top > $$logs/eco_top.log 2>&1 || status=1; \
	date -u +"ECO top routed %FT%TZ" >> $$logs/times.txt; \
	tail -5 $$logs/eco_top.log; \
	wait $$top || status=1; \
	cat $$logs/umq_top.log; \
	wait $$checks || status=1; \
	cat $$logs/own-checks.log; \
	wait $$sliceeco || status=1; \
	cat $$logs/umq_slice_eco.log; \
	date -u +"base and ECO slice signed off %FT%TZ" >> $$logs/times.txt; \
	$(MAKE) --no-print-directory signoff-top-eco-only || status=1; \
	$(MAKE) --no-print-directory eco-own-checks > $$logs/eco-own-checks.log 2>&1 || status=1; \
	cat $$logs/eco-own-checks.log; \
	date -u +"signoff end %FT%TZ" >> $$logs/times.txt; cat $$logs/times.txt; \
	exit $$status

# the project's own checks of what the sign-off command does not measure
.PHONY: own-checks signoff-slice-only signoff-top-only
own-checks: $(LAYOUT_CHECKS) ir-top

signoff-slice-only:
	$(SIGNOFF_RUN) signoff/umq_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/umq_slice

signoff-top-only:
	signoff run -j $(TOP_SIGNOFF_THREADS) signoff/umq_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/umq_top

signoff-slice: slice-final
	$(MAKE) --no-print-directory signoff-slice-only

signoff-top: slice-views top-final
	$(MAKE) --no-print-directory signoff-top-only

# the ECO revision (A, then B) on the base's routed databases: both levels' ECO stages,
# the slice's views, the frozen check's exceptions, then both sign-offs; the base's sign-off
# must have run first, since the top's levels check reads the ECO slice's report
.PHONY: signoff-eco signoff-slice-eco-only signoff-top-eco-only
signoff-eco:
	$(MAKE) --no-print-directory eco-designs eco-slice-ab eco-slice-views eco-frozen-slice
	$(MAKE) --no-print-directory signoff-slice-eco-only
	$(MAKE) --no-print-directory eco-top-b eco-top-views eco-frozen-top
	$(MAKE) --no-print-directory signoff-top-eco-only

signoff-slice-eco-only:
	$(SIGNOFF_RUN) signoff/umq_slice_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/umq_slice_eco

signoff-top-eco-only:
	signoff run -j $(TOP_SIGNOFF_THREADS) signoff/umq_top_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/umq_top_eco
