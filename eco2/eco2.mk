# The second change set: its patches stay apart from eco/, which releases 1.1 to 1.3 apply, and go on top of
# that set in a copy of their own with its own design description, so that the earlier releases still rebuild.
ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco2/*.patch))
ECO2_DESIGN = $(ECO2_DIR)/design.json

.PHONY: eco2-src eco2-bench eco2-bench-cases eco2-seeds eco2-seeds-release

eco2-src: $(ECO2_DESIGN)

$(ECO2_DIR)/src.sha256: FORCE
	@mkdir -p $(ECO2_DIR)
	@scripts/stamp.sh $@ '' $(RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) $(ECO2_PATCHES) eco/design.py

$(ECO2_DESIGN): $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC) $@
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py design.json $(ECO2_SRC) $@

# every bench run on the copy
eco2-bench: deps $(ECO2_DESIGN)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO2_DESIGN) BENCH_DIR=$(ECO2_DIR)/bench

# each check that the set adds, on the edited copy that it must fail on (outside CI)
eco2-bench-cases: deps $(ECO2_DESIGN)
	SOURCE=$(ECO2_SRC) CASES='tests/cases/eco2_*.patch' THREADS=$(THREADS) tests/bench_cases.sh $(ECO2_DIR)/bench-cases

# The random test at seeds the sign-off does not use, at the release's and the grade's periods (outside CI,
# about a minute on eight threads). eco2-seeds-release runs release 1.3's own bench, where runs fail: it lists
# them and does not judge.
SEEDS_FIRST = 1
SEEDS_LAST = 200
SEEDS_PERIODS = 0.938 0.833

eco2-seeds: deps $(ECO2_DESIGN)
	$(MAKE) --no-print-directory $(ECO2_DIR)/bench/bench DESIGN_JSON=$(ECO2_DESIGN) BENCH_DIR=$(ECO2_DIR)/bench
	THREADS=$(THREADS) scripts/random_seeds.sh $(ECO2_DIR)/bench/bench $(ECO2_DIR)/seeds \
	  $(SEEDS_FIRST) $(SEEDS_LAST) $(SEEDS_PERIODS)

eco2-seeds-release: deps $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(ECO_DIR)/bench/bench DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench
	-THREADS=$(THREADS) scripts/random_seeds.sh $(ECO_DIR)/bench/bench $(ECO2_DIR)/seeds-release \
	  $(SEEDS_FIRST) $(SEEDS_LAST) $(SEEDS_PERIODS)

# each data failure of those runs, explained as a third flip in a code word that the bench made uncorrectable
.PHONY: eco2-triple-errors

eco2-triple-errors: $(ECO_DESIGN)
	python3 scripts/triple_errors.py $(ECO_SRC)/tb/penpont_tb_pkg.sv '$(ECO2_DIR)/seeds-release/*.log'
