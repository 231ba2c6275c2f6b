# Release 1.4, a metal-only ECO on release 1.3's routed database: the error log's sequence and checked
# clear from spare cells and new wires on M2 to M7, every cell kept where it is. The sources are the
# copy of eco/copies.mk (build/metal/src), the layout stages run with the respin's settings.
METAL_CONFIG = signoff/penpont_dmc_metal.toml
METAL_FINAL_DIR = $(METAL_DIR)/final
METAL_SETTINGS = flow/$(RESPIN).tcl
METAL_START = $(RESPIN_DIR)/final/$(TOP).odb $(RESPIN_DIR)/final/$(TOP).spef

.PHONY: metal metal-synth metal-final metal-gds metal-handoff metal-views metal-checks metal-check-spares \
  metal-picture metal-ir-map signoff-metal

# synthesis of the patched sources with the respin's settings, the golden netlist of the equivalence checks
metal-synth: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL='$(METAL_RTL)' SYNTH_SDC=constraints/$(RESPIN)/repair.sdc

# the change on the respin's final database, which make respin builds
metal-final: $(METAL_FINAL_DIR)/$(TOP).odb

$(METAL_FINAL_DIR)/inputs.sha256: FORCE $(METAL_START)
	@mkdir -p $(METAL_FINAL_DIR)
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(METAL_START) $(BACK_COMMON) $(METAL_SETTINGS) flow/scan.tcl flow/metal.tcl \
	  $(SDC) $(BACK_KIT)

$(METAL_FINAL_DIR)/$(TOP).odb $(METAL_FINAL_DIR)/$(TOP).def $(METAL_FINAL_DIR)/$(TOP).v $(METAL_FINAL_DIR)/$(TOP).spef &: \
  $(METAL_FINAL_DIR)/inputs.sha256
	@start=$$(date +%s); \
	FLOW_GRADE_SETTINGS=$(METAL_SETTINGS) $(PNR) flow/metal.tcl > $(METAL_FINAL_DIR)/metal.log 2>&1 \
	  || { tail -n 40 $(METAL_FINAL_DIR)/metal.log; exit 1; }; \
	echo "metal: $$(( $$(date +%s) - start )) s"
	@grep -E '^(respin|mapped|metal)_setup_slow_|^spares_taken|^nets_rerouted' $(METAL_FINAL_DIR)/figures.txt

# GDS as the release streams it
metal-gds: $(METAL_FINAL_DIR)/$(TOP).gds

$(METAL_FINAL_DIR)/$(TOP).gds: $(METAL_FINAL_DIR)/$(TOP).def scripts/stream_gds.py $(GDS_TECH) $(CELL_GDS)
	klayout -b -r scripts/stream_gds.py -rd tech=$(GDS_TECH) -rd design=$< -rd gds=$@ \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd cells='$(CELL_GDS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(METAL_FINAL_DIR)/stream.log 2>&1 || { tail -n 20 $(METAL_FINAL_DIR)/stream.log; exit 1; }
	@tail -n 1 $(METAL_FINAL_DIR)/stream.log

# The respin's rules on the ECO's layout: the respin's floorplan, placement and chains, which the change
# keeps, with the ECO's final folder and its own checks, views and committed copies. The hand-off SPEF is
# the ECO stage's own extraction, made as the sign-off extracts.
METAL_LAYOUT = $(RESPIN_MAKE) LAYOUT_ONLY=1 FINAL_DIR=$(METAL_FINAL_DIR) CHECKS_DIR=$(METAL_DIR)/checks \
  HANDOFF_DIR=$(METAL_DIR)/handoff VIEWS_DIR=$(METAL_DIR)/views VIEWS_COMMITTED=views/metal \
  VIEW_SPEF=$(METAL_FINAL_DIR)/$(TOP).spef DESIGN_JSON=$(METAL_DESIGN) SPARES_TAKEN=$(METAL_FINAL_DIR)/spares.txt
METAL_FINAL = $(addprefix $(METAL_FINAL_DIR)/$(TOP).,odb def v gds spef)

metal-handoff: $(METAL_FINAL)
	$(METAL_LAYOUT) handoff

metal-views: $(METAL_FINAL)
	$(METAL_LAYOUT) views

metal-checks: $(METAL_FINAL)
	$(METAL_LAYOUT) checks

metal-check-spares: $(METAL_FINAL)
	$(METAL_LAYOUT) check-spares

# the whole change from a respin that make respin has built
metal: metal-gds metal-synth

# the routed layout drawn as the README's picture
metal-picture: $(METAL_FINAL)
	$(METAL_LAYOUT) readme-picture README_PICTURE=doc/layout_metal.png

# the drop map of the ECO's last whole sign-off run
metal-ir-map: $(METAL_DESIGN)
	$(METAL_LAYOUT) ir-map IR_RUN=$(BUILD)/signoff/$(TOP)_metal/ir IR_MAP=doc/ir_map_metal.png

signoff-metal:
	$(MAKE) --no-print-directory -j 1 respin metal metal-handoff metal-checks metal-check-spares metal-frozen-cases \
	  $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)

# the frozen table tried on edited copies of the final DEF
include flow/metal_cases.mk
