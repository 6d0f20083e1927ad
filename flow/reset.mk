# Four-state reset simulation of the final netlist

FLOW_OUT ?= build/flow
RESET_NETLIST = $(if $(NETLIST),$(NETLIST),$(FLOW_OUT)/6_final.v)
RESET_OUT ?= build/reset

.PHONY: four_state_reset four_state_reset_case

# Power up unknown, reset, and hold every control output to 0 or 1
four_state_reset: $(RESET_NETLIST)
	tests/reset/check_reset.sh $(RESET_NETLIST) $(RESET_OUT)/check

# Show that a flop without reset and a reset that never asserts both fail the check
four_state_reset_case: $(RESET_NETLIST)
	tests/cases/reset_flop_without_reset.sh $(RESET_NETLIST) $(RESET_OUT)/flop_without_reset
	tests/cases/reset_sync_without_clear.sh $(RESET_NETLIST) $(RESET_OUT)/sync_without_clear
