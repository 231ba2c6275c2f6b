# SYNTH      synthesis, runs a Tcl script (tools/synth.tcl)
# SYNTH_REF  word-level reference of the RTL, read by the equivalence checker
# PNR        place and route in batch, runs one stage script and exits, with the tool's hooks in PNR_HOOKS
# SIM        four-state simulator, compiles and runs in one call
# EQUIV      equivalence checker, runs a job file given after --config
# THREADS    thread count of every command above

THREADS = 4

SYNTH     = gatesyn
SYNTH_REF = gatesyn ref --threads $(THREADS)
PNR       = PNR_HOOKS=tools/hooks laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM       = poppy sim --threads $(THREADS)
EQUIV     = eqcheck

SYNTH_SCRIPT = tools/synth.tcl
EQUIV_JOB    = tools/equiv.yaml

# A new tool build must redo every stage, so the versions go into each stamp.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; poppy --version 2>&1; eqcheck --version 2>&1; signoff --version 2>&1)

# The equivalence checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs one level below. The reference leaves out the scan outputs, which the RTL ties low.
define equiv_run
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/equiv.log $@
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --all-boxes --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh scripts/drop_output.tcl $(TOP) scan_out $(PLACE_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings && x=dont_care; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN_X@|$$x|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" -e "s|@LIBERTY@|$(call yaml_list,$(SYNTH_LIBS))|" \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	tail -n 3 $(EQUIV_DIR)/run.log
	touch $@
endef

# four-state run of one bench top: $(1) file list, $(2) top, $(3) seed
sim_run = $(SIM) -f $(1) --top $(2) --seed $(3)

# Four-state run of a gate-level netlist: $(1) sources, $(2) cell libraries, $(3) top, $(4) seed, $(5) defines,
# $(6) plusargs. Paths and timing checks are off, so every cell has zero delay. A module in the sources replaces
# a library cell of the same name, and a source without a time unit gets 1ns/1ps.
netlist_sim_run = $(SIM) -nospecify --timescale 1ns/1ps $(foreach library,$(2),-v $(library)) $(addprefix +define+,$(5)) \
  --top $(3) --seed $(4) $(1) $(6)

# The equivalence checker's own SAT solver, for the ECO's cone comparison: DIMACS in, exit 10 with a
# solution and 20 without one. {cnf} stands for the file.
SAT = eqcheck sat {cnf} {cnf}.lrat

# Two gate-level netlists compared register by register, such as an ECO's layout against the synthesis
# of its RTL: $(1) folder, $(2) golden netlist, $(3) netlist. Scan outputs are taken off both, and scan
# is held off. The checker's exit code is left in $(1)/exit_code (0 equivalent, 1 not, others no answer).
EQUIV_NETLISTS_JOB = tools/equiv_netlists.yaml

define equiv_netlists_run
	rm -rf $(1)/in $(1)/report.json $(1)/equiv.log $(1)/run.log $(1)/exit_code
	mkdir -p $(1)/in
	tclsh scripts/drop_output.tcl $(TOP) scan_out $(2) $(1)/in/golden.v
	tclsh scripts/drop_output.tcl $(TOP) scan_out $(3) $(1)/in/net.v
	sed -e "s|@TOP@|$(TOP)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" -e "s|@LIBERTY@|$(call yaml_list,$(SYNTH_LIBS))|" \
	  $(EQUIV_NETLISTS_JOB) > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	tail -n 1 $(1)/run.log
endef
