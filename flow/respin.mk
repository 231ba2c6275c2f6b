# Release 1.3, the respin: release 1.1's function (the ECO's patched sources) in a new layout on release 1.0.1's
# die, with its pins and bumps, margin and spare cells for a later metal-only change. A sub-make runs the release's
# rules in the respin's folder, with the respin's settings and its repair target.
RESPIN = respin
RESPIN_DIR = $(BUILD)/$(RESPIN)
RESPIN_CONFIG = signoff/penpont_dmc_respin.toml
RESPIN_SDC = $(SDC) constraints/$(RESPIN)/repair.sdc
RESPIN_MAKE = $(MAKE) --no-print-directory BUILD=$(RESPIN_DIR) GRADE_SETTINGS=flow/$(RESPIN).tcl PINS_DEF=$(FINAL_DEF) \
  RTL='$(ECO_RTL)' SDC='$(RESPIN_SDC)' SYNTH_SDC=constraints/$(RESPIN)/repair.sdc FUNC_SDC=constraints/func.sdc DESIGN_JSON=$(ECO_DESIGN) \
  SIGNOFF_CONFIG=$(RESPIN_CONFIG) VIEWS_COMMITTED=views/$(RESPIN)

.PHONY: respin signoff-respin

respin: $(ECO_DESIGN) $(FINAL_DEF)
	$(RESPIN_MAKE) final gds

# any rule of the release on the respin's folder: respin-place, respin-checks, respin-handoff and so on
respin-%: $(ECO_DESIGN) $(FINAL_DEF)
	$(RESPIN_MAKE) $*

signoff-respin:
	$(MAKE) --no-print-directory -j 1 respin respin-handoff respin-equiv respin-checks respin-check-spares $(RELEASE131_DESIGN)
	signoff run $(RESPIN_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)
	$(MAKE) --no-print-directory -j 1 respin-correlation

# ECO 1's patch cut where the patched functions first differ from the release's, which sizes the spare pool
DIVERGENCE_DIR = $(RESPIN_DIR)/divergence

.PHONY: respin-divergence

respin-divergence: $(DIVERGENCE_DIR)/figures.txt

$(DIVERGENCE_DIR)/inputs.sha256: FORCE eco1-synth eco1-cones $(SYNTH_NETLIST)
	@scripts/stamp.sh $@ '$(THREADS) $(TOOL_VERSIONS)' $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(ECO_CONES_DIR)/changed.txt scripts/eco_divergence.py scripts/eco_cones.py $(SYNTH_LIBS)

$(DIVERGENCE_DIR)/figures.txt $(DIVERGENCE_DIR)/families.txt $(DIVERGENCE_DIR)/cells.txt &: $(DIVERGENCE_DIR)/inputs.sha256
	rm -rf $(DIVERGENCE_DIR)/miters
	python3 scripts/eco_divergence.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_CONES_DIR)/changed.txt \
	  $(DIVERGENCE_DIR) --solver '$(SAT)' --threads $(THREADS) --liberty $(SYNTH_LIBS) \
	  > $(DIVERGENCE_DIR)/divergence.log 2>&1 || { tail -n 20 $(DIVERGENCE_DIR)/divergence.log; exit 1; }
	@cat $(DIVERGENCE_DIR)/figures.txt

# The wire values of flow/respin.tcl, fitted again to the sign-off's extraction of release 1.0.1's layout from
# its last whole sign-off run, for a comparison with the committed ones
LAYER_RC_SIGNOFF = $(BUILD)/signoff/$(TOP)

.PHONY: respin-layer-rc respin-correlation

respin-layer-rc: scripts/layer_rc.tcl scripts/layer_rc.py
	@mkdir -p $(RESPIN_DIR)
	LAYER_RC_DB=$(FINAL_DIR)/$(TOP).odb LAYER_RC_TABLE=$(RESPIN_DIR)/layer_wires.txt $(PNR) scripts/layer_rc.tcl \
	  > $(RESPIN_DIR)/layer_rc.log 2>&1 || { tail -n 20 $(RESPIN_DIR)/layer_rc.log; exit 1; }
	python3 scripts/layer_rc.py $(RESPIN_DIR)/layer_wires.txt $(LAYER_RC_SIGNOFF)/parasitics/SS.spef \
	  --reference $(PLATFORM_DIR)/setRC.tcl --tcl $(RESPIN_DIR)/layer_rc.tcl

# The router's timing of the respin's routed layout, one corner a session, with each kind of parasitics,
# against the respin's last whole sign-off run
CORRELATION_SIGNOFF = $(BUILD)/signoff/$(TOP)_$(RESPIN)
CORRELATION_DIR = $(RESPIN_DIR)/correlation

CORRELATION_CASES = tests/cases/correlation_setup_moved.sed
CORRELATE = FLOW_GRADE_SETTINGS=flow/$(RESPIN).tcl python3 scripts/correlate.py --router '$(PNR)' \
  --db $(RESPIN_DIR)/final/$(TOP).odb --sdc constraints/func.sdc

# The flow's timer (the open extractor's parasitics) must lie within 5 ps of the sign-off. Each case is an edit
# of the sign-off's figures, judged again on the same sessions, whose first line names the message that the
# judgement must fail with.
respin-correlation: scripts/correlate.tcl scripts/correlate.py
	$(CORRELATE) --signoff $(CORRELATION_SIGNOFF) --out $(CORRELATION_DIR)
	@for input in $(CORRELATION_CASES); do \
	  reason=$$(sed -n '1s/^# fails with: //p' $$input); case=$(CORRELATION_DIR)/case; \
	  rm -rf $$case; mkdir -p $$case; cp $(CORRELATION_DIR)/sessions.txt $$case/; \
	  sed -E -f $$input $(CORRELATION_SIGNOFF)/report.json > $$case/report.json; \
	  if cmp -s $$case/report.json $(CORRELATION_SIGNOFF)/report.json; then echo "$$input changes nothing"; exit 1; fi; \
	  $(CORRELATE) --signoff $$case --out $$case --again > $$case/case.log 2>&1; status=$$?; \
	  if [ -n "$$reason" ] && [ $$status -eq 1 ] && grep -q "^FAIL $$reason" $$case/case.log; then \
	    echo "correlation fails on $$input as it must"; \
	  else \
	    echo "correlation did not fail on $$input with '$$reason' (exit $$status)"; cat $$case/case.log; exit 1; \
	  fi; \
	done

# the drop map of the respin's last whole sign-off run
RESPIN_IR_RUN = $(BUILD)/signoff/$(TOP)_$(RESPIN)/ir

.PHONY: respin-ir-map

respin-ir-map: $(ECO_DESIGN)
	$(RESPIN_MAKE) ir-map IR_RUN=$(RESPIN_IR_RUN) IR_MAP=doc/ir_map_respin.png
