# orford_txg: make synth, make layout, make signoff; `make ci` is what CI runs

include tools/tools.mk

PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/orford_txg.toml

include tools/equiv.mk

.PHONY: all release check-release synth bench early ci signoff model trace clean

all: layout

# Memory release views, from the installed kit
release: $(BUILD)/release/shapes.txt
$(BUILD)/release/shapes.txt: scripts/memory_release.py
	$(PYTHON) scripts/memory_release.py build $(BUILD)/release

check-release: $(BUILD)/release/shapes.txt $(BUILD)/synth/orford_txg.v
	$(PYTHON) scripts/memory_release.py check $(BUILD)/release $(BUILD)/synth/orford_txg.v
	! $(PYTHON) scripts/memory_release.py check $(BUILD)/release tests/cases/withdrawn_shape.v

# Synthesis
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py rtl)
$(BUILD)/rtl.f: design.json scripts/design_files.py
	mkdir -p $(BUILD)
	$(PYTHON) scripts/design_files.py rtl > $@

synth: $(BUILD)/synth/orford_txg.v
$(BUILD)/synth/orford_txg.v: $(RTL_FILES) $(BUILD)/rtl.f flow/orford_txg.sdc tools/synth.tcl $(BUILD)/release/shapes.txt
	mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) tools/synth.tcl $(BUILD)/synth $(BUILD)/rtl.f $(THREADS) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-9]" $(BUILD)/synth/synth.log | tail -3

-include flow/layout.mk

# Sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

model:
	$(MAKE) -C model

trace:
	scripts/lookup_trace.sh

signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/*
