TOP = penpont_dmc

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth equiv early model bench bench-cases bench-depth16 xcheck ci signoff deps clean readme-picture FORCE

all: synth equiv early

# A clean checkout builds in a plain build/ folder of its own. A working checkout
# may link build/ to a cache folder by hand.
BUILD = build
$(shell mkdir -p $(BUILD))

# The stage scripts find their build folder, a speed grade's own settings file and the layout whose pins
# it takes in the environment.
GRADE_SETTINGS =
PINS_DEF =
export FLOW_BUILD = $(BUILD)
export FLOW_GRADE_SETTINGS = $(GRADE_SETTINGS)
export FLOW_PINS_DEF = $(PINS_DEF)

# sources
RTL = rtl/penpont_pkg.sv $(filter-out rtl/penpont_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC = $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_HOME = /opt/signoff

# kit
# the stage scripts read the flow installation from the environment
export FLOW_HOME ?= /opt/orfs/flow

# The open extractor, which a release may use for its routed layout in place of the router's own
export FLOW_OPEN_EXTRACTOR = openroad -no_init -no_splash -exit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = LVT RVT SLVT
SS_LIBS = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/func.sdc
SYNTH_LIBS = $(SS_LIBS) $(MACRO_LIBS)
SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
# The kit's scan flip-flops have QN only, so registers map to DFFHQN and DFFLQN, which have scan twins.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SLVT_MAX = 0.25
SYNTH_EFFORT = medium
SYNTH_SETTINGS = $(TOP) $(DONT_USE) $(SLVT_MAX) $(SYNTH_EFFORT) $(THREADS) $(TOOL_VERSIONS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ '$(SYNTH_SETTINGS)' $(RTL) $(SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	env SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) THREADS=$(THREADS) \
	  SYNTH_RTL='$(RTL)' SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_SLVT_MAX=$(SLVT_MAX) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/counts.txt

# physical stages through global placement
include flow/flow.mk
include flow/back.mk
include flow/handoff.mk
include eco/eco.mk
include eco/copies.mk
include eco/metal_bench.mk

# the scan shift simulation of the final netlist runs in Verilator
SCAN_SIM = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j $(THREADS)
PLACE_NETLIST = $(BUILD)/place/$(TOP).v
PLACE_DEF = $(BUILD)/place/$(TOP).def

# equivalence
EQUIV_DIR = $(BUILD)/equiv
EQUIV_CLOCKS = clk hclk tck
EQUIV_BUDGET = 1200
EQUIV_SETTINGS = $(TOP) $(EQUIV_CLOCKS) $(EQUIV_BUDGET) $(THREADS) $(TOOL_VERSIONS)

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: FORCE $(PLACE_NETLIST) $(SYNTH_NETLIST)
	@scripts/stamp.sh $@ '$(EQUIV_SETTINGS)' $(RTL) $(PLACE_NETLIST) $(SYNTH_NETLIST) $(EQUIV_JOB) \
	  scripts/drop_output.tcl $(SYNTH_LIBS)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	$(equiv_run)

empty =
comma = ,
yaml_list = $(subst $(empty) $(empty),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))

# sign-off of constraints and taps before routing
EARLY_DIR = $(BUILD)/signoff-early
EARLY_SETTINGS = $(THREADS) $(TOOL_VERSIONS)

early: $(EARLY_DIR)/pass

$(EARLY_DIR)/inputs.sha256: FORCE $(PLACE_DEF)
	@scripts/stamp.sh $@ '$(EARLY_SETTINGS)' $(PLACE_DEF) $(SDC) $(wildcard signoff/*.toml) design.json

$(EARLY_DIR)/pass: $(EARLY_DIR)/inputs.sha256
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(EARLY_DIR)/out -j $(THREADS)
	touch $@

# protocol models, outside CI
model:
	$(MAKE) -C model

# The testbench of design.json in Verilator, every run. Lines that start with a dash are the simulator's own report.
BENCH_DIR = $(BUILD)/bench
DESIGN_JSON = design.json
DESIGN = python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); print(*eval(sys.argv[1]), sep="\n")'
BENCH_TOP = $(shell $(DESIGN) '[design["bench"]["top"]]')
BENCH_FILES = $(shell $(DESIGN) 'design["files"] + design["bench"]["files"]')
BENCH_INCLUDES = $(shell $(DESIGN) 'design["inc"] + design["bench"]["inc"]')
BENCH_PERIOD = $(shell $(DESIGN) '[design["clocks"][0]["period_ns"]]')
BENCH_MODELS = $(sort $(wildcard sim/*.v))
# CI builds the benches with the C++ unoptimised (BENCH_OPT=-O0): about a minute to build, where the optimised
# build of a patched copy took 17 to 27 minutes, and the runs still take seconds.
BENCH_OPT =
BENCH_SETTINGS = $(THREADS) $(shell verilator --version) $(BENCH_OPT)

$(BENCH_DIR)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ '$(BENCH_SETTINGS)' $(DESIGN_JSON) $(BENCH_MODELS) $(BENCH_FILES)

$(BENCH_DIR)/bench: $(BENCH_DIR)/inputs.sha256
	rm -rf $(BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -j $(THREADS) --Mdir $(BENCH_DIR)/obj -o ../bench \
	  $(if $(BENCH_OPT),-MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_SLOW=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)") \
	  $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: deps $(BENCH_DIR)/bench
	@$(DESIGN) 'design["bench"]["plusargs"]' | { \
	  passed=0; failed=0; run=0; \
	  while read -r words; do \
	    run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	    $(BENCH_DIR)/bench $$words +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^%Error" $$log; then \
	      passed=$$((passed + 1)); echo "pass  $$words"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL  $$words  ($$log)"; \
	    fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]; }

# Each bench check added for a survivor or a gap, run on the edited copy of the RTL or
# bench that it must fail on, outside CI (about ten minutes).
bench-cases: deps
	THREADS=$(THREADS) tests/bench_cases.sh $(BUILD)/bench-cases

# the power virus at the smallest accepted history depth, a bench top of its own
DEPTH16_DIR = $(BUILD)/bench-depth16
DEPTH16_FILES = $(filter-out tb/penpont_dmc_tb.sv,$(BENCH_FILES)) tests/depth16_tb.sv

$(DEPTH16_DIR)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ '$(BENCH_SETTINGS)' design.json $(BENCH_MODELS) $(DEPTH16_FILES)

$(DEPTH16_DIR)/bench: $(DEPTH16_DIR)/inputs.sha256
	rm -rf $(DEPTH16_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module depth16_tb -j $(THREADS) --Mdir $(DEPTH16_DIR)/obj -o ../bench \
	  $(BENCH_MODELS) $(DEPTH16_FILES) > $(DEPTH16_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(DEPTH16_DIR)/build.log; exit 1; }

bench-depth16: $(DEPTH16_DIR)/bench
	$(DEPTH16_DIR)/bench +period_ns=$(BENCH_PERIOD) > $(DEPTH16_DIR)/run.log 2>&1; \
	  grep FIGURE $(DEPTH16_DIR)/run.log; \
	  [ "$$(grep -v '^- ' $(DEPTH16_DIR)/run.log | tail -n 1)" = "BENCH PASS" ]

# four-state reset check: no control output unknown after reset, two seeds
XCHECK_DIR = $(BUILD)/xcheck

xcheck: $(XCHECK_DIR)/pass

$(XCHECK_DIR)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(RTL) $(BENCH_MODELS) tests/xcheck_tb.sv

$(XCHECK_DIR)/pass: $(XCHECK_DIR)/inputs.sha256
	rm -f $@
	printf '%s\n' $(BENCH_MODELS) $(RTL) tests/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	for seed in 1 2; do \
	  $(call sim_run,$(XCHECK_DIR)/files.f,xcheck_tb,$$seed) > $(XCHECK_DIR)/seed$$seed.log 2>&1 \
	  || { tail -n 20 $(XCHECK_DIR)/seed$$seed.log; exit 1; }; \
	done
	touch $@

# Everything CI runs, in order. Coverage runs from RTL freeze on.
SIGNOFF_CI = lock,design,bench,coverage,mutants

# Release 1.6's copy is the design that CI judges, and its respin is the layout that CI takes through placement. The
# bench of release 1.2.1's copy builds beside it, and its output is printed when it ends.
CI_BENCHES = release121-bench
CI_LOCKS = $(GRADE_CONFIG)

.PHONY: ci-release

ci: deps
	$(MAKE) --no-print-directory $(RELEASE16_DESIGN)
	$(MAKE) --no-print-directory -j $(words ci-release $(CI_BENCHES)) --output-sync=target ci-release $(CI_BENCHES) \
	  BENCH_OPT=-O0

ci-release:
	signoff run $(RESPIN_CONFIG) --only $(SIGNOFF_CI) -j $(THREADS)
	for config in $(CI_LOCKS); do signoff run $$config --only lock -j $(THREADS) || exit 1; done
	$(MAKE) respin-place
	$(MAKE) respin-equiv
	$(MAKE) respin-early
	$(MAKE) respin-check-floorplan
	$(MAKE) respin-xcheck

# the README's picture of the routed layout, which also lists each unit's cells and extent
README_PICTURE = doc/layout.png

readme-picture: $(FINAL_DIR)/$(TOP).def flow/picture.py
	$(PICTURE) -rd design=$< -rd png=$(README_PICTURE) > $(BUILD)/readme-picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/readme-picture.log; exit 1; }
	@cat $(BUILD)/readme-picture.log

# from a clean checkout to GDS
FINAL_DEF = $(BUILD)/final/$(TOP).def
FINAL_GDS = $(BUILD)/final/$(TOP).gds

# the DDR5-4800 speed grade, whose pins come from the release's layout
include flow/grade.mk

# release 1.6, the respin with spare cells
include flow/respin.mk

# Release 1.6 (the respin) and release 1.2.1 (the DDR5-4800 grade), each judged by its own configuration. Release
# 1.0.1's layout, whose pins, outline and bumps both keep, and the patched sources are built first. The two
# configurations then go side by side, each building its layout and running the project's checks one step at a
# time before its sign-off run. RECORD=--record renews runs/signoff.csv.
SIGNOFF_JOBS = 6
RECORD =

signoff:
	$(MAKE) --no-print-directory -j 1 $(FINAL_DEF) $(ECO_DESIGN) $(RELEASE121_DESIGN) $(RELEASE16_DESIGN) respin
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-grade signoff-respin

# CI starts on a fresh machine as root with an empty HOME.
DEPS = python3:python3 tclsh:tcl sha256sum:coreutils verilator:verilator patch:patch

deps:
	@missing=""; \
	for pair in $(DEPS); do \
	  command -v $${pair%%:*} > /dev/null || missing="$$missing $${pair#*:}"; \
	done; \
	if [ -n "$$missing" ]; then \
	  apt-get update && apt-get install -y --no-install-recommends $$missing; \
	fi

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(EARLY_DIR) $(BENCH_DIR)
