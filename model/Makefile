# Protocol models (rumur) and the reference model's checks; run from the project root by `make model`

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
LIMIT ?= 300

.PHONY: all reference murphi

all: reference murphi

reference:
	python3 test_model.py

# Each model runs as written and must pass, then once with a fault put in by sed, which it must catch.
murphi: $(BUILD)/north_port.pass $(BUILD)/lookup_pipeline.pass \
        $(BUILD)/north_port_early_flush.caught $(BUILD)/lookup_pipeline_no_flow_rule.caught

$(BUILD)/%.c: murphi/%.m
	mkdir -p $(BUILD)
	$(RUMUR) $< --output $@

$(BUILD)/north_port_early_flush.m: murphi/north_port.m
	mkdir -p $(BUILD)
	sed 's/flushing & expected.count = 0/flushing/' $< > $@
	! cmp -s $< $@

$(BUILD)/lookup_pipeline_no_flow_rule.m: murphi/lookup_pipeline.m
	mkdir -p $(BUILD)
	sed 's/& (!listed(f) | list\[list_count - 1\].flow = f)//' $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $< --output $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	grep "states," $(BUILD)/$*.log
	touch $@

$(BUILD)/%.caught: $(BUILD)/%.bin
	! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -E "failed|error" $(BUILD)/$*.log | head -2
	touch $@
