# synthesis of the patched copy, with the release's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco1-synth

# The sub-make keeps its own stamp, so the netlist is rewritten only for new content. Later
# stages stamp the netlist's content and name this target rather than the file.
eco1-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL='$(ECO_RTL)'

# endpoints whose function moved, and the cones that the layout takes from the new netlist
ECO_CONES_DIR = $(ECO_DIR)/cones
ECO_PATCH = $(ECO_CONES_DIR)/patch.txt
ECO_PREFIX = $(ECO_NAME)_

.PHONY: eco1-cones eco1-final eco1-gds

eco1-cones: $(ECO_PATCH)

$(ECO_CONES_DIR)/inputs.sha256: FORCE eco1-synth $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).v
	@scripts/stamp.sh $@ '$(ECO_PREFIX) $(THREADS) $(TOOL_VERSIONS)' $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(FINAL_DIR)/$(TOP).v scripts/eco_cones.py $(SYNTH_LIBS)

$(ECO_PATCH) $(ECO_CONES_DIR)/changed.txt $(ECO_CONES_DIR)/figures.txt &: $(ECO_CONES_DIR)/inputs.sha256
	rm -rf $(ECO_CONES_DIR)/miters
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).v $(ECO_CONES_DIR) \
	  --prefix $(ECO_PREFIX) \
	  --solver '$(SAT)' --threads $(THREADS) --liberty $(SYNTH_LIBS) > $(ECO_CONES_DIR)/cones.log 2>&1 \
	  || { tail -n 20 $(ECO_CONES_DIR)/cones.log; exit 1; }
	@cat $(ECO_CONES_DIR)/cones.log

# the patch on the routed release layout
ECO_FINAL_DIR = $(ECO_DIR)/final

eco1-final: $(ECO_FINAL_DIR)/$(TOP).odb

$(ECO_FINAL_DIR)/inputs.sha256: FORCE $(FINAL_DIR)/$(TOP).odb $(ECO_PATCH)
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef $(ECO_PATCH) \
	  $(BACK_COMMON) flow/scan.tcl flow/eco1.tcl $(SDC) $(BACK_KIT)

$(ECO_FINAL_DIR)/$(TOP).odb $(ECO_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).v $(ECO_FINAL_DIR)/$(TOP).spef &: \
  $(ECO_FINAL_DIR)/inputs.sha256
	$(call back_stage,$(ECO_NAME)/final,eco1)
	@cat $(ECO_FINAL_DIR)/figures.txt

# GDS as the release streams it
eco1-gds: $(ECO_FINAL_DIR)/$(TOP).gds

$(ECO_FINAL_DIR)/$(TOP).gds: $(ECO_FINAL_DIR)/$(TOP).def scripts/stream_gds.py $(GDS_TECH) $(CELL_GDS)
	klayout -b -r scripts/stream_gds.py -rd tech=$(GDS_TECH) -rd design=$< -rd gds=$@ \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd cells='$(CELL_GDS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(ECO_FINAL_DIR)/stream.log 2>&1 || { tail -n 20 $(ECO_FINAL_DIR)/stream.log; exit 1; }
	@tail -n 1 $(ECO_FINAL_DIR)/stream.log

# The layout's netlist against the synthesis of the changed RTL, after each kept bad edit of it has
# been seen to end as not equivalent.
ECO_EQUIV_DIR = $(ECO_DIR)/equiv
ECO_EQUIV_CASES = $(sort $(wildcard tests/cases/$(ECO_NAME)_*.sed))
ECO_NETLIST = $(ECO_FINAL_DIR)/$(TOP).v

define newline


endef

.PHONY: eco1-equiv

eco1-equiv: $(ECO_EQUIV_DIR)/pass

$(ECO_EQUIV_DIR)/inputs.sha256: FORCE eco1-synth $(ECO_NETLIST)
	@scripts/stamp.sh $@ '$(EQUIV_SETTINGS)' $(ECO_SYNTH_NETLIST) $(ECO_NETLIST) $(EQUIV_NETLISTS_JOB) \
	  scripts/drop_output.tcl $(SYNTH_LIBS) $(ECO_EQUIV_CASES)

$(ECO_EQUIV_DIR)/pass: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -f $@
	@test -n '$(ECO_EQUIV_CASES)' || { echo "no kept bad edit of the ECO netlist"; exit 1; }
	$(foreach case,$(ECO_EQUIV_CASES), \
	  mkdir -p $(ECO_EQUIV_DIR)/$(basename $(notdir $(case)))$(newline) \
	  sed -E -f $(case) $(ECO_NETLIST) > $(ECO_EQUIV_DIR)/$(basename $(notdir $(case))).v$(newline) \
	  ! cmp -s $(ECO_EQUIV_DIR)/$(basename $(notdir $(case))).v $(ECO_NETLIST) \
	    || { echo "$(case) changes nothing"; exit 1; }$(newline) \
	  $(call equiv_netlists_run,$(ECO_EQUIV_DIR)/$(basename $(notdir $(case))),$(ECO_SYNTH_NETLIST),\
	    $(ECO_EQUIV_DIR)/$(basename $(notdir $(case))).v)$(newline) \
	  test "$$(cat $(ECO_EQUIV_DIR)/$(basename $(notdir $(case)))/exit_code)" = 1 \
	    || { echo "equivalence did not fail on $(case)"; exit 1; }$(newline) \
	  @echo "equivalence fails on $(case) as it must"$(newline))
	$(call equiv_netlists_run,$(ECO_EQUIV_DIR)/final,$(ECO_SYNTH_NETLIST),$(ECO_NETLIST))
	test "$$(cat $(ECO_EQUIV_DIR)/final/exit_code)" = 0 || { tail -n 30 $(ECO_EQUIV_DIR)/final/run.log; exit 1; }
	touch $@

# The release's own job, the patched RTL against the layout's netlist, by the same recipe over the
# ECO's folders.
ECO_EQUIV_RTL_DIR = $(ECO_DIR)/equiv-rtl

.PHONY: eco1-equiv-rtl eco1

eco1-equiv-rtl: $(ECO_EQUIV_RTL_DIR)/pass

$(ECO_EQUIV_RTL_DIR)/inputs.sha256: FORCE eco1-synth $(ECO_NETLIST)
	@scripts/stamp.sh $@ '$(EQUIV_SETTINGS)' $(ECO_RTL) $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) $(EQUIV_JOB) \
	  scripts/drop_output.tcl $(SYNTH_LIBS)

$(ECO_EQUIV_RTL_DIR)/pass: private EQUIV_DIR = $(ECO_EQUIV_RTL_DIR)
$(ECO_EQUIV_RTL_DIR)/pass: private PLACE_NETLIST = $(ECO_NETLIST)
$(ECO_EQUIV_RTL_DIR)/pass: private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_EQUIV_RTL_DIR)/pass: private RTL = $(ECO_RTL)
$(ECO_EQUIV_RTL_DIR)/pass: $(ECO_EQUIV_RTL_DIR)/inputs.sha256
	$(equiv_run)

# the whole ECO from a release that has been built through make final
eco1: eco1-gds eco1-equiv eco1-equiv-rtl
