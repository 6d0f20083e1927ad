# Hazelwood-EGQ IR drop split

FLOW_OUT ?= build/flow
IR_DB ?= $(FLOW_OUT)/6_final.odb
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_SOURCES ?= signoff/power_sources.toml
IR_OUT ?= build/ir
IR_PDN ?=
IR_SIGNOFF ?=
IR_NETS ?= VDD VSS
IR_MACRO_POWER ?= liberty estimate
IR_SPLIT ?= alone cumulative
IR_THREADS ?= 4

.PHONY: ir_split

# Worst drop of each rail, split by layer, at sign-off's powers and with the macros' estimate alone.
# IR_PDN names a file of pdngen commands whose grid replaces the database's before the analysis.
# IR_SIGNOFF names a sign-off ir folder whose powers and worst drops the baseline must match; IR_DB, IR_POWER and
# IR_SOURCES must then be that run's. IR_LAYERS (groups of layers, top down), IR_TAG and IR_ALLOW_MISSING=1 (power
# table instances missing from a placed database are left out) can be given too.
# No prerequisites, so that a stale flow stamp never starts the flow; the script checks its inputs.
ir_split:
	@mkdir -p $(IR_OUT)
	set -o pipefail; IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_SOURCES=$(IR_SOURCES) IR_OUT=$(IR_OUT) IR_PDN=$(IR_PDN) IR_SIGNOFF=$(IR_SIGNOFF) \
	  IR_NETS="$(IR_NETS)" IR_MACRO_POWER="$(IR_MACRO_POWER)" IR_SPLIT="$(IR_SPLIT)" IR_THREADS=$(IR_THREADS) TMPDIR=/tmp \
	  openroad -no_init -no_splash -threads $(IR_THREADS) -exit flow/ir_split.tcl 2>&1 | tee $(IR_OUT)/ir_split$(if $(IR_PDN),_$(basename $(notdir $(IR_PDN)))).log
