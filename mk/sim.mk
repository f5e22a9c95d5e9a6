.PHONY: sim sim-one sim-build sim-handshake

SIM_DIR ?= build/sim
SIM_JOBS ?= 4
SIM_PERIOD_NS ?= 1.111

SIM_RUNS := workload:1 collide:2 latency:3 wrap:4 credits:5 pinned:6 walk:7 table:8 unknown:9 ahb_reset:10 \
            reset_traffic:11 random:12

SIM_RTL := rtl/umq_pkg.sv $(filter-out rtl/umq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
SIM_BENCH := tb/umq_model_pkg.sv tb/umq_tb.sv
SIM_BIN := $(SIM_DIR)/obj/Vumq_tb

# same build options as the sign-off bench check
SIM_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(SIM_JOBS) $(SIM_DEFINES)

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) --top-module umq_tb -Irtl -Mdir $(SIM_DIR)/obj \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -20 $(SIM_DIR)/build.log; exit 1)

sim-build: $(SIM_BIN)

# a run passes when its last line before the simulator's own report is BENCH PASS
define sim_run
	@name=$(word 1,$(subst :, ,$(1))); seed=$(word 2,$(subst :, ,$(1))); \
	log=$(SIM_DIR)/$$name.log; \
	start=$$(date +%s.%N); \
	$(SIM_BIN) +verilator+seed+1 +test=$$name +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-14s %-5s %6.1f s  %s\n' $$name $$verdict $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $$log)"; \
	grep '^FIGURE ' $$log || true; \
	[ $$verdict = pass ] || echo $$name >> $(SIM_DIR)/failed

endef

sim: $(SIM_BIN)
	@rm -f $(SIM_DIR)/failed
	$(foreach run,$(SIM_RUNS),$(call sim_run,$(run)))
	@if [ -f $(SIM_DIR)/failed ]; then echo "failed runs: $$(cat $(SIM_DIR)/failed | tr '\n' ' ')"; exit 1; fi

sim-one: $(SIM_BIN)
	@rm -f $(SIM_DIR)/failed
	$(call sim_run,$(filter $(TEST):%,$(SIM_RUNS)))
	@if [ -f $(SIM_DIR)/failed ]; then exit 1; fi

# the fab pulse trials with the crossing handshake read inside the RTL, which the sign-off
# bench may not do: each pulse must fall in the handshake window that its trial names
sim-handshake:
	$(MAKE) --no-print-directory sim-one TEST=reset_traffic SIM_DIR=$(SIM_DIR)/handshake \
	  SIM_DEFINES=+define+BENCH_HANDSHAKE_PEEK
