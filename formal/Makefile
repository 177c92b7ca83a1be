MODELS := btags foldpipe foldpipe_replay
SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(SOURCE)/../build/formal)

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

# a model passes only when its verifier ends with no error within the time limit
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "states,|cover" $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: $(SOURCE)/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

# two slots and a three-word queue, so that replay passes spill
$(BUILD)/foldpipe_replay.m: $(SOURCE)/foldpipe.m
	mkdir -p $(BUILD)
	sed -e 's/^  SLOTS: 4;/  SLOTS: 2;/' \
	    -e 's/^  QUEUE: 1;/  QUEUE: 3;/' \
	    -e 's/^  RETURNS: 1;/  RETURNS: 2;/' \
	    -e 's/^  LATER_ITEMS: 1;/  LATER_ITEMS: 0;/' $< > $@
	grep -q "^  SLOTS: 2;" $@ && grep -q "^  QUEUE: 3;" $@ && grep -q "^  LATER_ITEMS: 0;" $@

clean:
	rm -rf $(BUILD)
