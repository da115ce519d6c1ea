RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuttering --counterexample-trace full
CFLAGS_MODEL = -O2 -mcx16

# Every run must end with no error, except the two pipeline variants with a
# known fault, which must each find their counterexample.
PASSING = messages messages_four_tags messages_shared_slot pipeline
FAILING = pipeline_slot_bypass pipeline_late_free

.PHONY: all check-tools clean
all: check-tools $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASSING) $(FAILING)))

check-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) not found" >&2; exit 1; }

# VARIANTS
$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_four_tags.m: messages.m | $(BUILD)
	sed -e 's/^  TAG_COUNT: 3;/  TAG_COUNT: 4;/' -e 's/^  length_t: 1..2;/  length_t: 2..2;/' $< > $@
	grep -q '^  TAG_COUNT: 4;' $@
	grep -q '^  length_t: 2..2;' $@

$(BUILD)/messages_shared_slot.m: messages.m | $(BUILD)
	sed -e 's/^  SHARED_SLOT: false;/  SHARED_SLOT: true; /' $< > $@
	grep -q '^  SHARED_SLOT: true;' $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_slot_bypass.m: pipeline.m | $(BUILD)
	sed -e 's/^  ROW_BYPASS: true; /  ROW_BYPASS: false;/' $< > $@
	grep -q '^  ROW_BYPASS: false;' $@

$(BUILD)/pipeline_late_free.m: pipeline.m | $(BUILD)
	sed -e 's/^  FREE_CLOSES: true; /  FREE_CLOSES: false;/' $< > $@
	grep -q '^  FREE_CLOSES: false;' $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m | check-tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# RUNS
$(addprefix $(BUILD)/,$(addsuffix .pass,$(PASSING))): $(BUILD)/%.pass: $(BUILD)/%.run
	@rm -f $@
	@echo "model: $* running"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'cover|states,|error' $(BUILD)/$*.log | grep -v 'hit [0-9]* times' ; \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL (over $(TIME_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model: $* FAIL (see $(BUILD)/$*.log)"; exit 1; fi; \
	echo "model: $* PASS in $$((end - start)) s"
	@touch $@

$(BUILD)/pipeline_slot_bypass.pass: EXPECTED = invariant "one head per slot" failed
$(BUILD)/pipeline_late_free.pass: EXPECTED = link behind a tag freed at this edge
$(addprefix $(BUILD)/,$(addsuffix .pass,$(FAILING))): $(BUILD)/%.pass: $(BUILD)/%.run
	@rm -f $@
	@echo "model: $* running, a counterexample is expected"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL (over $(TIME_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF '$(EXPECTED)' $(BUILD)/$*.log; then \
	  echo "model: $* FAIL (expected counterexample not found)"; exit 1; fi; \
	echo "model: $* PASS (counterexample found as expected)"
	@touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
