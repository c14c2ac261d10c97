BUILD ?= $(CURDIR)/../build/model
THREADS ?= 2
RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS)
CFLAGS = -O2 -mcx16
TIME_LIMIT = 300

CONFIGS = gim_msg gim_order gim_order_one_slot gim_order_four_tags
MUTANTS = gim_msg_free_at_release gim_order_count_at_enqueue gim_order_link_released gim_order_stale_last \
          gim_order_one_slot_no_mask gim_order_one_slot_follow_unknown gim_order_three_slots_trade_lost

.PHONY: all mutants clean
.SECONDARY:

all: $(CONFIGS:%=$(BUILD)/%.pass)

mutants: $(MUTANTS:%=$(BUILD)/%.fail)

$(BUILD)/gim_msg.m: gim_msg.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/gim_order.m: gim_order.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/gim_order_one_slot.m: gim_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  NUM_SLOT: 2;/  NUM_SLOT: 1;/' -e 's/^  NUM_TAG: 3;/  NUM_TAG: 4;/' $< > $@
	grep -q '^  NUM_SLOT: 1;' $@
	grep -q '^  NUM_TAG: 4;' $@

$(BUILD)/gim_order_four_tags.m: gim_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  NUM_TAG: 3;/  NUM_TAG: 4;/' -e 's/^  REQUEST_LIMIT: 0;/  REQUEST_LIMIT: 4;/' $< > $@
	grep -q '^  NUM_TAG: 4;' $@
	grep -q '^  REQUEST_LIMIT: 4;' $@

$(BUILD)/gim_msg_free_at_release.m: gim_msg.m
	mkdir -p $(BUILD)
	sed 's/^  FREE_AT_RELEASE: false;/  FREE_AT_RELEASE: true;/' $< > $@
	grep -q '^  FREE_AT_RELEASE: true;' $@

$(BUILD)/gim_order_count_at_enqueue.m: gim_order.m
	mkdir -p $(BUILD)
	sed 's/^  MUTANT: 0;/  MUTANT: 1;/' $< > $@
	grep -q '^  MUTANT: 1;' $@

$(BUILD)/gim_order_link_released.m: gim_order.m
	mkdir -p $(BUILD)
	sed 's/^  MUTANT: 0;/  MUTANT: 2;/' $< > $@
	grep -q '^  MUTANT: 2;' $@

$(BUILD)/gim_order_stale_last.m: gim_order.m
	mkdir -p $(BUILD)
	sed 's/^  MUTANT: 0;/  MUTANT: 3;/' $< > $@
	grep -q '^  MUTANT: 3;' $@

$(BUILD)/gim_order_one_slot_no_mask.m: gim_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  NUM_SLOT: 2;/  NUM_SLOT: 1;/' -e 's/^  NUM_TAG: 3;/  NUM_TAG: 4;/' \
	    -e 's/^  SPARE_MASK: true;/  SPARE_MASK: false;/' $< > $@
	grep -q '^  NUM_TAG: 4;' $@
	grep -q '^  SPARE_MASK: false;' $@

$(BUILD)/gim_order_one_slot_follow_unknown.m: gim_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  NUM_SLOT: 2;/  NUM_SLOT: 1;/' -e 's/^  NUM_TAG: 3;/  NUM_TAG: 4;/' \
	    -e 's/^  MUTANT: 0;/  MUTANT: 4;/' $< > $@
	grep -q '^  NUM_TAG: 4;' $@
	grep -q '^  MUTANT: 4;' $@

# the smallest size with a trade, which the design model does not finish
# inside the time limit
$(BUILD)/gim_order_three_slots_trade_lost.m: gim_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  NUM_SRC: 2;/  NUM_SRC: 3;/' -e 's/^  NUM_SLOT: 2;/  NUM_SLOT: 3;/' -e 's/^  NUM_TAG: 3;/  NUM_TAG: 5;/' \
	    -e 's/^  REQUEST_LIMIT: 0;/  REQUEST_LIMIT: 5;/' -e 's/^  MUTANT: 0;/  MUTANT: 7;/' $< > $@
	grep -q '^  NUM_SRC: 3;' $@
	grep -q '^  NUM_SLOT: 3;' $@
	grep -q '^  NUM_TAG: 5;' $@
	grep -q '^  REQUEST_LIMIT: 5;' $@
	grep -q '^  MUTANT: 7;' $@

# left out of MUTANTS, because no run reaches two kept picks with a successor
$(BUILD)/gim_order_four_tags_order_tags_only.m: gim_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  NUM_TAG: 3;/  NUM_TAG: 4;/' -e 's/^  MUTANT: 0;/  MUTANT: 5;/' $< > $@
	grep -q '^  NUM_TAG: 4;' $@
	grep -q '^  MUTANT: 5;' $@

# left out of MUTANTS, because only the size of the trade variant reaches a
# pick kept beside the walker
$(BUILD)/gim_order_four_tags_keep_twice.m: gim_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  NUM_TAG: 3;/  NUM_TAG: 4;/' -e 's/^  MUTANT: 0;/  MUTANT: 6;/' $< > $@
	grep -q '^  NUM_TAG: 4;' $@
	grep -q '^  MUTANT: 6;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model that does not finish inside the time limit fails
$(BUILD)/%.pass: $(BUILD)/%.run
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'rules fired in' $(BUILD)/$*.log
	touch $@

# a known-bad variant passes this target only when the verifier finds its error
$(BUILD)/%.fail: $(BUILD)/%.run
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log; test $$? -eq 1
	grep -A2 'error trace for' $(BUILD)/$*.log | tail -1
	touch $@

clean:
	rm -rf $(BUILD)
