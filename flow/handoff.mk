# Hazelwood-EGQ hand-off views
#
# The views are written from the final database into $(FLOW_OUT)/handoff. To build them from a copy of the
# flow's results without remaking the flow, name the copied database old: make handoff FLOW_OUT=DIR -o DIR/6_final.odb

FLOW_OUT ?= build/flow
FLOW_THREADS ?= 4
HANDOFF := $(FLOW_OUT)/handoff
HANDOFF_TOP := hazelwood_egq
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DB := $(FLOW_OUT)/6_final.odb
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_OPENROAD := FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp openroad -no_init -no_splash -exit
HANDOFF_SETUP := flow/handoff_setup.tcl flow/settings.tcl flow/common.tcl

HANDOFF_GDS := $(HANDOFF)/$(HANDOFF_TOP).gds
HANDOFF_LAYOUT := $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP)_lvs.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib $(HANDOFF)/$(HANDOFF_TOP)_$(corner)_early.lib)
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB)
HANDOFF_REFERENCE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check/flat_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/check/sdc_$(mode).txt)
HANDOFF_CASES := renamed_pin moved_pin skewed_arc no_early_arcs

# Run a step with its output logged, and record how long it took
handoff_step = @mkdir -p $(HANDOFF_LOGS); start=$$(date +%s); \
  $(2) 2>&1 | tee $(HANDOFF_LOGS)/$(1).log; \
  echo "handoff: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF)/times.txt

.PHONY: handoff handoff_views handoff_check handoff_cases

handoff: handoff_views handoff_check handoff_cases

handoff_views: $(HANDOFF_VIEWS) $(HANDOFF)/README.txt

# Layout as the flow streamed it, fill and taps included
$(HANDOFF_GDS): $(FLOW_OUT)/6_final.gds
	$(call handoff_step,gds,cp $< $@)

$(HANDOFF_LAYOUT) &: $(HANDOFF_DB) flow/handoff_layout.tcl $(HANDOFF_SETUP) | $(FLOW_MACRO_LIBS)
	$(call handoff_step,layout,$(HANDOFF_OPENROAD) flow/handoff_layout.tcl)

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction
$(HANDOFF)/work/extracted.spef: $(HANDOFF_DB) flow/extract.tcl flow/settings.tcl flow/common.tcl | $(FLOW_MACRO_LIBS)
	@mkdir -p $(@D)
	$(call handoff_step,extraction,EXTRACT_DB=$(HANDOFF_DB) EXTRACT_SPEF=$@ $(HANDOFF_OPENROAD) flow/extract.tcl)

$(HANDOFF)/$(HANDOFF_TOP)_%.spef: $(HANDOFF)/work/extracted.spef
	$(call handoff_step,spef_$*,cp $< $@)

$(HANDOFF)/$(HANDOFF_TOP)_%.sdc: constraints/%.sdc flow/handoff_sdc.tcl $(HANDOFF_SETUP) $(HANDOFF_SPEF) | $(FLOW_MACRO_LIBS)
	$(call handoff_step,sdc_$*,HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)

# Each corner's late and early model come from a session that loads that corner alone. The rules are written out
# for each corner, since a pattern on hazelwood_egq_%.lib would also take the early model for a corner of its own.
define handoff_model_rule
$(HANDOFF)/$(HANDOFF_TOP)_$(1).lib $(HANDOFF)/$(HANDOFF_TOP)_$(1)_early.lib &: $(HANDOFF)/$(HANDOFF_TOP)_func.sdc $(HANDOFF)/$(HANDOFF_TOP)_$(1).spef flow/handoff_model.tcl flow/handoff_lib.py flow/handoff_spef.py $(HANDOFF_SETUP) | $(FLOW_MACRO_LIBS)
	$$(call handoff_step,model_$(1),HANDOFF_CORNER=$(1) $$(HANDOFF_OPENROAD) flow/handoff_model.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

$(HANDOFF)/README.txt: $(HANDOFF_VIEWS) flow/handoff_readme.py
	python3 flow/handoff_readme.py $(HANDOFF)

# Flat port timing at each corner, and each mode's SDC read as shipped
$(HANDOFF)/check/flat_%.txt: $(HANDOFF)/$(HANDOFF_TOP)_func.sdc $(HANDOFF)/$(HANDOFF_TOP)_%.spef flow/handoff_flat.tcl $(HANDOFF_SETUP) | $(FLOW_MACRO_LIBS)
	$(call handoff_step,flat_$*,HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_flat.tcl)

$(HANDOFF)/check/sdc_%.txt: $(HANDOFF)/$(HANDOFF_TOP)_%.sdc $(HANDOFF)/$(HANDOFF_TOP)_SS.spef flow/handoff_sdc_check.tcl $(HANDOFF_SETUP) | $(FLOW_MACRO_LIBS)
	$(call handoff_step,sdc_check_$*,HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff_sdc_check.tcl)

# Hold the views to each other and to the flat timing
handoff_check: $(HANDOFF_VIEWS) $(HANDOFF_REFERENCE) flow/handoff_check.py
	$(call handoff_step,check,python3 flow/handoff_check.py --views $(HANDOFF) --reference $(HANDOFF)/check)

# Spoil a copy of the views four ways; the check must fail on each
handoff_cases: $(HANDOFF_VIEWS) $(HANDOFF_REFERENCE) flow/handoff_check.py
	status=0; \
	for name in $(HANDOFF_CASES); do \
	  tests/cases/handoff_$$name.sh $(HANDOFF) $(HANDOFF)/cases || status=1; \
	done; \
	exit $$status
