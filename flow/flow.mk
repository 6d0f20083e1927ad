# Hazelwood-EGQ implementation flow
#
# Each stage depends on a stamp that holds a hash of its inputs' contents. A stamp file is
# rewritten only when the hash changes, so a stage reruns when a script, setting, constraint
# or RTL file changes, and not when a fresh checkout merely gives the files new dates.

FLOW_OUT ?= build/flow
FLOW_THREADS ?= 4
FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_STAMPS := $(FLOW_OUT)/stamps
FLOW_RUN := FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
FLOW_OPENROAD := $(FLOW_RUN) openroad -no_init -no_splash -exit

FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/macro_lib.py
FLOW_RTL = $(sort $(wildcard rtl/*.v))
FLOW_SDC := constraints/func.sdc constraints/shift.sdc

FLOW_MACRO_LIBS := $(FLOW_OUT)/macros/fakeregfile_128x64.lib $(FLOW_OUT)/macros/fakeregfile_64x64.lib

FLOW_INPUTS_synth = flow/synth.tcl flow/settings.tcl $(FLOW_RTL)
FLOW_INPUTS_floorplan = flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_INPUTS_scan_swap = flow/scan_swap.tcl $(FLOW_COMMON)
FLOW_INPUTS_pdn = flow/pdn.tcl $(FLOW_COMMON)
FLOW_INPUTS_place = flow/place.tcl flow/shrink_image.py $(FLOW_COMMON) $(FLOW_SDC)
FLOW_INPUTS_bumps = flow/bumps.tcl flow/settings.tcl
FLOW_INPUTS_scan_stitch = flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_INPUTS_cts = flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_INPUTS_cts_repair = flow/cts_repair.tcl flow/hold_fix.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_INPUTS_route = flow/route.tcl flow/hold_fix.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_INPUTS_eco = flow/eco.tcl flow/eco_clock.tcl flow/eco_swap.tcl flow/extract.tcl flow/hold_fix.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_INPUTS_final = flow/final.tcl flow/shrink_image.py $(FLOW_COMMON) $(FLOW_SDC)

.PHONY: synth floorplan scan_swap pdn place scan_stitch cts cts_repair route eco final check_scan_chains bumps check_floorplan check_floorplan_bad flow_clean FORCE
FORCE:

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
scan_swap: $(FLOW_OUT)/2_2_scan_swap.odb
pdn: $(FLOW_OUT)/2_3_pdn.odb
place: $(FLOW_OUT)/3_place.odb
scan_stitch: $(FLOW_OUT)/3_scan_stitch.odb
cts: $(FLOW_OUT)/4_1_cts.odb
cts_repair: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_2_eco.odb
final: $(FLOW_OUT)/6_final.odb
bumps: signoff/power_sources.toml

# Register-file Liberty without the kit's placeholder power
$(FLOW_OUT)/macros/%.lib: flow/macro_lib.py
	@mkdir -p $(@D)
	python3 flow/macro_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Rewrite a stage's stamp when the hash of its inputs and tools differs. With FLOW_FROZEN=1 the stamps
# are left as they are, so that steps running side by side after the flow never remake it.
ifeq ($(FLOW_FROZEN),1)
$(FLOW_STAMPS)/%: ;
else
$(FLOW_STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ yosys -V; openroad -version; sha256sum $(FLOW_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi
endif

$(FLOW_OUT)/1_synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_RUN) yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(FLOW_OUT)/reports/synth_vt.txt

$(FLOW_OUT)/1_synth_sync.txt: $(FLOW_OUT)/1_synth.v

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan $(FLOW_OUT)/1_synth.v | $(FLOW_MACRO_LIBS)
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_1_floorplan.log

$(FLOW_OUT)/2_2_scan_swap.odb: $(FLOW_STAMPS)/scan_swap $(FLOW_OUT)/2_1_floorplan.odb $(FLOW_OUT)/1_synth_sync.txt | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(FLOW_LOGS)/2_2_scan_swap.log

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_STAMPS)/pdn $(FLOW_OUT)/2_2_scan_swap.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/2_3_pdn.log

$(FLOW_OUT)/3_place.odb: $(FLOW_STAMPS)/place $(FLOW_OUT)/2_3_pdn.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log

$(FLOW_OUT)/3_scan_stitch.odb: $(FLOW_STAMPS)/scan_stitch $(FLOW_OUT)/3_place.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_LOGS)/3_scan_stitch.log

$(FLOW_OUT)/scan_chains.txt: $(FLOW_OUT)/3_scan_stitch.odb

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_STAMPS)/cts $(FLOW_OUT)/3_scan_stitch.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/4_1_cts.log

$(FLOW_OUT)/4_cts.odb: $(FLOW_STAMPS)/cts_repair $(FLOW_OUT)/4_1_cts.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts.log

$(FLOW_OUT)/5_route.odb: $(FLOW_STAMPS)/route $(FLOW_OUT)/4_cts.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/5_route.log

$(FLOW_OUT)/5_2_eco.odb: $(FLOW_STAMPS)/eco $(FLOW_OUT)/5_route.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_eco.log

$(FLOW_OUT)/6_final.odb: $(FLOW_STAMPS)/final $(FLOW_OUT)/5_2_eco.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_LOGS)/6_final.log

$(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb

# Shift a pattern through every chain of the final netlist, and show that a broken chain fails
check_scan_chains: $(FLOW_OUT)/6_final.v $(FLOW_OUT)/scan_chains.txt
	tests/check_scan_chains.sh $(FLOW_OUT)/6_final.v $(FLOW_OUT)/scan_chains.txt $(FLOW_OUT)/scan_check
	tests/cases/scan_chain_broken.sh $(FLOW_OUT)/6_final.v $(FLOW_OUT)/scan_chains.txt $(FLOW_OUT)/scan_check_broken

signoff/power_sources.toml: $(FLOW_STAMPS)/bumps $(FLOW_OUT)/2_3_pdn.odb | $(FLOW_MACRO_LIBS)
	set -o pipefail; $(FLOW_OPENROAD) flow/bumps.tcl 2>&1 | tee $(FLOW_LOGS)/bumps.log

# Hold the placed database to the floorplan and scan targets, and show that a flipped macro fails
check_floorplan: $(FLOW_OUT)/3_place.odb
	set -o pipefail; FLOW_CHECK_DB=$(FLOW_OUT)/3_place.odb $(FLOW_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

check_floorplan_bad: $(FLOW_OUT)/3_place.odb
	set -o pipefail; $(FLOW_OPENROAD) tests/cases/check_floorplan_flipped_macro.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan_bad.log

flow_clean:
	rm -rf $(FLOW_OUT)
