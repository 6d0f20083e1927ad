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
