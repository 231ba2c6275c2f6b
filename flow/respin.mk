# Release 1.6, the respin: the live release's function (the patched sources of eco/copies.mk, build/release16) in
# a new layout on release 1.0.1's die, with its pins and bumps, margin and spare cells for a later metal-only
# change. A sub-make runs the release's rules in the respin's folder, with the respin's settings and its repair
# target. The pins come from release 1.0.1's floorplan, whose pin placement its final layout keeps.
RESPIN = respin
RESPIN_DIR = $(BUILD)/$(RESPIN)
RESPIN_CONFIG = signoff/penpont_dmc_respin.toml
RESPIN_SDC = $(SDC) constraints/$(RESPIN)/repair.sdc
RESPIN_PINS_DEF = $(FLOORPLAN_DIR)/$(TOP).def
RESPIN_MAKE = $(MAKE) --no-print-directory BUILD=$(RESPIN_DIR) GRADE_SETTINGS=flow/$(RESPIN).tcl PINS_DEF=$(RESPIN_PINS_DEF) \
  RTL='$(RELEASE16_RTL)' SDC='$(RESPIN_SDC)' SYNTH_SDC=constraints/$(RESPIN)/repair.sdc FUNC_SDC=constraints/func.sdc \
  DESIGN_JSON=$(RELEASE16_DESIGN) SIGNOFF_CONFIG=$(RESPIN_CONFIG) VIEWS_COMMITTED=views/$(RESPIN) \
  NETLIST_PLUSARGS=+bist_result_kept NETLIST_RUNS='$(NETLIST_RUNS) stuck_reset:reset_after_done:NETLIST_STUCK_AT'

.PHONY: respin signoff-respin

respin: $(RELEASE16_DESIGN) $(RESPIN_PINS_DEF)
	$(RESPIN_MAKE) final gds

# any rule of the release on the respin's folder: respin-place, respin-checks, respin-handoff and so on
respin-%: $(RELEASE16_DESIGN) $(RESPIN_PINS_DEF)
	$(RESPIN_MAKE) $*

signoff-respin:
	$(MAKE) --no-print-directory -j 1 respin respin-handoff respin-equiv respin-checks respin-check-spares respin-xcheck \
	  respin-bench-depth16 $(FINAL_DEF)
	signoff run $(RESPIN_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)
	$(MAKE) --no-print-directory -j 1 respin-correlation respin-check-virus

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

respin-ir-map: $(RELEASE16_DESIGN)
	$(RESPIN_MAKE) ir-map IR_RUN=$(RESPIN_IR_RUN) IR_MAP=doc/ir_map_respin.png
