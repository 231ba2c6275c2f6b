# Functional ECO 1: the patches of eco/ applied in name order to a copy of the frozen RTL and bench.
# The frozen sources stay as they are, so that make still rebuilds the release database.
ECO_NAME = eco1
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_DIR)/design.json

.PHONY: eco-src eco-bench

eco-src: $(ECO_DESIGN)

$(ECO_DIR)/src.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@scripts/stamp.sh $@ '' $(RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) eco/design.py

# the copy's design description names the patched files, so that sign-off reads them
$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py design.json $(ECO_SRC) $@

# every bench run on the patched copy
eco-bench: deps $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench

# The ECO's own stages are left out of a sub-make that checks a layout (LAYOUT_ONLY), where
# FINAL_DIR names the ECO's folder.
ifndef LAYOUT_ONLY
include eco/flow.mk
endif

# The release's hand-off rules and checks, run by a sub-make on the ECO layout's folders. The committed
# LEF and Liberty of the ECO's release lie in views/eco1.
ECO_LAYOUT = $(MAKE) --no-print-directory LAYOUT_ONLY=1 FINAL_DIR=$(ECO_DIR)/final CHECKS_DIR=$(ECO_DIR)/checks \
  HANDOFF_DIR=$(ECO_DIR)/handoff VIEWS_DIR=$(ECO_DIR)/views VIEWS_COMMITTED=views/eco1
ECO_FINAL = $(addprefix $(ECO_DIR)/final/$(TOP).,odb def v gds)

.PHONY: eco1-handoff eco1-views eco1-checks

eco1-handoff: $(ECO_FINAL)
	$(ECO_LAYOUT) handoff

eco1-views: $(ECO_FINAL)
	$(ECO_LAYOUT) views

eco1-checks: $(ECO_FINAL)
	$(ECO_LAYOUT) checks

# the [frozen] table of the ECO's sign-off, from the layout stage's cell lists; its committed copy is
# signoff/penpont_dmc_eco1_frozen.toml
ECO_FROZEN = $(ECO_DIR)/final/frozen.toml

.PHONY: eco1-frozen

eco1-frozen: $(ECO_FROZEN)
	cp $< signoff/penpont_dmc_eco1_frozen.toml

$(ECO_FROZEN): $(ECO_DIR)/final/$(TOP).odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_DIR)/final/cells.txt $(FINAL_DEF) $@

# the changed area of the ECO layout against the release's, for the run record
.PHONY: eco1-picture

eco1-picture: $(ECO_DIR)/final/$(TOP).def $(FINAL_DEF) scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd start=$(FINAL_DEF) -rd design=$< \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd png=runs/r11_eco_change.png

.PHONY: eco-bench-cases eco-bench-frozen

# Each check that the ECO's bench adds, run on the edited copy of the patched sources that it must fail on,
# outside CI (about four minutes).
eco-bench-cases: deps $(ECO_DESIGN)
	SOURCE=$(ECO_SRC) CASES='tests/cases/eco1_*.patch' THREADS=$(THREADS) tests/bench_cases.sh $(ECO_DIR)/bench-cases

# The bench patches alone on the frozen RTL, outside CI. The alert run must fail there, the reason for the ECO.
# The runs go on past the first failure, so that every misplaced alert is listed.
ECO_FROZEN_DIR = $(BUILD)/frozen
ECO_BENCH_PATCHES = $(sort $(wildcard eco/*-bench.patch))
ECO_FROZEN_RUNS = alert reissue fence

eco-bench-frozen: deps
	rm -rf $(ECO_FROZEN_DIR)
	mkdir -p $(ECO_FROZEN_DIR)/src
	cp -r rtl tb $(ECO_FROZEN_DIR)/src/
	for patch in $(ECO_BENCH_PATCHES); do \
	  patch -d $(ECO_FROZEN_DIR)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py design.json $(ECO_FROZEN_DIR)/src $(ECO_FROZEN_DIR)/design.json
	$(MAKE) --no-print-directory $(ECO_FROZEN_DIR)/bench/bench DESIGN_JSON=$(ECO_FROZEN_DIR)/design.json BENCH_DIR=$(ECO_FROZEN_DIR)/bench
	@for run in $(ECO_FROZEN_RUNS); do \
	  log=$(ECO_FROZEN_DIR)/$$run.log; \
	  $(ECO_FROZEN_DIR)/bench/bench +test=$$run +period_ns=$(BENCH_PERIOD) +verilator+error+limit+1000000 > $$log 2>&1; \
	  echo "+test=$$run: $$(grep -c 'BENCH FAIL' $$log) failure lines, last line '$$(grep -v '^- ' $$log | tail -n 1)' ($$log)"; \
	  grep -m 1 'BENCH FAIL' $$log || true; \
	  grep 'not as specified' $$log | sed 's/^\[[0-9]*\] //'; \
	done
	@grep -q '): not as specified$$' $(ECO_FROZEN_DIR)/alert.log \
	  || { echo "the alert sweep passes on the frozen RTL"; exit 1; }
