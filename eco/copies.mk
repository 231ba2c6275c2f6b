# Releases after 1.1 apply further patch sets on top of eco/, each in a copy of its own with its own design
# description. The layout of release 1.2.1 keeps synthesizing build/eco1, so it does not move. Release 1.6's
# copy is the source of the respin's layout.

# patch sets in the order applied
RELEASE131_SETS = eco eco/1.3.1
RELEASE121_SETS = eco eco/1.3.1 eco/orders
METAL_SETS = eco eco/1.3.1 eco/orders eco/1.4
RELEASE15_SETS = $(METAL_SETS) eco/1.5
RELEASE15_ADDED = rtl/penpont_reset_sync.sv
RELEASE15_OPTIONS = $(METAL_OPTIONS) $(addprefix --add ,$(RELEASE15_ADDED))
RELEASE16_SETS = $(RELEASE15_SETS) eco/1.6
RELEASE16_ADDED = $(RELEASE15_ADDED)
RELEASE16_OPTIONS = $(RELEASE15_OPTIONS)

# release 1.2.1 is the DDR5-4800 grade's layout, judged at its core clock
RELEASE121_OPTIONS = --period clk=$(GRADE_PERIOD_NS) --flow-sdc constraints/$(GRADE)/func.sdc

# random runs at seeds that the sign-off does not use
SEEDS_FIRST = 1
SEEDS_LAST = 200

