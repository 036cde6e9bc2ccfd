# Cornerstone-DSE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export DSE_ROOT := $(abspath .)

include mk/flow.mk
include mk/model.mk
include mk/checks.mk
include mk/ci.mk

.PHONY: test model-test bench-ci early-ci signoff

# Checks run on every landing
test: model-test bench-ci flow-ci early-ci floorplan-ci

model-test:
	$(PYTHON) -m pytest -q tests

bench-ci:
	$(SIGNOFF) run signoff/dse_top.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_bench

# Every level from a clean checkout to GDS, judged by the sign-off command
# and the project's own checks
# Each partition's sign-off starts once its views are written, so it runs
# beside the top's flow, and the top's sign-off beside the own checks. A
# failure is noted and the other runs go on; the target fails at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = build/signoff/failed
# A level counts as signed off only on the command's SIGNOFF PASS line: it
# exits with status 0 also when the level is OPEN (the release run, run 24).
signoff_level = mkdir -p build/signoff && \
  ($(SIGNOFF) run signoff/$(1).toml --out build/signoff/$(1) $(SIGNOFF_FLAGS) | tee build/signoff/$(1).log; \
   grep -q '^SIGNOFF PASS' build/signoff/$(1).log || echo $(1) >> $(SIGNOFF_FAILED))

.PHONY: signoff-dse_lane signoff-dse_rebuild signoff-dse_top signoff-checks signoff-ir
signoff-dse_lane: lane-views
	$(call signoff_level,dse_lane)
signoff-dse_rebuild: rebuild-views
	$(call signoff_level,dse_rebuild)
signoff-dse_top: handoff
	$(call signoff_level,dse_top)
signoff-checks: handoff
	$(MAKE) --no-print-directory checks || echo checks >> $(SIGNOFF_FAILED)
# The stand-in for the top's open ir row reads the top's sign-off run
signoff-ir: signoff-dse_top
	$(MAKE) --no-print-directory ir-breakdown || echo ir-breakdown >> $(SIGNOFF_FAILED)

signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j4 signoff-dse_lane signoff-dse_rebuild signoff-dse_top signoff-checks signoff-ir
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(sort $(SIGNOFF_FAILED) | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every level and check passed"
