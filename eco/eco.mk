# Functional ECO 1: the patches of eco/ applied in name order to a copy of the frozen RTL and bench.
# The frozen sources stay as they are, so that make still rebuilds the release database. ECO 1's own layout
# stages (eco/flow.mk, flow/eco1.tcl) are no longer built: they run at commit 254457b.
ECO_NAME = eco1
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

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
