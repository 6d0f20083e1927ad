# Hazelwood-EGQ measurements

FLOW_OUT ?= build/flow
FLOW_THREADS ?= 4
MEASURE_FLOORPLAN_DB ?= $(FLOW_OUT)/2_1_floorplan.odb
MEASURE_FINAL_DB ?= $(FLOW_OUT)/6_final.odb
MEASURE_LOGS ?= $(FLOW_OUT)/logs
MEASURE_OPENROAD := FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp openroad -no_init -no_splash -exit

.PHONY: measure measure_utilization measure_skew measure_vt_mix measure_clock_gating measure_cases root_enables

measure: measure_utilization measure_skew measure_vt_mix measure_clock_gating measure_cases

# Utilization at floorplan against the target, and at the end against the placed limit
measure_utilization: $(MEASURE_FLOORPLAN_DB) $(MEASURE_FINAL_DB)
	@mkdir -p $(MEASURE_LOGS)
	set -o pipefail; MEASURE_STAGE=floorplan MEASURE_DB=$(MEASURE_FLOORPLAN_DB) $(MEASURE_OPENROAD) flow/measure_utilization.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_utilization_floorplan.log
	set -o pipefail; MEASURE_STAGE=final MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) flow/measure_utilization.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_utilization_final.log

# Spread of the clk arrivals at the slow, typical and fast corners, with aon_clk's alongside.
# Set MEASURE_SPEF_SLOW, MEASURE_SPEF_TYPICAL and MEASURE_SPEF_FAST to time on extracted wires; otherwise they are estimated from the placement.
measure_skew: $(MEASURE_FINAL_DB)
	@mkdir -p $(MEASURE_LOGS)
	set -o pipefail; MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) flow/measure_skew.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_skew.log

# SLVT share of the standard cells
measure_vt_mix: $(MEASURE_FINAL_DB)
	@mkdir -p $(MEASURE_LOGS)
	set -o pipefail; MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) flow/measure_vt_mix.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_vt_mix.log

# Setup of the root-gate enables at placement, with the tree budgeted as placement budgets it
root_enables: $(FLOW_OUT)/3_place.odb
	@mkdir -p $(MEASURE_LOGS)
	set -o pipefail; MEASURE_DB=$(FLOW_OUT)/3_place.odb $(MEASURE_OPENROAD) flow/report_root_enables.tcl 2>&1 | tee $(MEASURE_LOGS)/root_enables.log
	tests/cases/root_enables_late_gates.sh $(FLOW_OUT)

# Share of the flops behind a clock gate
measure_clock_gating: $(MEASURE_FINAL_DB)
	@mkdir -p $(MEASURE_LOGS)
	set -o pipefail; MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) flow/measure_clock_gating.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_clock_gating.log

# Spoil a copy of each database in memory and show that its measurement fails
measure_cases: $(MEASURE_FLOORPLAN_DB) $(MEASURE_FINAL_DB)
	@mkdir -p $(MEASURE_LOGS)
	set -o pipefail; MEASURE_STAGE=floorplan MEASURE_DB=$(MEASURE_FLOORPLAN_DB) $(MEASURE_OPENROAD) tests/cases/measure_utilization_overfull.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_utilization_overfull_floorplan.log
	set -o pipefail; MEASURE_STAGE=final MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) tests/cases/measure_utilization_overfull.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_utilization_overfull_final.log
	set -o pipefail; MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) tests/cases/measure_skew_late_macro.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_skew_late_macro.log
	set -o pipefail; MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) tests/cases/measure_vt_mix_slvt_swap.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_vt_mix_slvt_swap.log
	set -o pipefail; MEASURE_DB=$(MEASURE_FINAL_DB) $(MEASURE_OPENROAD) tests/cases/measure_clock_gating_bypassed.tcl 2>&1 | tee $(MEASURE_LOGS)/measure_clock_gating_bypassed.log
