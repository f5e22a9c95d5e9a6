.PHONY: model model-fault model-tools

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CC := cc -O2 -mcx16 -pthread
model_empty :=
model_space := $(model_empty) $(model_empty)

# pipeline variants: name, then the constants that differ from the source
MODEL_SPAN3 := SPAN_LIMIT=3 RESPONSE_STALLS=0 SOURCES=1 INSERT_BUDGET=5
MODEL_SPAN3_SET := $(subst $(model_space),+,$(MODEL_SPAN3))
MODEL_VARIANTS := \
  umq_pipeline_span3:$(MODEL_SPAN3_SET) \
  umq_pipeline_eco_a:$(MODEL_SPAN3_SET)+ARBITRATION=1 \
  umq_pipeline_window3:$(MODEL_SPAN3_SET)+VISIBILITY=3 \
  umq_pipeline_no_forwarding:$(MODEL_SPAN3_SET)+FAULT=1 \
  umq_pipeline_removal_last:$(MODEL_SPAN3_SET)+FAULT=2

MODEL_RUNS := umq_messages umq_pipeline umq_pipeline_span3 umq_pipeline_eco_a umq_pipeline_window3

# faults and the property that each must break
MODEL_FAULTS := umq_pipeline_no_forwarding:no.header.lost\|held.copies.cover\|must.see \
                umq_pipeline_removal_last:write-back.lost.its.port

model-tools:
	@command -v rumur > /dev/null || apt-get install -y rumur > /dev/null 2>&1 || \
	  (apt-get update > /dev/null && apt-get install -y rumur > /dev/null)
	@command -v rumur > /dev/null || (echo "rumur is not installed"; exit 1)

$(MODEL_DIR)/umq_messages.m: model/murphi/umq_messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/umq_pipeline.m: model/murphi/umq_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# a variant fails to build when one of its constants is not found
define model_variant
$(MODEL_DIR)/$(word 1,$(subst :, ,$(1))).m: model/murphi/umq_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $$< $$@.tmp
	@for pair in $(subst +, ,$(word 2,$(subst :, ,$(1)))); do \
	  name=$$$${pair%%=*}; value=$$$${pair#*=}; \
	  sed -i "s/^  $$$$name: [0-9]*;/  $$$$name: $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name: $$$$value;" $$@.tmp || { echo "$$$$name not found in $$<"; exit 1; }; \
	done
	mv $$@.tmp $$@
endef

$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(variant))))

$(MODEL_DIR)/%: $(MODEL_DIR)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $@.c $< > $@.rumur.log 2>&1 || (cat $@.rumur.log; exit 1)
	$(MODEL_CC) -o $@ $@.c

# a run passes when the verifier exits 0, reports no error and finishes in time
define model_run
	@log=$(MODEL_DIR)/$(1).log; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $$log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1 | cut -d' ' -f1); \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then verdict=pass; \
	elif [ $$rc -eq 124 ]; then verdict="FAIL (ran past $(MODEL_SECONDS) s)"; \
	else verdict="FAIL ($$(grep -m1 -i -e 'assertion failed' -e 'invariant' -e 'read of' -e 'deadlock' $$log | sed 's/^[[:space:]]*//'))"; fi; \
	printf '%-34s %5s s %9s states  %s\n' $(1) $$((end - start)) "$${states:-?}" "$$verdict"; \
	[ "$$verdict" = pass ] || echo $(1) >> $(MODEL_DIR)/failed

endef

model: $(addprefix $(MODEL_DIR)/,$(MODEL_RUNS))
	@rm -f $(MODEL_DIR)/failed
	$(foreach run,$(MODEL_RUNS),$(call model_run,$(run)))
	@if [ -f $(MODEL_DIR)/failed ]; then echo "failed models: $$(cat $(MODEL_DIR)/failed | tr '\n' ' ')"; exit 1; fi

# each fault must stop its verifier with a counterexample of the named property
define model_fault
	@name=$(word 1,$(subst :, ,$(1))); expect='$(word 2,$(subst :, ,$(1)))'; \
	log=$(MODEL_DIR)/$$name.log; \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; rc=$$?; \
	if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q "$$expect" $$log; then verdict="counterexample as expected"; \
	else verdict="FAIL (exit $$rc, no counterexample of $$expect)"; fi; \
	printf '%-34s %s\n' $$name "$$verdict"; \
	grep -m1 -i -e 'assertion failed' -e 'invariant' $$log | sed 's/^[[:space:]]*/  /'; \
	case "$$verdict" in FAIL*) echo $$name >> $(MODEL_DIR)/failed ;; esac

endef

model-fault: $(addprefix $(MODEL_DIR)/,$(foreach fault,$(MODEL_FAULTS),$(word 1,$(subst :, ,$(fault)))))
	@rm -f $(MODEL_DIR)/failed
	$(foreach fault,$(MODEL_FAULTS),$(call model_fault,$(fault)))
	@if [ -f $(MODEL_DIR)/failed ]; then echo "faults not caught: $$(cat $(MODEL_DIR)/failed | tr '\n' ' ')"; exit 1; fi
