# Cornerstone-DSE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export DSE_ROOT := $(abspath .)

include mk/flow.mk
include mk/model.mk
include mk/checks.mk
include mk/ci.mk

.PHONY: test model-test bench-ci early-ci

# Checks run on every landing
test: model-test bench-ci flow-ci early-ci

model-test:
	$(PYTHON) -m pytest -q tests

bench-ci:
	$(SIGNOFF) run signoff/dse_top.toml --only lock,design,bench,mutants --out build/signoff/ci_bench
