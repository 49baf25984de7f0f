# Metal-only revisions of the released layout. A revision's RTL change is a patch, applied here to
# a copy of rtl/; the copy is synthesized as the base was, the edit is derived from both syntheses
# onto the base's spare cells (flow/metal_map.mk), and the nets it touches are cut and tapped on M4 and
# below, keeping their wiring (flow/metal_eco.mk).
#
# Between revisions the patch is the trial patch, tests/metal_trial.patch, which takes the RTL back to
# release 1.4 (bank 9 bit 34 on a failed fill, and the ID value). make metal-trial runs the whole
# stage with it on each new base, and make metal-trials on both outlines.

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCH ?= tests/metal_trial.patch
METAL_BASE ?= $(PNR_DIR)

.PHONY: metal-src metal-synth metal-trial metal-bench-base dma-sweep

metal-src: $(METAL_SRC)/rtl.applied

$(METAL_SRC)/rtl.applied: $(METAL_PATCH) $(wildcard rtl/*.v)
	rm -rf $(METAL_SRC)/rtl $@
	mkdir -p $(METAL_SRC)
	cp -r rtl $(METAL_SRC)/
	cd $(METAL_SRC) && patch -s -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(METAL_PATCH)
	touch $@

# Synthesis of the patched RTL with the base layout's script, constraints and options
metal-synth: $(METAL_DIR)/synth/orford_txg.v

$(METAL_DIR)/rtl.f: $(METAL_SRC)/rtl.applied design.json scripts/design_files.py
	$(PYTHON) scripts/design_files.py rtl design.json | sed 's#^rtl/#$(METAL_SRC)/rtl/#' > $@

$(METAL_DIR)/synth/orford_txg.v: $(METAL_DIR)/rtl.f $(SDC_SOURCES) tools/synth.tcl tools/cell_libraries.tcl \
		$(BUILD)/release/shapes.txt
	mkdir -p $(METAL_DIR)/synth
	$(SYNTH_RUN) tools/synth.tcl $(METAL_DIR)/synth $(METAL_DIR)/rtl.f $(THREADS) $(LAYOUT_SDC) \
		> $(METAL_DIR)/synth/synth.log 2>&1 || (tail -30 $(METAL_DIR)/synth/synth.log; exit 1)

# Trial of the whole stage on the outline's base: the patched RTL's synthesis, the edit on the base's
# spares, the edited netlist against both RTLs, the guards at the edit's top layer, the routed
# revision with its comparison and its own checks. It works in a folder of its own beside the base
# (build/metal_trial, build/compact/metal_trial), so that a revision in progress is left alone.
METAL_TRIAL_DIR := $(LAYOUT_BUILD)/metal_trial
METAL_TRIAL := --no-print-directory METAL_PATCH=tests/metal_trial.patch METAL_DIR=$(METAL_TRIAL_DIR) \
	METAL_EDIT_COMMITTED=

.PHONY: metal-trials
metal-trial:
	$(MAKE) $(METAL_TRIAL) metal-synth
	$(MAKE) $(METAL_TRIAL) metal-edit
	$(MAKE) $(METAL_TRIAL) metal-map-test
	$(MAKE) $(METAL_TRIAL) metal-guards
	$(MAKE) $(METAL_TRIAL) metal
	$(MAKE) $(METAL_TRIAL) metal-checks
	@echo "metal trial: PASS on $(METAL_BASE), masks up to $(METAL_TOP_LAYER)," \
		"new wires on M2 to $(METAL_ROUTE_LAYER), masks changed: $$(cat $(METAL_TRIAL_DIR)/pnr/metal_masks.txt)"

metal-trials:
	$(MAKE) --no-print-directory metal-trial OUTLINE=orford_txg
	$(MAKE) --no-print-directory metal-trial OUTLINE=orford_txg_compact

# Design files of the patched RTL at both grades, for sign-off
$(METAL_DIR)/design.json $(METAL_DIR)/design_1250.json: $(METAL_DIR)/%.json: %.json $(METAL_SRC)/rtl.applied
	sed 's#"rtl/#"$(METAL_SRC)/rtl/#' $< > $@

# Sign-off of both trials at both grades, in the groups that a metal-only revision can change. The
# bench group is left out, since the locked bench tests the failed fill that the trial takes away.
# Each configuration writes to a folder of its own, so two can run side by side (make -j2).
METAL_TRIAL_CONFIGS := orford_txg_trial orford_txg_trial_1250 orford_txg_compact_trial orford_txg_compact_trial_1250
METAL_TRIAL_GROUPS := frozen,routing,drc,lvs,equiv,timing

.PHONY: metal-trial-signoff $(addprefix signoff-,$(METAL_TRIAL_CONFIGS))
metal-trial-signoff: $(addprefix signoff-,$(METAL_TRIAL_CONFIGS))
	@for name in $(METAL_TRIAL_CONFIGS); do \
		echo "$$name: $$(tail -1 $(BUILD)/so_$$name.log)"; \
	done

# The [frozen] layers of each configuration must be every layer above the revision's top layer
$(addprefix signoff-,$(METAL_TRIAL_CONFIGS)): signoff-%:
	$(MAKE) --no-print-directory $(if $(findstring compact,$*),$(BUILD)/compact,$(BUILD))/metal_trial/$(if $(findstring 1250,$*),design_1250,design).json \
		METAL_DIR=$(if $(findstring compact,$*),$(BUILD)/compact,$(BUILD))/metal_trial
	$(PYTHON) scripts/frozen_layers.py signoff/$*.toml $(METAL_TOP_LAYER)
	signoff run signoff/$*.toml --only $(METAL_TRIAL_GROUPS) --out $(BUILD)/so_$* > $(BUILD)/so_$*.log 2>&1; \
		$(call SIGNOFF_GATE,$(BUILD)/so_$*.log,$$?)

# The bench's cases of the fill errors on the trial patch's RTL, which is release 1.4's: both must
# fail there
METAL_NEW_TESTS := refill fill_errors
METAL_BASE_DIR := $(METAL_DIR)/bench_base

metal-bench-base: $(METAL_SRC)/rtl.applied $(METAL_DIR)/rtl.f
	mkdir -p $(METAL_BASE_DIR)
	sed 's#^#$(CURDIR)/#' $(METAL_DIR)/rtl.f > $(METAL_BASE_DIR)/files.f
	printf "%s\n" $(abspath $(wildcard tb/models/*.v)) $(abspath tb/orford_txg_tb.sv) >> $(METAL_BASE_DIR)/files.f
	@status=0; \
	for test in $(METAL_NEW_TESTS); do \
		log=$(METAL_BASE_DIR)/$$test.log; \
		(cd $(METAL_BASE_DIR) && $(SIM_RUN) -f files.f -I $(abspath tb) --top orford_txg_tb \
			+test=$$test) > $$log 2>&1; \
		echo "+test=$$test on $(METAL_PATCH)'s RTL:"; \
		grep -E "^(fill error on beat|errored write-back answer|checks failed|BENCH)" $$log; \
		grep -q "^BENCH FAIL" $$log || { echo "+test=$$test does not fail on $(METAL_PATCH)'s RTL"; status=1; }; \
	done; \
	exit $$status

# Workload at several DMA latencies in cycles (+dma_latency), at both grades. Every point takes the
# worst window of the run, which must meet the goal.
SWEEP_DIR := $(BUILD)/dma_sweep
SWEEP_LATENCIES ?= 400 800 1100 1250 1400 1600
SWEEP_PERIODS ?= 0.909 0.8
SWEEP_GOAL ?= 7.0

dma-sweep: $(RTL_FILES) tb/orford_txg_tb.sv tb/txg_tb_models.svh tb/txg_tb_ref.svh
	mkdir -p $(SWEEP_DIR)
	printf "%s\n" $(abspath $(RTL_FILES)) $(abspath $(wildcard tb/models/*.v)) \
		$(abspath tb/orford_txg_tb.sv) > $(SWEEP_DIR)/files.f
	@status=0; \
	for period in $(SWEEP_PERIODS); do \
		for latency in $(SWEEP_LATENCIES); do \
			log=$(SWEEP_DIR)/workload_$${period}_$${latency}.log; \
			(cd $(SWEEP_DIR) && $(SIM_RUN) -f files.f -I $(abspath tb) --top orford_txg_tb +test=workload \
				+period_ns=$$period +dma_latency=$$latency) > $$log 2>&1; \
			figure=$$(awk '/^FIGURE cycles_per_block/ { print $$3 }' $$log); \
			if [ -z "$$figure" ]; then \
				echo "period $$period ns, DMA latency $$latency cycles: no figure ($$log)"; status=1; \
			elif awk -v figure=$$figure -v goal=$(SWEEP_GOAL) 'BEGIN { exit !(figure > goal) }'; then \
				echo "period $$period ns, DMA latency $$latency cycles: $$figure cycles a block, over $(SWEEP_GOAL)"; status=1; \
			elif ! grep -q "^BENCH PASS" $$log; then \
				echo "period $$period ns, DMA latency $$latency cycles: $$figure cycles a block, bench failed ($$log)"; status=1; \
			else \
				echo "period $$period ns, DMA latency $$latency cycles: $$figure cycles a block"; \
			fi; \
		done; \
	done; \
	exit $$status
