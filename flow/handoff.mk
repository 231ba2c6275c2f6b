HANDOFF_DIR = $(BUILD)/handoff
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift mbist
VIEW_SETTINGS = flow/settings.tcl flow/back_settings.tcl tools/hooks/views.tcl
MODEL_CASES = tests/cases/model_ff_at_ss.txt:'SS sch outputs hold'
MODEL_CHECK = THREADS=$(THREADS) python3 scripts/check_model.py

.PHONY: handoff views check-model check-model-cases

# The hand-off views of one layout: $(1) its final folder, $(2) the hand-off folder, $(3) a work folder,
# $(4) the prefix of its targets, $(5) the folder of its committed views, $(6) its checks folder.
define handoff_rules
$(4)HANDOFF_VIEWS = $(2)/$(TOP).gds $(2)/$(TOP).v $(2)/$(TOP).lef $(2)/$(TOP).spef \
  $(foreach corner,$(VIEW_CORNERS),$(2)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(2)/$(TOP)_$(mode).sdc)

.PHONY: $(4)handoff $(4)views $(4)check-model $(4)check-model-cases
.PRECIOUS: $(3)/liberty_%.sha256 $(3)/sdc_%.sha256

$(4)handoff: $$($(4)HANDOFF_VIEWS)
	@ls -l $$($(4)HANDOFF_VIEWS) | awk '{print $$$$5, $$$$NF}'

# The committed LEF and Liberty are refreshed from the last hand-off on request only.
$(4)views: $$(filter %.lef %.lib,$$($(4)HANDOFF_VIEWS))
	@mkdir -p $(5)
	cp $$^ $(5)/

# layout and netlist as built
$(2)/$(TOP).gds: $(1)/$(TOP).gds
	@mkdir -p $(2)
	cp $$< $$@

$(2)/$(TOP).v: $(1)/$(TOP).v
	@mkdir -p $(2)
	cp $$< $$@

# abstract and parasitics
$(3)/abstract.sha256: FORCE $(1)/$(TOP).odb $(PDN_DIR)/power_sources.toml
	@scripts/stamp.sh $$@ '$(FLOW_SETTINGS)' $(1)/$(TOP).odb $(PDN_DIR)/power_sources.toml \
	  flow/settings.tcl flow/abstract.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(2)/$(TOP).lef $(2)/$(TOP).spef &: $(3)/abstract.sha256
	$$(call view_session,abstract,,abstract,$(1),$(2),$(3))

# The timing models are written from the func constraints without their driving cell.
$(3)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@
	@if grep -n set_driving_cell $$@; then echo "$$@ still sets a driving cell"; exit 1; fi

$(3)/liberty_%.sha256: FORCE $(2)/$(TOP).spef $(patsubst constraints/%,$(3)/model_sdc/%,$(SDC))
	@scripts/stamp.sh $$@ '$(FLOW_SETTINGS)' $(1)/$(TOP).odb $(2)/$(TOP).spef \
	  $(patsubst constraints/%,$(3)/model_sdc/%,$(SDC)) $(VIEW_SETTINGS) flow/timing_model.tcl $(BACK_KIT)

$(2)/$(TOP)_%.lib: $(3)/liberty_%.sha256
	$$(call view_session,timing_model,VIEW_CORNER=$$*,timing_model_$$*,$(1),$(2),$(3))

# each mode's constraints as the block is timed
$(3)/sdc_%.sha256: FORCE $(2)/$(TOP).spef
	@scripts/stamp.sh $$@ '$(FLOW_SETTINGS)' $(1)/$(TOP).odb $(2)/$(TOP).spef $(SDC) \
	  $(BACK_COMMON) flow/mode_sdc.tcl $(BACK_KIT)

$(2)/$(TOP)_%.sdc: $(3)/sdc_%.sha256
	$$(call view_session,mode_sdc,VIEW_MODE=$$*,mode_sdc_$$*,$(1),$(2),$(3))

# Each corner's model alone against flat timing of the hand-off netlist, port group by
# port group. The check is first run on a kept bad input, where it must fail for the
# reason named beside it.
$(4)MODEL_INPUTS = $(2)/$(TOP).v $(2)/$(TOP).spef $(3)/model_sdc/func.sdc
$(4)MODEL_LIBS = $(foreach corner,$(VIEW_CORNERS),$(2)/$(TOP)_$(corner).lib)

$(4)check-model-cases: scripts/check_model.py $$($(4)MODEL_INPUTS) $$($(4)MODEL_LIBS)
	@mkdir -p $(6)
	@for case in $(MODEL_CASES); do \
	  input=$$$${case%%:*}; reason=$$$${case#*:}; \
	  read -r corner view < $$$$input; \
	  $$(call model_check,$$$${corner},$(2)/$(TOP)_$$$$view.lib,$(6)/model_case,$$($(4)MODEL_INPUTS)) \
	    > $(6)/case.log 2>&1; status=$$$$?; \
	  if [ $$$$status -eq 1 ] && grep -q "^FAIL $$$$reason" $(6)/case.log; then \
	    echo "model check fails on $$$$input as it must"; \
	  else \
	    echo "model check did not fail on $$$$input with '$$$$reason' (exit $$$$status)"; cat $(6)/case.log; exit 1; \
	  fi; \
	done

$(4)check-model: $(4)check-model-cases scripts/check_model.py $$($(4)MODEL_INPUTS) $$($(4)MODEL_LIBS)
	@$$(call model_check,SS,$(2)/$(TOP)_ss.lib,$(6)/model_SS,$$($(4)MODEL_INPUTS))
	@$$(call model_check,TT,$(2)/$(TOP)_tt.lib,$(6)/model_TT,$$($(4)MODEL_INPUTS))
	@$$(call model_check,FF,$(2)/$(TOP)_ff.lib,$(6)/model_FF,$$($(4)MODEL_INPUTS))
endef

# One view session in the router: $(1) script, $(2) its setting, $(3) log name, $(4) final folder,
# $(5) hand-off folder, $(6) work folder
define view_session
	@mkdir -p $(5) $(6)
	@start=$$(date +%s); \
	VIEW_FINAL=$(4) VIEW_HANDOFF=$(5) VIEW_WORK=$(6) $(2) $(PNR) flow/$(1).tcl > $(6)/$(3).log 2>&1 \
	  || { tail -n 40 $(6)/$(3).log; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s"
endef

# $(1) corner of the kit's Liberty, $(2) model, $(3) work folder, $(4) netlist, parasitics and constraints
model_check = $(MODEL_CHECK) $(1) $(2) $(4) $(3) $(subst _SS_,_$(1)_,$(SS_LIBS)) $(MACRO_LIBS)

$(eval $(call handoff_rules,$(FINAL_DIR),$(HANDOFF_DIR),$(VIEWS_DIR),,views,$(CHECKS_DIR)))
