BUILD ?= ../../build/model
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck
CC ?= cc
CFLAGS = -O2 -mcx16

passing = messages selector
failing = messages_no_line_index messages_no_ready_drop \
          selector_no_forward selector_any_aged_close selector_no_dir_hold

expect_messages_no_line_index = WR carries the line of another write
expect_messages_no_ready_drop = transferred while ck_core is stopped
expect_selector_no_forward = invariant "hit flag matches open row" failed
expect_selector_any_aged_close = invariant "bounded wait" failed
expect_selector_no_dir_hold = invariant "bounded wait" failed

# each checker already takes THREADS cores
.NOTPARALLEL:

.PHONY: all clean
all: $(passing:%=$(BUILD)/%.pass) $(failing:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# variants with one fix taken out
$(BUILD)/messages_no_line_index.m: messages.m | $(BUILD)
	sed 's/^  LINE_FROM_ENTRY : true;/  LINE_FROM_ENTRY : false;/' $< > $@

$(BUILD)/messages_no_ready_drop.m: messages.m | $(BUILD)
	sed 's/^  READY_DROP : true;/  READY_DROP : false;/' $< > $@

$(BUILD)/selector_no_forward.m: selector.m | $(BUILD)
	sed 's/^  FORWARD_HIT : true;/  FORWARD_HIT : false;/' $< > $@

$(BUILD)/selector_any_aged_close.m: selector.m | $(BUILD)
	sed 's/^  OLDER_HIT_CLOSE : true;/  OLDER_HIT_CLOSE : false;/' $< > $@

$(BUILD)/selector_no_dir_hold.m: selector.m | $(BUILD)
	sed 's/^  DIR_HOLD : 3;/  DIR_HOLD : 0;/' $< > $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.check: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.check
	@echo "run $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: pass, $$(grep -o '[0-9]* states' $(BUILD)/$*.log | tail -n 1), $$seconds s"
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.check
	@echo "run $* (must fail)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$(expect_$*)' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, expected '$(expect_$*)', see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: fails as expected ($(expect_$*)), $$(grep -o '[0-9]* states' $(BUILD)/$*.log | tail -n 1), $$seconds s"
	@touch $@

clean:
	rm -rf $(BUILD)

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.check
