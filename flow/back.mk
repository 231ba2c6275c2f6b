CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
FINAL_DIR = $(BUILD)/final
CHECKS_DIR = $(BUILD)/checks
BACK_COMMON = flow/settings.tcl flow/back_settings.tcl flow/extract.tcl $(GRADE_SETTINGS)
BACK_KIT = $(FLOW_KIT) $(subst _SS_,_FF_,$(SS_LIBS)) $(subst _SS_,_TT_,$(SS_LIBS)) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: cts route eco final gds checks check-floorplan-tree check-skew check-skew-cts check-skew-cases check-layout \
  check-layout-cases check-scan check-scan-cases check-netlist check-netlist-cases ir-map

cts: $(CTS_DIR)/$(TOP).odb
route: $(ROUTE_DIR)/$(TOP).odb
eco: $(ROUTE_DIR)/$(TOP)_eco.odb
final: $(FINAL_DIR)/$(TOP).odb
gds: $(FINAL_DIR)/$(TOP).gds

# One stage script in the router, its log kept in the stage's folder.
define back_stage
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	$(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# The stages are left out where a sub-make checks another layout (LAYOUT_ONLY), so that it
# can never rebuild the release's stages into that layout's folders.
ifndef LAYOUT_ONLY
# clock tree and repair
$(CTS_DIR)/inputs.sha256: FORCE $(PLACE_DIR)/$(TOP).odb
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(PLACE_DIR)/$(TOP).odb $(BACK_COMMON) flow/cts.tcl $(SDC) $(BACK_KIT)

$(CTS_DIR)/$(TOP).odb $(CTS_DIR)/$(TOP).def &: $(CTS_DIR)/inputs.sha256
	$(call back_stage,cts,cts)
	@cat $(CTS_DIR)/figures.txt

# global and detailed routing
$(ROUTE_DIR)/inputs.sha256: FORCE $(CTS_DIR)/$(TOP).odb
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(CTS_DIR)/$(TOP).odb $(BACK_COMMON) flow/route.tcl $(SDC) $(BACK_KIT)

$(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def &: $(ROUTE_DIR)/inputs.sha256
	$(call back_stage,route,route)
	@cat $(ROUTE_DIR)/figures.txt

# ECO on the routed database
$(ROUTE_DIR)/eco.sha256: FORCE $(ROUTE_DIR)/$(TOP).odb
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def $(BACK_COMMON) flow/eco.tcl $(SDC) $(BACK_KIT)

$(ROUTE_DIR)/$(TOP)_eco.odb $(ROUTE_DIR)/$(TOP)_eco.def &: $(ROUTE_DIR)/eco.sha256
	$(call back_stage,route,eco)
	@touch $(ROUTE_DIR)/$(TOP)_eco.odb $(ROUTE_DIR)/$(TOP)_eco.def
	@cat $(ROUTE_DIR)/eco_figures.txt

# fill, final database, DEF and netlist
$(FINAL_DIR)/inputs.sha256: FORCE $(ROUTE_DIR)/$(TOP)_eco.odb
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(ROUTE_DIR)/$(TOP)_eco.odb $(BACK_COMMON) flow/scan.tcl flow/finish.tcl $(SDC) $(BACK_KIT)

$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/scan_chains.txt &: $(FINAL_DIR)/inputs.sha256
	$(call back_stage,final,finish)
	@cat $(FINAL_DIR)/figures.txt

# GDS: the cells' own layouts merged under the final DEF, register files left as empty
# cells because the kit ships none for them
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_.*

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def scripts/stream_gds.py $(GDS_TECH) $(CELL_GDS)
	klayout -b -r scripts/stream_gds.py -rd tech=$(GDS_TECH) -rd design=$< -rd gds=$@ \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd cells='$(CELL_GDS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(FINAL_DIR)/stream.log 2>&1 || { tail -n 20 $(FINAL_DIR)/stream.log; exit 1; }
	@tail -n 1 $(FINAL_DIR)/stream.log
endif

# The project's own checks. Each is first run on kept bad inputs, where it must fail
# for the reason named beside each.
checks: check-skew check-layout check-scan check-netlist check-floorplan-tree check-model

# the floorplan targets again, with the utilization after the clock tree and its repair
check-floorplan-tree: check-floorplan $(CTS_DIR)/$(TOP).def
	$(FLOORPLAN_CHECK) flow/settings.tcl $(FLOORPLAN_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt \
	  $(CTS_DIR)/$(TOP).def

# clock arrivals, one session a corner
ARRIVAL_CORNERS = SS TT FF
ARRIVAL_INPUTS = scripts/clock_arrivals.tcl $(BACK_COMMON) $(SDC)

define arrivals
	@mkdir -p $(CHECKS_DIR)
	ARRIVALS_DB=$(1) ARRIVALS_CORNER=$(2) ARRIVALS_TABLE=$(3) \
	  $(PNR) scripts/clock_arrivals.tcl > $(3:.txt=.log) 2>&1 || { tail -n 20 $(3:.txt=.log); exit 1; }
endef

$(CHECKS_DIR)/cts_arrivals_%.txt: $(CTS_DIR)/$(TOP).odb $(ARRIVAL_INPUTS)
	$(call arrivals,$<,$*,$@)

$(CHECKS_DIR)/final_arrivals_%.txt: $(FINAL_DIR)/$(TOP).odb $(ARRIVAL_INPUTS)
	$(call arrivals,$<,$*,$@)

SKEW_CHECK = tclsh scripts/check_skew.tcl
SKEW_CASES = \
  tests/cases/skew_late_register.txt:'SS clk: skew' \
  tests/cases/skew_port_register.txt:'FF clk: 1 port registers lie outside'

check-skew-cases:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(SKEW_CASES); do \
	  input=$${case%%:*}; reason=$${case#*:}; \
	  $(SKEW_CHECK) $(CHECKS_DIR)/case_skew.txt $$input > $(CHECKS_DIR)/case.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$reason" $(CHECKS_DIR)/case.log; then \
	    echo "skew check fails on $$input as it must"; \
	  else \
	    echo "skew check did not fail on $$input with '$$reason' (exit $$status)"; cat $(CHECKS_DIR)/case.log; exit 1; \
	  fi; \
	done

check-skew-cts: check-skew-cases $(foreach corner,$(ARRIVAL_CORNERS),$(CHECKS_DIR)/cts_arrivals_$(corner).txt)
	$(SKEW_CHECK) $(CHECKS_DIR)/cts_skew.txt $(filter %.txt,$^)

check-skew: check-skew-cases $(foreach corner,$(ARRIVAL_CORNERS),$(CHECKS_DIR)/final_arrivals_$(corner).txt)
	$(SKEW_CHECK) $(CHECKS_DIR)/final_skew.txt $(filter %.txt,$^)

# final layout against the floorplan targets and the SLVT share
LAYOUT_CHECK = tclsh scripts/check_layout.tcl
LAYOUT_CASES = tests/cases/layout_slvt_heavy.def:'layout: SLVT cells are'

check-layout-cases:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(LAYOUT_CASES); do \
	  input=$${case%%:*}; reason=$${case#*:}; \
	  $(LAYOUT_CHECK) flow/settings.tcl $$input $$input /dev/null > $(CHECKS_DIR)/case.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$reason" $(CHECKS_DIR)/case.log; then \
	    echo "layout check fails on $$input as it must"; \
	  else \
	    echo "layout check did not fail on $$input with '$$reason' (exit $$status)"; cat $(CHECKS_DIR)/case.log; exit 1; \
	  fi; \
	done

check-layout: check-layout-cases $(FLOORPLAN_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt
	$(LAYOUT_CHECK) flow/settings.tcl $(FLOORPLAN_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt

# Scan shift through every chain of the final netlist. Cell models come from the
# typical Liberty, the clock gate and register files from sim/.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_LIBS = $(subst _SS_,_TT_,$(SS_LIBS))
SCAN_MODELS = sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
SCAN_CASES = \
  tests/cases/scan_chain_short.sed:'chain  2' \
  tests/cases/scan_chain_parity.sed:'chain  3'

$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(SCAN_DIR)
	yosys -q -l $(SCAN_DIR)/cells.log -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

$(SCAN_DIR)/shift: $(SCAN_DIR)/cells.v $(SCAN_MODELS) scripts/scan_shift_tb.sv $(FINAL_DIR)/$(TOP).v
	@test -n '$(SCAN_SIM)' || { echo "SCAN_SIM, the simulator's build command, is not set"; exit 1; }
	rm -rf $(SCAN_DIR)/obj
	$(SCAN_SIM) --top-module scan_shift_tb --Mdir $(SCAN_DIR)/obj -o ../shift \
	  scripts/scan_shift_tb.sv $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(FINAL_DIR)/$(TOP).v > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/build.log; exit 1; }

check-scan-cases: $(SCAN_DIR)/shift $(PLACE_DIR)/scan_chains.txt
	@for case in $(SCAN_CASES); do \
	  input=$${case%%:*}; reason=$${case#*:}; \
	  sed -E -f $$input $(PLACE_DIR)/scan_chains.txt > $(SCAN_DIR)/case_chains.txt; \
	  $(SCAN_DIR)/shift +chains=$(SCAN_DIR)/case_chains.txt > $(SCAN_DIR)/case.log 2>&1; \
	  if grep -q "^SCAN FAIL$$" $(SCAN_DIR)/case.log && grep -q "^$$reason: .*, [1-9][0-9]* wrong" $(SCAN_DIR)/case.log; then \
	    echo "scan shift fails with $$input as it must"; \
	  else \
	    echo "scan shift did not fail with $$input on '$$reason'"; cat $(SCAN_DIR)/case.log; exit 1; \
	  fi; \
	done

check-scan: check-scan-cases $(SCAN_DIR)/shift $(PLACE_DIR)/scan_chains.txt
	$(SCAN_DIR)/shift +chains=$(PLACE_DIR)/scan_chains.txt > $(SCAN_DIR)/shift.log 2>&1; \
	  grep -E "^(chain|[0-9]+ passed|SCAN)" $(SCAN_DIR)/shift.log; grep -q "^SCAN PASS$$" $(SCAN_DIR)/shift.log

# TAP and memory BIST runs on the final netlist, four-state and with zero delay. The kit has Verilog models
# of its RVT cells only, so the LVT and SLVT cells, which share their functions, get renamed copies.
NETLIST_DIR = $(CHECKS_DIR)/netlist
NETLIST_BENCH = tests/netlist/netlist_tb.sv
NETLIST_MODELS = sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
NETLIST_KIT_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETLIST_CELLS = $(NETLIST_KIT_CELLS) \
  $(foreach vt,L SL,$(patsubst %.v,$(NETLIST_DIR)/cells/%_$(vt).v,$(notdir $(NETLIST_KIT_CELLS))))
NETLIST_CLOCKS = $(shell $(DESIGN) '["+%s_ns=%s" % (clock["port"], clock["period_ns"]) for clock in design["clocks"]]')
NETLIST_INPUTS = $(NETLIST_CELLS) $(NETLIST_MODELS) $(NETLIST_BENCH) design.json
NETLIST_SECONDS = 300

# log name:bench run:define. A release whose core holds the BIST result across a core reset (release 1.5) adds
# the run with a core reset right after done, and NETLIST_PLUSARGS=+bist_result_kept.
NETLIST_RUNS = tap:tap: bist:bist: refuse:refuse: stuck:bist:NETLIST_STUCK_AT
NETLIST_PLUSARGS =

# netlist edit:log name of the run. The first line of an edit names the message that the run must fail with.
NETLIST_CASES = \
  tests/cases/netlist_tdi_from_tms.sed:tap \
  tests/cases/netlist_cmd_ready_from_rst_n.sed:bist \
  tests/cases/netlist_read_address_swapped.sed:bist \
  tests/cases/netlist_wrdata_swapped.sed:refuse \
  tests/cases/netlist_macros_swapped.sed:stuck

$(NETLIST_DIR)/cells/%_L.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(NETLIST_DIR)/cells/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# one run: $(1) log name:bench run:define, $(2) netlist, $(3) log
netlist_run = timeout $(NETLIST_SECONDS) $(call netlist_sim_run,$(NETLIST_MODELS) $(2) $(NETLIST_BENCH),$(NETLIST_CELLS),\
  netlist_tb,1,$(word 3,$(subst :, ,$(1))),+test=$(word 2,$(subst :, ,$(1))) $(NETLIST_CLOCKS) $(NETLIST_PLUSARGS)) > $(3) 2>&1

check-netlist-cases: $(NETLIST_INPUTS) $(FINAL_DIR)/$(TOP).v
	@mkdir -p $(NETLIST_DIR)
	@$(foreach case,$(NETLIST_CASES), \
	  input=$(firstword $(subst :, ,$(case))); log=$(NETLIST_DIR)/$$(basename $$input .sed).log; \
	  reason=$$(sed -n '1s/^# fails with: //p' $$input); \
	  sed -E -f $$input $(FINAL_DIR)/$(TOP).v > $(NETLIST_DIR)/case.v; \
	  if [ -z "$$reason" ] || cmp -s $(NETLIST_DIR)/case.v $(FINAL_DIR)/$(TOP).v; then \
	    echo "$$input names no message or changes nothing"; exit 1; \
	  fi; \
	  $(call netlist_run,$(filter $(lastword $(subst :, ,$(case))):%,$(NETLIST_RUNS)),$(NETLIST_DIR)/case.v,$$log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^NETLIST FAIL$$' $$log && grep -qF "$$reason" $$log; then \
	    echo "netlist run fails with $$input as it must"; \
	  else \
	    echo "netlist run did not fail with $$input on '$$reason' (exit $$status)"; tail -n 20 $$log; exit 1; \
	  fi;)

check-netlist: check-netlist-cases $(NETLIST_INPUTS) $(FINAL_DIR)/$(TOP).v
	@failed=0; \
	$(foreach run,$(NETLIST_RUNS), \
	  log=$(NETLIST_DIR)/$(firstword $(subst :, ,$(run))).log; start=$$(date +%s); \
	  $(call netlist_run,$(run),$(FINAL_DIR)/$(TOP).v,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "NETLIST PASS" ]; then result=pass; \
	  else result="FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
	  echo "$$result  $(firstword $(subst :, ,$(run)))  $$(( $$(date +%s) - start )) s  $$(grep -m 1 '^BIST done' $$log)"; \
	  [ "$$result" = pass ] || tail -n 20 $$log;) \
	echo "$$(( $(words $(NETLIST_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The drop map of doc/ir_drop.rst, from the voltage files of the last whole sign-off run, with the
# square of the decode, compare and checker logic marked and measured
IR_RUN = $(BUILD)/signoff/$(TOP)/ir
IR_SQUARE = 75.92,41.0,28
IR_MAP = doc/ir_map.png

ir-map: $(FINAL_DIR)/$(TOP).def scripts/ir_map.py
	python3 scripts/ir_map.py --def $< $(addprefix --lef ,$(MACRO_LEFS)) --square $(IR_SQUARE) --scale 16.8 \
	  $(IR_RUN) signoff/power_sources.toml $(IR_MAP)

# Power and static drop at the power-virus load with every clock gate open, which the sign-off cannot take
# because its workload must pass and a gate held open changes what its registers capture. The activity is
# that of the sign-off's own run of the workload on the same layout (VIRUS_SIGNOFF, which must hold its
# power and ir checks). Below each gate the clock nets run at the gate's clock and each register takes its
# D input every cycle. The same script at the bench's own activity must agree with that sign-off run, and
# the drop with every gate open must meet the limit, also with the logic one stage below at its bound.
VIRUS_LAYOUT = $(FINAL_DIR)/$(TOP).def
VIRUS_SIGNOFF = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
VIRUS_ACTIVITY = $(VIRUS_SIGNOFF)/activity/activity.tcl
VIRUS_SOURCES = signoff/power_sources.toml
VIRUS_BOUNDARY = constraints/boundary.sdc
VIRUS_LIMITS = signoff/$(TOP).limits.toml
VIRUS_CLOCKS = clk hclk tck
VIRUS_LOADS = bench open bound
VIRUS_TOLERANCE = 1
VIRUS_DIR = $(CHECKS_DIR)/virus
VIRUS_MAP = $(VIRUS_DIR)/ir_map_open.png
VIRUS_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
VIRUS_SCRIPTS = scripts/virus_power.tcl scripts/virus_drop.tcl scripts/virus_check.py
VIRUS_SETTINGS = $(VIRUS_CLOCKS) $(VIRUS_LOADS) $(shell openroad -version 2>&1)
VIRUS_POWER = $(foreach load,$(VIRUS_LOADS),$(VIRUS_DIR)/$(load)/instances.tsv)

# each load's rails: $(1) power folder, $(2) output folder, $(3) load scale, $(4) sources
virus_drop = VIRUS_DEF=$(VIRUS_LAYOUT) VIRUS_SOURCES=$(4) VIRUS_POWER=$(1) VIRUS_OUT=$(2) VIRUS_LOADS='$(VIRUS_LOADS)' \
  VIRUS_SCALE=$(3) $(VIRUS_OPENROAD) scripts/virus_drop.tcl

# the judgement: $(1) drop folder, then options
virus_judge = python3 scripts/virus_check.py judge $(1) $(VIRUS_SIGNOFF) $(VIRUS_LIMITS) --tolerance $(VIRUS_TOLERANCE)

.PHONY: check-virus check-virus-cases

$(VIRUS_DIR)/inputs.sha256: FORCE $(VIRUS_LAYOUT)
	@scripts/stamp.sh $@ '$(VIRUS_SETTINGS)' $(VIRUS_LAYOUT) $(VIRUS_ACTIVITY) $(VIRUS_SIGNOFF)/report.json $(VIRUS_SOURCES) \
	  $(VIRUS_LIMITS) $(VIRUS_SCRIPTS) $(BACK_COMMON) $(VIRUS_BOUNDARY) $(subst _SS_,_TT_,$(SS_LIBS)) $(MACRO_LIBS)

$(VIRUS_DIR)/layout.spef: $(VIRUS_DIR)/inputs.sha256
	python3 scripts/virus_check.py inputs $(VIRUS_LAYOUT) $(VIRUS_SIGNOFF)
	env EXTRACT_DEF=$(VIRUS_LAYOUT) EXTRACT_SPEF=$@ $(FLOW_OPEN_EXTRACTOR) flow/extract.tcl > $(VIRUS_DIR)/extract.log 2>&1 \
	  || { tail -n 20 $(VIRUS_DIR)/extract.log; exit 1; }

$(VIRUS_POWER) &: $(VIRUS_DIR)/layout.spef
	VIRUS_BOUNDARY=$(VIRUS_BOUNDARY) VIRUS_DEF=$(VIRUS_LAYOUT) VIRUS_SPEF=$< VIRUS_ACTIVITY=$(VIRUS_ACTIVITY) VIRUS_CLOCKS='$(VIRUS_CLOCKS)' VIRUS_OUT=$(VIRUS_DIR) \
	  $(VIRUS_OPENROAD) scripts/virus_power.tcl > $(VIRUS_DIR)/power.log 2>&1 || { tail -n 20 $(VIRUS_DIR)/power.log; exit 1; }
	@grep '^virus:' $(VIRUS_DIR)/power.log

$(VIRUS_DIR)/drop.txt: $(VIRUS_POWER)
	$(call virus_drop,$(VIRUS_DIR),$(VIRUS_DIR),1,$(VIRUS_SOURCES)) > $(VIRUS_DIR)/drop.log 2>&1 \
	  || { tail -n 20 $(VIRUS_DIR)/drop.log; exit 1; }
	grep -E '^virus:|^Net |^Worstcase IR drop' $(VIRUS_DIR)/drop.log > $@

# A drop case scales the load in a solve of its own or the limit in the judgement, and an activity or
# sources case edits a copy of that file. The first line of each names the message that it must fail with.
# A missing activity file must stop the power script too.
VIRUS_DROP_CASES = tests/cases/virus_load_doubled.txt tests/cases/virus_limit_halved.txt
VIRUS_ACTIVITY_CASES = tests/cases/virus_activity_garbled.sed
VIRUS_SOURCES_CASES = tests/cases/virus_sources_off_top.sed
VIRUS_CASE = $(VIRUS_DIR)/case

define virus_expect
	if [ -n "$$reason" ] && [ $$status -ne 0 ] && grep -qF "$$reason" $(VIRUS_CASE)/case.log; then \
	  echo "virus check fails on $$input as it must"; \
	else \
	  echo "virus check did not fail on $$input with '$$reason' (exit $$status)"; tail -n 20 $(VIRUS_CASE)/case.log; exit 1; \
	fi
endef

check-virus-cases: $(VIRUS_DIR)/drop.txt
	@for input in $(VIRUS_DROP_CASES); do \
	  reason=$$(sed -n '1s/^# fails with: //p' $$input); \
	  load=$$(sed -n 's/^load_scale //p' $$input); limit=$$(sed -n 's/^limit_scale //p' $$input); \
	  rm -rf $(VIRUS_CASE); mkdir -p $(VIRUS_CASE); drops=$(VIRUS_DIR); \
	  if [ -n "$$load" ]; then \
	    drops=$(VIRUS_CASE); \
	    $(call virus_drop,$(VIRUS_DIR),$(VIRUS_CASE),$$load,$(VIRUS_SOURCES)) > $(VIRUS_CASE)/drop.log 2>&1 \
	      || { tail -n 20 $(VIRUS_CASE)/drop.log; exit 1; }; \
	  fi; \
	  $(call virus_judge,$$drops) --power $(VIRUS_DIR) --load-scale $${load:-1} --limit-scale $${limit:-1} \
	    > $(VIRUS_CASE)/case.log 2>&1; status=$$?; reason=$${reason:+FAIL $$reason}; \
	  $(virus_expect); \
	done
	@for input in $(VIRUS_ACTIVITY_CASES) missing; do \
	  rm -rf $(VIRUS_CASE); mkdir -p $(VIRUS_CASE); \
	  if [ $$input = missing ]; then \
	    reason="couldn't open"; \
	  else \
	    reason=$$(sed -n '1s/^# fails with: //p' $$input); \
	    sed -E -f $$input $(VIRUS_ACTIVITY) > $(VIRUS_CASE)/activity.tcl; \
	    if cmp -s $(VIRUS_CASE)/activity.tcl $(VIRUS_ACTIVITY); then echo "$$input changes nothing"; exit 1; fi; \
	  fi; \
	  VIRUS_BOUNDARY=$(VIRUS_BOUNDARY) VIRUS_DEF=$(VIRUS_LAYOUT) VIRUS_SPEF=$(VIRUS_DIR)/layout.spef VIRUS_ACTIVITY=$(VIRUS_CASE)/activity.tcl \
	    VIRUS_CLOCKS='$(VIRUS_CLOCKS)' VIRUS_OUT=$(VIRUS_CASE) $(VIRUS_OPENROAD) scripts/virus_power.tcl \
	    > $(VIRUS_CASE)/case.log 2>&1; status=$$?; \
	  $(virus_expect); \
	done
	@for input in $(VIRUS_SOURCES_CASES); do \
	  reason=$$(sed -n '1s/^# fails with: //p' $$input); \
	  rm -rf $(VIRUS_CASE); mkdir -p $(VIRUS_CASE); \
	  sed -E -f $$input $(VIRUS_SOURCES) > $(VIRUS_CASE)/sources.toml; \
	  if cmp -s $(VIRUS_CASE)/sources.toml $(VIRUS_SOURCES); then echo "$$input changes nothing"; exit 1; fi; \
	  $(call virus_drop,$(VIRUS_DIR),$(VIRUS_CASE),1,$(VIRUS_CASE)/sources.toml) > $(VIRUS_CASE)/case.log 2>&1; status=$$?; \
	  $(virus_expect); \
	done

check-virus: check-virus-cases $(VIRUS_DIR)/drop.txt
	python3 scripts/ir_map.py --def $(VIRUS_LAYOUT) $(addprefix --lef ,$(MACRO_LEFS)) --square $(IR_SQUARE) --scale 16.8 \
	  $(VIRUS_DIR)/open $(VIRUS_SOURCES) $(VIRUS_MAP)
	@$(call virus_judge,$(VIRUS_DIR)) > $(VIRUS_DIR)/report.txt; status=$$?; cat $(VIRUS_DIR)/report.txt; exit $$status

# Spare cells by cluster and kind, their ties and open outputs, and their reach to the control units. A
# layout without spares fails, so this runs on the respin's layout (make respin-check-spares) and on
# the metal-only ECO's (make metal-check-spares), where SPARES_TAKEN names the spares that the change took.
SPARES_CHECK = python3 scripts/check_spares.py
SPARES_SETTINGS = flow/settings.tcl $(GRADE_SETTINGS)
SPARES_CASES = tests/cases/spares_cluster_removed.py
ifneq ($(SPARES_TAKEN),)
SPARES_CASES += tests/cases/spares_free_input_moved.py tests/cases/spares_taken_unknown.py
endif

.PHONY: check-spares check-spares-cases

# Each case is an edit of the final DEF, whose first line names the message that the check must fail with.
# With SPARES_TAKEN a case gets a copy of the taken list too, which it may edit.
check-spares-cases: $(FINAL_DIR)/$(TOP).def $(SPARES_TAKEN)
	@mkdir -p $(CHECKS_DIR)
	@for input in $(SPARES_CASES); do \
	  reason=$$(sed -n '1s/^# fails with: //p' $$input); \
	  $(if $(SPARES_TAKEN),cp $(SPARES_TAKEN) $(CHECKS_DIR)/case_taken.txt || exit 1;) \
	  python3 $$input $(FINAL_DIR)/$(TOP).def $(CHECKS_DIR)/case_spares.def $(if $(SPARES_TAKEN),$(CHECKS_DIR)/case_taken.txt) || exit 1; \
	  $(SPARES_CHECK) $(CHECKS_DIR)/case_spares.def $(CHECKS_DIR)/case_spares.txt --settings $(SPARES_SETTINGS) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(SPARES_TAKEN),--taken $(CHECKS_DIR)/case_taken.txt) > $(CHECKS_DIR)/case.log 2>&1; status=$$?; \
	  if [ -n "$$reason" ] && [ $$status -eq 1 ] && grep -q "^FAIL $$reason" $(CHECKS_DIR)/case.log; then \
	    echo "spare check fails on $$input as it must"; \
	  else \
	    echo "spare check did not fail on $$input with '$$reason' (exit $$status)"; cat $(CHECKS_DIR)/case.log; exit 1; \
	  fi; \
	done
	@rm -f $(CHECKS_DIR)/case_spares.def $(CHECKS_DIR)/case_taken.txt

check-spares: check-spares-cases $(FINAL_DIR)/$(TOP).def
	$(SPARES_CHECK) $(FINAL_DIR)/$(TOP).def $(CHECKS_DIR)/spares.txt --settings $(SPARES_SETTINGS) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))
