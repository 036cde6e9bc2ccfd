# Protocol model checks

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_WORK ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 3
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -std=c11

# Each run is a model with some constants changed, given as a sed script.
MODEL_RUNS := order_settings order_map order_abort order_abort_waiting pipeline_loop pipeline_tables

order_settings_SOURCE := order
order_settings_EDIT :=
order_settings_DEADLOCK := stuttering

order_map_SOURCE := order
order_map_EDIT := s/SETTINGS_COMMITS: 2;/SETTINGS_COMMITS: 0;/;s/MAP_COMMITS: 0;/MAP_COMMITS: 1;/
order_map_DEADLOCK := stuttering

order_abort_SOURCE := order
order_abort_EDIT := s/SETTINGS_COMMITS: 2;/SETTINGS_COMMITS: 0;/;s/ABORT_COMMITS: 0;/ABORT_COMMITS: 1;/;s/FIRST_MAP: 0;/FIRST_MAP: DIES;/
order_abort_DEADLOCK := stuttering

order_abort_waiting_SOURCE := order
order_abort_waiting_EDIT := s/STRIPES: 3;/STRIPES: 2;/;s/SEQS: 6;/SEQS: 4;/;s/ABORT_COMMITS: 0;/ABORT_COMMITS: 1;/;s/DIE_FAILURES: 0;/DIE_FAILURES: 1;/;s/FIRST_MAP: 0;/FIRST_MAP: DIES;/
order_abort_waiting_DEADLOCK := stuttering

pipeline_loop_SOURCE := pipeline
pipeline_loop_EDIT :=
pipeline_loop_DEADLOCK := off

pipeline_tables_SOURCE := pipeline
pipeline_tables_EDIT := s/PART: 1;/PART: 2;/
pipeline_tables_DEADLOCK := off

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: all runs passed"

# Generate, compile and run one verifier
$(addprefix model-,$(MODEL_RUNS)): model-%:
	@mkdir -p $(MODEL_WORK)
	@echo "model: $* generating"
	sed -e '$($*_EDIT)' $(MODEL_ROOT)/murphi/$($*_SOURCE).m > $(MODEL_WORK)/$*.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) \
	  --colour off --output $(MODEL_WORK)/$*.c $(MODEL_WORK)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_WORK)/$* $(MODEL_WORK)/$*.c -lpthread
	@echo "model: $* checking, limit $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_WORK)/$* > $(MODEL_WORK)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -A2 '^State Space Explored' $(MODEL_WORK)/$*.log | tail -1 | sed 's/^\s*/model: $* /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_WORK)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_WORK)/$*.log; \
	  echo "model: $* FAILED after $$seconds s, see $(MODEL_WORK)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed in $$seconds s"
