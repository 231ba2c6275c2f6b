# Release 1.3, the respin: release 1.1's function (the ECO's patched sources) in a new layout on release 1.0.1's
# die, with its pins and bumps, margin and spare cells for a later metal-only change. A sub-make runs the release's
# rules in the respin's folder, with the respin's settings and its repair target.
RESPIN = respin
RESPIN_DIR = $(BUILD)/$(RESPIN)
RESPIN_CONFIG = signoff/penpont_dmc_respin.toml
RESPIN_SDC = $(SDC) constraints/$(RESPIN)/repair.sdc
RESPIN_MAKE = $(MAKE) --no-print-directory BUILD=$(RESPIN_DIR) GRADE_SETTINGS=flow/$(RESPIN).tcl PINS_DEF=$(FINAL_DEF) \
  RTL='$(ECO_RTL)' SDC='$(RESPIN_SDC)' SYNTH_SDC=constraints/$(RESPIN)/repair.sdc DESIGN_JSON=$(ECO_DESIGN) \
  SIGNOFF_CONFIG=$(RESPIN_CONFIG) VIEWS_COMMITTED=views/$(RESPIN)

.PHONY: respin signoff-respin

respin: $(ECO_DESIGN) $(FINAL_DEF)
	$(RESPIN_MAKE) final gds

# any rule of the release on the respin's folder: respin-place, respin-checks, respin-handoff and so on
respin-%: $(ECO_DESIGN) $(FINAL_DEF)
	$(RESPIN_MAKE) $*

signoff-respin:
	$(MAKE) --no-print-directory -j 1 respin respin-handoff respin-equiv respin-checks respin-check-spares
	signoff run $(RESPIN_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD)
