BUILD ?= ../build/model
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
MODELS = messages pipeline
LIMIT = 300

.PHONY: all check-tools counterexample $(MODELS)

all: $(MODELS)

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)

# a run passes only on the verifier's own pass line
$(MODELS): %: check-tools
	$(RUMUR) --quiet $@.m --output $(BUILD)/$@.c
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || true
	@sed -n '/^Status/,$$p' $(BUILD)/$@.log | grep -v '^$$'
	@grep -q 'No error found' $(BUILD)/$@.log || { echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; }

# make counterexample MODEL=messages RULE=REPLAY_ALL_UNRETIRED
counterexample: check-tools
	@test -n "$(MODEL)" -a -n "$(RULE)" || { echo "set MODEL and RULE"; exit 1; }
	@grep -q '^  $(RULE): true;' $(MODEL).m || { echo "$(RULE) is not a rule of $(MODEL).m"; exit 1; }
	sed 's/^  $(RULE): true;/  $(RULE): false;/' $(MODEL).m > $(BUILD)/$(MODEL)-$(RULE).m
	$(RUMUR) --quiet $(BUILD)/$(MODEL)-$(RULE).m --output $(BUILD)/$(MODEL)-$(RULE).c
	$(CC) $(CFLAGS) -o $(BUILD)/$(MODEL)-$(RULE) $(BUILD)/$(MODEL)-$(RULE).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(MODEL)-$(RULE) > $(BUILD)/$(MODEL)-$(RULE).log 2>&1 || true
	@grep -A2 'error trace for' $(BUILD)/$(MODEL)-$(RULE).log || { echo "$(RULE): no counterexample found"; exit 1; }
	@grep '^Rule\|^Startstate' $(BUILD)/$(MODEL)-$(RULE).log
