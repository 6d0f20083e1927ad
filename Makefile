# Hazelwood-EGQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

CONFIG := signoff/hazelwood_egq.toml

.PHONY: help bench model lint ci ci-function ci-flow ci-early ci-unit signoff signoff-early signoff-function

help:
	@echo "targets: bench model lint synth floorplan place ci signoff-function signoff-early signoff"

# RTL checks
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module hazelwood_egq \
	  tests/lint.vlt $(RTL_FILES) models/fakeregfile_128x64.v models/fakeregfile_64x64.v -v $(CELL_MODELS)

bench:
	tests/run_bench.sh

# protocol models, outside CI
model:
	$(MAKE) -C model

# implementation flow and the measurements of its results
include flow/flow.mk
include flow/measure.mk
include flow/power.mk
include flow/reset.mk
include flow/ir.mk
include flow/handoff.mk

# sign-off runs
CI_THREADS ?= 8
CI_FUNCTION := lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(CONFIG) --only $(CI_FUNCTION) -j $(CI_THREADS) --out build/signoff/function

signoff-early: build/flow/3_place.odb
	signoff run $(CONFIG) --early build/flow/3_place.odb -j $(CI_THREADS) --out build/signoff/early

# continuous integration: function, the flow through placement with its
# checks, the floorplan targets (and a flipped macro that must fail them),
# the early sign-off run on the placed database, and the register-file reset test. The function checks run
# beside the flow, each at its own fixed thread count.
CI_FUNCTION_THREADS ?= 6
CI_FLOW_THREADS ?= 8

ci:
	$(MAKE) -j2 ci-function ci-early ci-unit

# unit tests of a few seconds
ci-unit:
	tests/unit/macro_reset/run.sh all

ci-function:
	signoff run $(CONFIG) --only $(CI_FUNCTION) -j $(CI_FUNCTION_THREADS) --out build/signoff/ci-function

ci-flow:
	$(MAKE) place check_floorplan check_floorplan_bad FLOW_THREADS=$(CI_FLOW_THREADS)

ci-early: ci-flow
	signoff run $(CONFIG) --early build/flow/3_place.odb -j $(CI_FLOW_THREADS) --out build/signoff/ci-early

# The whole sign-off: the flow to GDS, then side by side the command with every group in both
# modes (recording its figures in runs/signoff.csv), the project's own checks and the hand-off views
# with their check. Every part runs, and the target fails if any of them fails.
SIGNOFF_THREADS ?= 8
OWN_CHECKS := check_scan_chains measure root_enables four_state_reset four_state_reset_case idle_sram_access power_ratios power_cases clock_activity clock_activity_case
SIGNOFF_SPEF := $(FLOW_OUT)/6_final.spef

.PHONY: signoff-full signoff-own

signoff:
	$(MAKE) final FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -k -j3 signoff-full signoff-own handoff FLOW_FROZEN=1

signoff-full:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/full

signoff-own:
	MEASURE_SPEF_SLOW=$(SIGNOFF_SPEF) MEASURE_SPEF_TYPICAL=$(SIGNOFF_SPEF) MEASURE_SPEF_FAST=$(SIGNOFF_SPEF) POWER_SPEF=$(SIGNOFF_SPEF) \
	  $(MAKE) -k $(OWN_CHECKS)
