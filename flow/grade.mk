# DDR5-4800 speed grade, release 1.2: release 1.1's function (the ECO's patched sources) in a layout of its own
# on the same die at 1.2 GHz. A sub-make runs the release's rules in the grade's folder, with the grade's
# constraints and settings.
GRADE = ddr5_4800
GRADE_PERIOD_NS = 0.833
GRADE_DIR = $(BUILD)/$(GRADE)
GRADE_DESIGN = $(RELEASE121_DESIGN)
GRADE_CONFIG = signoff/penpont_dmc_4800.toml
GRADE_SDC = constraints/boundary.sdc constraints/crossings.sdc $(sort $(wildcard constraints/$(GRADE)/*.sdc))
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) GRADE_SETTINGS=flow/$(GRADE).tcl PINS_DEF=$(FINAL_DEF) \
  RTL='$(ECO_RTL)' SDC='$(GRADE_SDC)' SYNTH_SDC=constraints/$(GRADE)/func.sdc DESIGN_JSON=$(GRADE_DESIGN) \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) VIEWS_COMMITTED=views/$(GRADE)

.PHONY: grade signoff-grade

# The grade's design description is release 1.2.1's, whose copy adds bench patches only. The layout keeps
# synthesizing build/eco1 (ECO_RTL) and reads the description for the clocks of its netlist runs alone.
$(GRADE_DESIGN): | $(ECO_DESIGN)

grade: $(GRADE_DESIGN) $(FINAL_DEF)
	$(GRADE_MAKE) final gds

# any rule of the release on the grade's folder: grade-place, grade-checks, grade-handoff and so on
grade-%: $(GRADE_DESIGN) $(FINAL_DEF)
	$(GRADE_MAKE) $*

# the drop map of the grade's last whole sign-off run
grade-ir-map: $(GRADE_DESIGN)
	$(GRADE_MAKE) ir-map IR_RUN=$(BUILD)/signoff/penpont_dmc_4800/ir IR_MAP=doc/ir_map_4800.png

signoff-grade:
	$(MAKE) --no-print-directory -j 1 grade grade-handoff grade-equiv grade-checks grade-pins-case
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)
	$(MAKE) --no-print-directory -j 1 grade-classes

# misses by class at the slow corner on the sign-off's own parasitics, with the ends within 60 ps
CLASSES = CLASSES_SDC=constraints/$(GRADE)/func.sdc $(PNR) scripts/path_classes.tcl

.PHONY: grade-classes

grade-classes: scripts/path_classes.tcl
	CLASSES_MARGIN=60 CLASSES_DB=$(GRADE_DIR)/final/$(TOP).odb CLASSES_SPEF=$(BUILD)/signoff/penpont_dmc_4800/parasitics/SS.spef \
	  CLASSES_TABLE=$(GRADE_DIR)/classes.txt $(CLASSES) > $(GRADE_DIR)/classes.log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR)/classes.log; exit 1; }
	@cat $(GRADE_DIR)/classes.txt

# the grade's routed layout drawn as the README's picture of the release
.PHONY: grade-picture

grade-picture: $(GRADE_DESIGN) $(FINAL_DEF)
	$(GRADE_MAKE) readme-picture README_PICTURE=doc/layout_4800.png

# The grade's floorplan stops on a layout to copy pins from that lacks one of the netlist's pins. A scratch
# folder holds the stage's output, with the grade's netlist linked in.
GRADE_PINS_CASE_DIR = $(GRADE_DIR)/pins-case
GRADE_PINS_CASE = tests/cases/pins_def_no_clk.sed

.PHONY: grade-pins-case

grade-pins-case: $(FINAL_DEF) grade-synth
	rm -rf $(GRADE_PINS_CASE_DIR)
	mkdir -p $(GRADE_PINS_CASE_DIR)
	ln -s $(abspath $(GRADE_DIR)/synth) $(GRADE_PINS_CASE_DIR)/synth
	sed -E -f $(GRADE_PINS_CASE) $(FINAL_DEF) > $(GRADE_PINS_CASE_DIR)/pins.def
	@reason=$$(sed -n '1s/^# fails with: //p' $(GRADE_PINS_CASE)); \
	if FLOW_BUILD=$(GRADE_PINS_CASE_DIR) FLOW_GRADE_SETTINGS=flow/$(GRADE).tcl FLOW_PINS_DEF=$(GRADE_PINS_CASE_DIR)/pins.def \
	  $(PNR) flow/floorplan.tcl > $(GRADE_PINS_CASE_DIR)/floorplan.log 2>&1; then \
	  echo "the floorplan took pins from $(GRADE_PINS_CASE_DIR)/pins.def, which lacks clk"; exit 1; \
	elif grep -qF "$$reason" $(GRADE_PINS_CASE_DIR)/floorplan.log; then \
	  echo "the pin copy fails on $(GRADE_PINS_CASE) as it must"; \
	else \
	  echo "the floorplan failed on $(GRADE_PINS_CASE) without '$$reason'"; tail -n 5 $(GRADE_PINS_CASE_DIR)/floorplan.log; exit 1; \
	fi
