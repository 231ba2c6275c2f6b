# The error-log run of release 1.4's bench is one of the sign-off's bench runs on build/metal alone. The other
# copies keep their design descriptions byte for byte. The sign-off takes at most 12 runs, so it takes the place
# of the second random seed, which the random runs at seeds 1 to 200 (make metal-seeds) cover.
METAL_OPTIONS += --drop "+test=random +seed=2" --run +test=errlog

# Release 1.4's bench on release 1.3.1's sources: the 1.4 copy without its RTL patches, outside CI. The error-log
# run must fail there, the reason for the release. The runs go on past the first failure, so that every
# misjudged access is listed.
METAL_FROZEN_DIR = $(BUILD)/metal-frozen
METAL_FROZEN_PATCHES = $(filter-out eco/1.4/%-rtl.patch,$(METAL_PATCHES))
METAL_FROZEN_RUNS = +test=errlog,+test=random +seed=1

.PHONY: metal-bench-frozen

metal-bench-frozen: deps
	rm -rf $(METAL_FROZEN_DIR)
	mkdir -p $(METAL_FROZEN_DIR)/src
	cp -r rtl tb $(METAL_FROZEN_DIR)/src/
	for patch in $(METAL_FROZEN_PATCHES); do \
	  patch -d $(METAL_FROZEN_DIR)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design.py design.json $(METAL_FROZEN_DIR)/src $(METAL_FROZEN_DIR)/design.json $(METAL_OPTIONS)
	$(MAKE) --no-print-directory $(METAL_FROZEN_DIR)/bench/bench DESIGN_JSON=$(METAL_FROZEN_DIR)/design.json \
	  BENCH_DIR=$(METAL_FROZEN_DIR)/bench
	@echo '$(METAL_FROZEN_RUNS)' | tr ',' '\n' | while read -r words; do \
	  log=$(METAL_FROZEN_DIR)/$$(echo $$words | tr -d '+' | tr ' =' '-_').log; \
	  $(METAL_FROZEN_DIR)/bench/bench $$words +period_ns=$(BENCH_PERIOD) +verilator+error+limit+1000000 > $$log 2>&1; \
	  echo "$$words: $$(grep -c 'BENCH FAIL' $$log) failure lines, last line '$$(grep -v '^- ' $$log | tail -n 1)' ($$log)"; \
	  grep -m 3 'BENCH FAIL' $$log || true; \
	done
	@grep -q '^BENCH FAIL$$' $(METAL_FROZEN_DIR)/test_errlog.log \
	  || { echo "the error-log run passes on release 1.3.1's sources"; exit 1; }
