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

include eco/flow.mk
