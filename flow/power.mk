# Hazelwood-EGQ gate-level power and idle SRAM checks

FLOW_OUT ?= build/flow
# A trial can name another netlist, and POWER_SPEF in the environment can name a SPEF of it
POWER_NETLIST ?= $(FLOW_OUT)/6_final.v
POWER_OUT ?= $(FLOW_OUT)/power
POWER_TESTS := idle full_load partial
POWER_CHECK := tests/gate/power_check.py

.PHONY: power_benches idle_sram_access power_ratios power_runs power_cases

# Build the testbench on the RTL, for the windows, and on the netlist
power_benches: $(POWER_NETLIST)
	tests/gate/build_bench.sh rtl $(POWER_OUT)/rtl
	tests/gate/build_bench.sh $(POWER_NETLIST) $(POWER_OUT)/gate tests/cases/idle_sram_forced_write.sv

# No register-file access from core reset release to the end of test=idle
idle_sram_access: power_benches
	tests/gate/power_run.sh $(POWER_OUT) $(POWER_OUT)/idle_sram idle
	$(POWER_CHECK) idle-sram $(POWER_OUT)/idle_sram/bench.log

# Power of each window at TT, then idle and partial load against full load
power_runs: power_benches
	for test in $(POWER_TESTS); do \
	  tests/gate/power_run.sh --power $(POWER_NETLIST) $(POWER_OUT) $(POWER_OUT)/$$test $$test || exit 1; \
	done

power_ratios: power_runs
	set -o pipefail; $(POWER_CHECK) ratios --idle $(POWER_OUT)/idle --full $(POWER_OUT)/full_load \
	  --partial $(POWER_OUT)/partial | tee $(POWER_OUT)/power_ratios.txt

# Bad inputs that each check must reject
power_cases: power_runs
	tests/cases/idle_sram_traffic.sh $(POWER_OUT)
	tests/cases/idle_sram_forced_write.sh $(POWER_OUT)
	tests/cases/power_swapped_pair.sh $(POWER_OUT)
	tests/cases/power_wrong_scope.sh $(POWER_NETLIST) $(POWER_OUT)

# Root clock gate activity, clock branch power and the enable terms that hold each root open
# CLOCK_RUNS holds the gate-level runs of the windows; when it is not POWER_OUT they are read as they are.
# CLOCK_RTL_TREE is the source tree whose RTL the probe bench is built on, and CLOCK_REVISION names its enable terms.
CLOCK_REVISION ?= current
CLOCK_RTL_TREE ?= .
CLOCK_RUNS ?= $(POWER_OUT)
CLOCK_OUT ?= $(POWER_OUT)/clock_activity
CLOCK_MACRO_LIBS ?= $(FLOW_OUT)/macros
CLOCK_ACTIVITY := tests/gate/clock_activity.py

.PHONY: clock_terms clock_activity clock_activity_case

clock_terms:
	mkdir -p $(CLOCK_OUT)
	$(CLOCK_ACTIVITY) probe --revision $(CLOCK_REVISION) --output $(CLOCK_OUT)/clock_probe.sv
	$(CLOCK_RTL_TREE)/tests/gate/build_bench.sh rtl $(abspath $(CLOCK_OUT))/rtl $(abspath $(CLOCK_OUT))/clock_probe.sv
	$(CLOCK_ACTIVITY) rtl --bench $(CLOCK_OUT)/rtl/obj/bench --output $(CLOCK_OUT)
	$(CLOCK_ACTIVITY) terms --revision $(CLOCK_REVISION) --rtl $(CLOCK_OUT) | tee $(CLOCK_OUT)/clock_terms.txt

clock_activity: clock_terms $(if $(filter $(POWER_OUT),$(CLOCK_RUNS)),power_runs)
	$(CLOCK_ACTIVITY) check --revision $(CLOCK_REVISION) --netlist $(POWER_NETLIST) --spef "$(POWER_SPEF)" \
	  --macro-libs $(CLOCK_MACRO_LIBS) --runs $(CLOCK_RUNS) --rtl $(CLOCK_OUT) --output $(CLOCK_OUT) \
	  | tee $(CLOCK_OUT)/clock_activity.txt

# A root gate tied open must fail the edge count
clock_activity_case: clock_terms
	tests/cases/clock_activity_tied_gate.sh $(POWER_NETLIST) $(CLOCK_OUT) $(CLOCK_REVISION) $(CLOCK_MACRO_LIBS)
