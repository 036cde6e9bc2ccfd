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
test: model-test bench-ci flow-ci early-ci

model-test:
	$(PYTHON) -m pytest -q tests

bench-ci:
	$(SIGNOFF) run signoff/dse_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# Every level from a clean checkout to GDS, judged by the sign-off command
# and the project's own checks
SIGNOFF_LEVELS = dse_lane dse_rebuild dse_top
SIGNOFF_FLAGS ?=
signoff: handoff
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