# a folder that does not exist yet gives no patch
patch_sets = $(foreach set,$(1),$(sort $(wildcard $(set)/*.patch)))

# $(1) variable prefix, $(2) copy, $(3) periods of the random runs; $(1)_ADDED names the RTL files that its patch
# sets create
define patched_copy
$(1)_DIR = $(BUILD)/$(2)
$(1)_SRC = $$($(1)_DIR)/src
$(1)_DESIGN = $$($(1)_DIR)/design.json
$(1)_PATCHES = $$(call patch_sets,$$($(1)_SETS))
$(1)_RTL = $$(patsubst rtl/%,$$($(1)_SRC)/rtl/%,$$(RTL) $$($(1)_ADDED))

.PHONY: $(2)-src $(2)-bench $(2)-seeds

$(2)-src: $$($(1)_DESIGN)

$$($(1)_DIR)/src.sha256: FORCE
	@scripts/stamp.sh $$@ '$$($(1)_OPTIONS)' $$(RTL) $$(wildcard tb/*.sv) design.json $$($(1)_PATCHES) eco/design.py

$$($(1)_DESIGN): $$($(1)_DIR)/src.sha256
	rm -rf $$($(1)_SRC) $$@
	mkdir -p $$($(1)_SRC)
	cp -r rtl tb $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do \
	  patch -d $$($(1)_SRC) -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	python3 eco/design.py design.json $$($(1)_SRC) $$@ $$($(1)_OPTIONS)

$(2)-bench: deps $$($(1)_DESIGN)
	$$(MAKE) --no-print-directory bench DESIGN_JSON=$$($(1)_DESIGN) BENCH_DIR=$$($(1)_DIR)/bench

$(2)-seeds: deps $$($(1)_DESIGN)
	$$(MAKE) --no-print-directory $$($(1)_DIR)/bench/bench DESIGN_JSON=$$($(1)_DESIGN) BENCH_DIR=$$($(1)_DIR)/bench
	THREADS=$$(THREADS) scripts/random_seeds.sh $$($(1)_DIR)/bench/bench $$($(1)_DIR)/seeds \
	  $$(SEEDS_FIRST) $$(SEEDS_LAST) $(3)
endef

$(eval $(call patched_copy,RELEASE131,release131,0.938 0.833))
$(eval $(call patched_copy,RELEASE121,release121,0.833))
$(eval $(call patched_copy,METAL,metal,0.938))
$(eval $(call patched_copy,RELEASE15,release15,0.938 0.833))
$(eval $(call patched_copy,RELEASE16,release16,0.938 0.833))

# kept edits that a set's checks must fail on, outside CI: $(1) copy, $(2) cases, $(3) work folder
bench_cases = SOURCE=$($(1)_SRC) CASES='$(2)' ADDED='$($(1)_ADDED)' THREADS=$(THREADS) \
  PERIOD=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $($(1)_DESIGN)) \
  tests/bench_cases.sh $(3)

.PHONY: release131-bench-cases orders-bench-cases metal-bench-cases release15-bench-cases

release131-bench-cases: deps $(RELEASE131_DESIGN)
	$(call bench_cases,RELEASE131,tests/cases/release131_*.patch,$(RELEASE131_DIR)/bench-cases)

orders-bench-cases: deps $(RELEASE121_DESIGN)
	$(call bench_cases,RELEASE121,tests/cases/orders_*.patch,$(RELEASE121_DIR)/orders-cases)

metal-bench-cases: deps $(METAL_DESIGN)
	$(call bench_cases,METAL,tests/cases/metal_*.patch,$(METAL_DIR)/bench-cases)

release15-bench-cases: deps $(RELEASE15_DESIGN)
	$(call bench_cases,RELEASE15,tests/cases/release15_*.patch,$(RELEASE15_DIR)/bench-cases)

# Release 1.3's own bench at the same seeds, where runs fail. The failures are listed, not judged, and
# release131-triple-errors explains each data failure as a third flip in a code word.
.PHONY: release13-seeds release131-triple-errors

release13-seeds: deps $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(ECO_DIR)/bench/bench DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench
	-THREADS=$(THREADS) scripts/random_seeds.sh $(ECO_DIR)/bench/bench $(ECO_DIR)/seeds \
	  $(SEEDS_FIRST) $(SEEDS_LAST) 0.938 0.833

release131-triple-errors: $(ECO_DESIGN)
	python3 scripts/triple_errors.py $(ECO_SRC)/tb/penpont_tb_pkg.sv '$(ECO_DIR)/seeds/*.log'

# A release's bench on the sources without the RTL patch of its own set, outside CI. The runs that hold the
# set's checks must fail there, the reason for the release, and they go on past the first failure. $(1) variable
# prefix, $(2) copy, $(3) set; $(1)_UNMENDED_RUNS names the runs, separated by commas, and $(1)_UNMENDED_OPTIONS
# gives the design description of the sources without the set
RELEASE15_UNMENDED_RUNS = +test=buffer,+test=alert,+test=fence,+test=resets,+test=tap_bist
RELEASE15_UNMENDED_OPTIONS = $(METAL_OPTIONS)
RELEASE16_UNMENDED_RUNS = +test=buffer
RELEASE16_UNMENDED_OPTIONS = $(RELEASE15_OPTIONS)

define unmended_bench
$(1)_UNMENDED_DIR = $$(BUILD)/$(2)-unmended
$(1)_UNMENDED_PATCHES = $$(filter-out $(3)/%-rtl.patch,$$($(1)_PATCHES))

.PHONY: $(2)-bench-unmended

$(2)-bench-unmended: deps
	rm -rf $$($(1)_UNMENDED_DIR)
	mkdir -p $$($(1)_UNMENDED_DIR)/src
	cp -r rtl tb $$($(1)_UNMENDED_DIR)/src/
	for patch in $$($(1)_UNMENDED_PATCHES); do \
	  patch -d $$($(1)_UNMENDED_DIR)/src -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	python3 eco/design.py design.json $$($(1)_UNMENDED_DIR)/src $$($(1)_UNMENDED_DIR)/design.json $$($(1)_UNMENDED_OPTIONS)
	$$(MAKE) --no-print-directory $$($(1)_UNMENDED_DIR)/bench/bench DESIGN_JSON=$$($(1)_UNMENDED_DIR)/design.json \
	  BENCH_DIR=$$($(1)_UNMENDED_DIR)/bench
	@echo '$$($(1)_UNMENDED_RUNS)' | tr ',' '\n' | { failed=0; while read -r words; do \
	  log=$$($(1)_UNMENDED_DIR)/$$$$(echo $$$$words | tr -d '+' | tr ' =' '-_').log; \
	  $$($(1)_UNMENDED_DIR)/bench/bench $$$$words +period_ns=$$(BENCH_PERIOD) +verilator+error+limit+1000000 > $$$$log 2>&1; \
	  last=$$$$(grep -v '^- ' $$$$log | tail -n 1); \
	  echo "$$$$words: $$$$(grep -c 'BENCH FAIL' $$$$log) failure lines, last line '$$$$last' ($$$$log)"; \
	  grep -m 3 'BENCH FAIL' $$$$log || true; \
	  [ "$$$$last" = "BENCH PASS" ] || failed=$$$$((failed + 1)); \
	done; \
	[ $$$$failed -eq $$$$(echo '$$($(1)_UNMENDED_RUNS)' | tr ',' '\n' | wc -l) ] \
	  || { echo "a run passes on the unmended sources"; exit 1; }; }
endef

$(eval $(call unmended_bench,RELEASE15,release15,eco/1.5))
$(eval $(call unmended_bench,RELEASE16,release16,eco/1.6))
