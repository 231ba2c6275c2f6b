FLOORPLAN_DIR = $(BUILD)/floorplan
PDN_DIR = $(BUILD)/pdn
PLACE_DIR = $(BUILD)/place
FLOW_KIT = $(SS_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
FLOW_SETTINGS = $(TOP) $(THREADS) $(TOOL_VERSIONS)
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(GRADE_SETTINGS)

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-cases

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
pdn: $(PDN_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb

# One stage script in the place and route tool, its log kept beside its results.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_NETLIST)
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(SYNTH_NETLIST) $(FLOW_COMMON) flow/scan.tcl flow/floorplan.tcl $(PINS_DEF) $(FLOW_KIT)

$(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).def &: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,floorplan)

$(PDN_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DIR)/$(TOP).odb
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(FLOORPLAN_DIR)/$(TOP).odb $(FLOW_COMMON) flow/pdn.tcl $(FLOW_KIT)

$(PDN_DIR)/$(TOP).odb $(PDN_DIR)/$(TOP).def $(PDN_DIR)/power_sources.toml &: $(PDN_DIR)/inputs.sha256
	$(call run_stage,pdn)

$(PLACE_DIR)/inputs.sha256: FORCE $(PDN_DIR)/$(TOP).odb
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(PDN_DIR)/$(TOP).odb $(FLOW_COMMON) flow/scan.tcl flow/spares.tcl flow/port_buffers.tcl flow/place.tcl \
	  flow/checks.tcl $(SDC) $(FLOW_KIT)

$(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/scan_chains.txt &: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place)
	@cat $(PLACE_DIR)/figures.txt

picture: $(PLACE_DIR)/$(TOP).png

# a layout drawn with its cells coloured by unit, in KLayout
PICTURE = klayout -zz -r flow/picture.py -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd image_width=900

$(PLACE_DIR)/$(TOP).png: $(PLACE_DIR)/$(TOP).def flow/picture.py
	$(PICTURE) -rd design=$< -rd png=$@ > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }

# The floorplan check is first run on kept bad inputs, where it must fail for the
# reason named beside each.
FLOORPLAN_CHECK = tclsh scripts/check_floorplan.tcl
FLOORPLAN_CASES = \
  tests/cases/floorplan_error_pins_south.tcl:'settings: err_\* is in pins_south_centre' \
  tests/cases/floorplan_pin_north.def:'pins: dfi0_cs_n_p0 is on the north edge' \
  tests/cases/floorplan_outline_moved.tcl:'settings: die_area is' \
  tests/cases/floorplan_overfilled.def:'utilization: 60.00% of the core at the floorplan'

check-floorplan: check-floorplan-cases $(FLOORPLAN_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt
	$(FLOORPLAN_CHECK) flow/settings.tcl $(FLOORPLAN_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt

check-floorplan-cases: $(FLOORPLAN_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt
	@for case in $(FLOORPLAN_CASES); do \
	  input=$${case%%:*}; reason=$${case#*:}; \
	  settings=flow/settings.tcl; floorplan=$(FLOORPLAN_DIR)/$(TOP).def; placed=$(PLACE_DIR)/$(TOP).def; \
	  case $$input in *.tcl) settings=$$input ;; *.def) floorplan=$$input; placed=$$input ;; esac; \
	  $(FLOORPLAN_CHECK) $$settings $$floorplan $$placed $(PLACE_DIR)/scan_chains.txt > $(PLACE_DIR)/case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$reason" $(PLACE_DIR)/case.log; then \
	    echo "floorplan check fails on $$input as it must"; \
	  else \
	    echo "floorplan check did not fail on $$input with '$$reason' (exit $$status)"; cat $(PLACE_DIR)/case.log; exit 1; \
	  fi; \
	done
