BUILD ?= ../build/model
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
MODELS = messages pipeline messages-wide pipeline-wide
LIMIT = 300

# a third history entry and a second re-issue, so several lines wait at once
WIDE = -e 's/^  HISTORY_DEPTH: 2;/  HISTORY_DEPTH: 3;/' \
       -e 's/^  REISSUE_LIMIT: 1;/  REISSUE_LIMIT: 2;/'

# the message model at that size runs past the time limit unless cut down
MESSAGES_WIDE = $(WIDE) \
       -e 's/^  LINE_COUNT: 2;/  LINE_COUNT: 1;/' \
       -e 's/^  COUNT_FENCE: true;/  COUNT_FENCE: false;/' \
       -e 's/^  ROW_COMMANDS: true;/  ROW_COMMANDS: false;/' \
       -e 's/^  WORD_FAULTS: true;/  WORD_FAULTS: false;/'

.PHONY: all check-tools counterexample $(MODELS)

all: $(MODELS)

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)

$(BUILD)/messages.m $(BUILD)/pipeline.m: $(BUILD)/%.m: %.m | check-tools
	cp $< $@

$(BUILD)/messages-wide.m: messages.m | check-tools
	sed $(MESSAGES_WIDE) $< > $@
	@grep -q '^  WORD_FAULTS: false;' $@ || { echo "$@: sizes not set"; exit 1; }

$(BUILD)/pipeline-wide.m: pipeline.m | check-tools
	sed $(WIDE) $< > $@
	@grep -q '^  REISSUE_LIMIT: 2;' $@ || { echo "$@: sizes not set"; exit 1; }

# a run passes only on the verifier's own pass line after a nonzero state count
$(MODELS): %: $(BUILD)/%.m
	$(RUMUR) --quiet $< --output $(BUILD)/$@.c
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || true
	@sed -n '/^Status/,$$p' $(BUILD)/$@.log | grep -v '^$$'
	@grep -q 'No error found' $(BUILD)/$@.log || { echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; }
	@grep -Eq '^[[:space:]]*[1-9][0-9]* states,' $(BUILD)/$@.log || { echo "$@: no state explored"; exit 1; }

# make counterexample MODEL=messages RULE=REPLAY_ALL_UNRETIRED
counterexample: check-tools
	@test -n "$(MODEL)" -a -n "$(RULE)" || { echo "set MODEL and RULE"; exit 1; }
	$(MAKE) --no-print-directory $(BUILD)/$(MODEL).m
	@grep -q '^  $(RULE): true;' $(BUILD)/$(MODEL).m || { echo "$(RULE) is not a rule of $(MODEL)"; exit 1; }
	sed 's/^  $(RULE): true;/  $(RULE): false;/' $(BUILD)/$(MODEL).m > $(BUILD)/$(MODEL)-$(RULE).m
	$(RUMUR) --quiet $(BUILD)/$(MODEL)-$(RULE).m --output $(BUILD)/$(MODEL)-$(RULE).c
	$(CC) $(CFLAGS) -o $(BUILD)/$(MODEL)-$(RULE) $(BUILD)/$(MODEL)-$(RULE).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(MODEL)-$(RULE) > $(BUILD)/$(MODEL)-$(RULE).log 2>&1 || true
	@grep -E -A2 'error trace for|violated' $(BUILD)/$(MODEL)-$(RULE).log || { echo "$(RULE): no counterexample found"; exit 1; }
	@grep '^Rule\|^Startstate' $(BUILD)/$(MODEL)-$(RULE).log
