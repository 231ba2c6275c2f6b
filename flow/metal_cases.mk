# The [frozen] table of release 1.4 tried on edited copies of the ECO's final DEF. Each case names on its
# first line the item that must fail, and the sign-off must end in SIGNOFF FAIL on its frozen check alone.
METAL_FROZEN_CASES_DIR = $(METAL_DIR)/frozen-cases
METAL_FROZEN_CASES = tests/cases/frozen_stripe_moved.py tests/cases/frozen_spare_moved.py

.PHONY: metal-frozen-cases

# The frozen check reads the DEF only, and the GDS is linked because [files] names one under $final.
metal-frozen-cases: $(METAL_FINAL_DIR)/$(TOP).def $(METAL_FINAL_DIR)/spares.txt
	@for input in $(METAL_FROZEN_CASES); do \
	  folder=$(METAL_FROZEN_CASES_DIR)/$$(basename $$input .py); \
	  reason=$$(sed -n '1s/^# fails with: //p' $$input); \
	  rm -rf $$folder; mkdir -p $$folder/final; \
	  python3 $$input $(METAL_FINAL_DIR)/$(TOP).def $$folder/final/$(TOP).def $(METAL_FINAL_DIR)/spares.txt || exit 1; \
	  ln -s $(CURDIR)/$(METAL_FINAL_DIR)/$(TOP).gds $$folder/final/$(TOP).gds; \
	  signoff run $(METAL_CONFIG) -D final=$$folder/final --only frozen --out $$folder/signoff -j $(SIGNOFF_JOBS) \
	    > $$folder/signoff.log 2>&1; status=$$?; \
	  grep -E '^ +fail ' $$folder/signoff.log; \
	  if [ -n "$$reason" ] && [ $$status -eq 1 ] && tail -n 1 $$folder/signoff.log | grep -q '^SIGNOFF FAIL ' \
	    && grep -q '^FAIL  frozen ' $$folder/signoff.log && grep -qE "^ +fail $$reason: " $$folder/signoff.log; then \
	    echo "frozen check fails on $$input as it must"; \
	  else \
	    echo "frozen check did not fail on $$input with '$$reason' (exit $$status)"; cat $$folder/signoff.log; exit 1; \
	  fi; \
	done
