# Hazelwood-EGQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

CONFIG := signoff/hazelwood_egq.toml

.PHONY: help bench model lint ci signoff signoff-early signoff-function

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

# implementation flow
include flow/flow.mk

# sign-off runs
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function

signoff-early: build/flow/3_place.odb
	signoff run $(CONFIG) --early build/flow/3_place.odb

signoff:
	signoff run $(CONFIG)
