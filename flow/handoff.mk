HANDOFF_DIR = $(BUILD)/handoff
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift mbist
VIEW_SETTINGS = flow/settings.tcl flow/back_settings.tcl $(GRADE_SETTINGS) tools/hooks/views.tcl
MODEL_SDC = $(patsubst constraints/%,$(VIEWS_DIR)/model_sdc/%,$(SDC))

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)

.PHONY: handoff views check-model check-model-cases
.PRECIOUS: $(VIEWS_DIR)/liberty_%.sha256 $(VIEWS_DIR)/sdc_%.sha256

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{print $$5, $$NF}'

# The committed LEF and Liberty are refreshed from the last hand-off on request only.
VIEWS_COMMITTED = views

views: $(filter %.lef %.lib,$(HANDOFF_VIEWS))
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# One view session in the router: $(1) script, $(2) its setting, $(3) log name
define view_session
	@mkdir -p $(HANDOFF_DIR) $(VIEWS_DIR)
	@start=$$(date +%s); \
	VIEW_FINAL=$(FINAL_DIR) VIEW_HANDOFF=$(HANDOFF_DIR) VIEW_WORK=$(VIEWS_DIR) $(2) $(PNR) flow/$(1).tcl \
	  > $(VIEWS_DIR)/$(3).log 2>&1 || { tail -n 40 $(VIEWS_DIR)/$(3).log; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s"
endef

# layout and netlist as built
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# abstract and parasitics
# A layout whose own stage extracted it as the sign-off does hands off that SPEF (VIEW_SPEF).
VIEW_SPEF =

$(VIEWS_DIR)/abstract.sha256: FORCE $(FINAL_DIR)/$(TOP).odb $(PDN_DIR)/power_sources.toml
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(FINAL_DIR)/$(TOP).odb $(PDN_DIR)/power_sources.toml \
	  flow/settings.tcl $(GRADE_SETTINGS) flow/abstract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(VIEW_SPEF)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef &: $(VIEWS_DIR)/abstract.sha256
	$(call view_session,abstract,VIEW_SPEF=$(VIEW_SPEF),abstract)

# The timing models are written from the func constraints without their driving cell.
$(VIEWS_DIR)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(VIEWS_DIR)/liberty_%.sha256: FORCE $(HANDOFF_DIR)/$(TOP).spef $(MODEL_SDC)
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(FINAL_DIR)/$(TOP).odb $(HANDOFF_DIR)/$(TOP).spef $(MODEL_SDC) \
	  $(VIEW_SETTINGS) flow/timing_model.tcl $(BACK_KIT)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/liberty_%.sha256
	$(call view_session,timing_model,VIEW_CORNER=$*,timing_model_$*)

# each mode's constraints as the block is timed
$(VIEWS_DIR)/sdc_%.sha256: FORCE $(HANDOFF_DIR)/$(TOP).spef
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(FINAL_DIR)/$(TOP).odb $(HANDOFF_DIR)/$(TOP).spef $(SDC) \
	  $(BACK_COMMON) flow/mode_sdc.tcl $(BACK_KIT)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/sdc_%.sha256
	$(call view_session,mode_sdc,VIEW_MODE=$*,mode_sdc_$*)

# Each corner's model alone against flat timing of the hand-off netlist, port group by
# port group, with the func constraints that the models are written from (FUNC_SDC, the
# synthesis constraints unless a release synthesizes for another period). The check is
# first run on a kept bad input, where it must fail for the reason named beside it.
MODEL_CHECK = THREADS=$(THREADS) python3 scripts/check_model.py
FUNC_SDC = $(SYNTH_SDC)
MODEL_INPUTS = $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(patsubst constraints/%,$(VIEWS_DIR)/model_sdc/%,$(FUNC_SDC))
MODEL_CASES = tests/cases/model_ff_at_ss.txt:'SS sch outputs hold'
MODEL_LIBS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

# $(1) corner of the kit's Liberty, $(2) model, $(3) work folder
model_check = $(MODEL_CHECK) $(1) $(2) $(MODEL_INPUTS) $(3) $(subst _SS_,_$(1)_,$(SS_LIBS)) $(MACRO_LIBS)

check-model-cases: scripts/check_model.py $(MODEL_INPUTS) $(MODEL_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@for case in $(MODEL_CASES); do \
	  input=$${case%%:*}; reason=$${case#*:}; \
	  read -r corner view < $$input; \
	  $(call model_check,$${corner},$(HANDOFF_DIR)/$(TOP)_$$view.lib,$(CHECKS_DIR)/model_case) \
	    > $(CHECKS_DIR)/case.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$reason" $(CHECKS_DIR)/case.log; then \
	    echo "model check fails on $$input as it must"; \
	  else \
	    echo "model check did not fail on $$input with '$$reason' (exit $$status)"; cat $(CHECKS_DIR)/case.log; exit 1; \
	  fi; \
	done

check-model: check-model-cases scripts/check_model.py $(MODEL_INPUTS) $(MODEL_LIBS)
	@$(call model_check,SS,$(HANDOFF_DIR)/$(TOP)_ss.lib,$(CHECKS_DIR)/model_SS)
	@$(call model_check,TT,$(HANDOFF_DIR)/$(TOP)_tt.lib,$(CHECKS_DIR)/model_TT)
	@$(call model_check,FF,$(HANDOFF_DIR)/$(TOP)_ff.lib,$(CHECKS_DIR)/model_FF)
