# orford_txg: make synth, make layout, make signoff; `make ci` is what CI runs

include tools/tools.mk

PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/orford_txg.toml
SIGNOFF_CONFIG_1250 := signoff/orford_txg_1250.toml
SIGNOFF_CONFIG_COMPACT := signoff/orford_txg_compact.toml
SIGNOFF_CONFIG_COMPACT_1250 := signoff/orford_txg_compact_1250.toml

# Sign-off gates. A run passes only with exit status 0 and one of the listed verdicts in its log, so
# that an unreadable configuration (SIGNOFF ERROR, exit 2), a crash or an empty log fails.
# $(1) log, $(2) verdicts, $(3) exit status
signoff_lines = grep -E "^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF" $(1)
signoff_verdict = { test "$(3)" = 0 && grep -qE "^SIGNOFF ($(2))( |$$)" $(1) && ! grep -qE "^(FAIL|ERROR) " $(1); } || \
	{ echo "$(1): exit status $(3), no verdict $(2)"; false; }

# A run with --only or --early, as $(1) log and $(2) exit status; it must follow the run directly
SIGNOFF_GATE = status=$(2); $(call signoff_lines,$(1)); $(call signoff_verdict,$(1),PASS|PARTIAL,$$status)

# Speed grades: each has one SDC, which sets its core clock and port budgets and reads the common
# constraints. The layout is synthesized and closed at the faster grade, and signed off at both.
GRADE_SDC_1100 := flow/grade_1100.sdc
GRADE_SDC_1250 := flow/grade_1250.sdc
LAYOUT_SDC := $(GRADE_SDC_1250)
SDC_SOURCES := flow/orford_txg.sdc $(GRADE_SDC_1100) $(GRADE_SDC_1250)

include tools/equiv.mk

.PHONY: all release check-release synth bench early ci signoff check-tools model trace xcheck scan-shift handoff clean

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
$(BUILD)/synth/orford_txg.v: $(RTL_FILES) $(BUILD)/rtl.f $(SDC_SOURCES) tools/synth.tcl tools/cell_libraries.tcl $(BUILD)/release/shapes.txt
	mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) tools/synth.tcl $(BUILD)/synth $(BUILD)/rtl.f $(THREADS) $(LAYOUT_SDC) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-9]" $(BUILD)/synth/synth.log | tail -3

-include flow/layout.mk
include flow/unit_trial.mk

# Design file of the 1.25 GHz grade: design.json with clk at 800 ps. The committed copy must equal the
# generator's, which in turn must differ from design.json.
.PHONY: grade-design
grade-design: $(BUILD)/design_1250.json
$(BUILD)/design_1250.json: design.json design_1250.json scripts/grade_design.py
	mkdir -p $(BUILD)
	$(PYTHON) scripts/grade_design.py design.json --period-ns 0.8 --out $@
	cmp $@ design_1250.json || (echo "design_1250.json differs from scripts/grade_design.py's"; exit 1)
	! cmp -s $@ design.json

# Sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

model:
	$(MAKE) -C model

trace:
	scripts/lookup_trace.sh

# Every program that make signoff runs, the Python module of the GDS merge and the kit's platform,
# checked at once so that a missing one stops the run before synthesis rather than hours into it
SIGNOFF_PROGRAMS = signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad klayout verilator rumur $(CC) $(CXX) \
	timeout z3 $(PYTHON)
SIGNOFF_MODULES = klayout.db
check-tools:
	@missing=""; \
	for program in $(SIGNOFF_PROGRAMS); do \
		command -v $$program > /dev/null || missing="$$missing $$program"; \
	done; \
	for module in $(SIGNOFF_MODULES); do \
		$(PYTHON) -c "import $$module" 2> /dev/null || missing="$$missing $(PYTHON):$$module"; \
	done; \
	test -d "$(FLOW_HOME)/platforms/asap7" || missing="$$missing FLOW_HOME/platforms/asap7"; \
	if [ -n "$$missing" ]; then echo "check-tools: missing$$missing (README.md, Building)"; exit 1; fi; \
	echo "check-tools: $(words $(SIGNOFF_PROGRAMS)) programs, $(SIGNOFF_MODULES) and the kit are there"

# Whole sign-off from a clean checkout: both outlines' layouts and hand-off views, built side by
# side, the sign-off command on each outline at each speed grade, with both outlines' chip-top checks
# beside it, then the project's own checks of what the command doesn't measure. The metal-only trials
# are left out, since their patch and edit were derived on release 1.8's layouts (make metal-trials
# and make metal-trial-signoff at that release's commit). .WAIT keeps the tool check first under -j.
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1250) $(SIGNOFF_CONFIG_COMPACT) $(SIGNOFF_CONFIG_COMPACT_1250)
OUTLINES := orford_txg orford_txg_compact

.PHONY: layouts layout-checks
layouts: synth $(BUILD)/release/shapes.txt
	status=0; pids=""; \
	for outline in $(OUTLINES); do \
		{ $(MAKE) layout handoff OUTLINE=$$outline && $(MAKE) handoff-equiv OUTLINE=$$outline; } \
			> $(BUILD)/layout_$$outline.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for outline in $(OUTLINES); do echo "== $$outline"; tail -20 $(BUILD)/layout_$$outline.log; done; \
	exit $$status

# The project's own checks on one outline's layout (OUTLINE)
layout-checks:
	$(MAKE) scan-shift check-spares
	$(PYTHON) scripts/memory_release.py check $(BUILD)/release $(PNR_DIR)/orford_txg_logic.v
	$(PYTHON) scripts/check_vt.py $(PNR_DIR)/orford_txg_logic.v
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/6_final.def --floorplan $(PNR_DIR)/1_floorplan.def --release $(BUILD)/release

signoff: check-tools .WAIT grade-design layouts
	$(MAKE) --no-print-directory chip-tops > $(BUILD)/trials.log 2>&1 & trials=$$!; \
	for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		signoff run $$config > $(BUILD)/signoff_$$name.log 2>&1; \
		echo $$? > $(BUILD)/signoff_$$name.status; \
		$(call signoff_lines,$(BUILD)/signoff_$$name.log); \
	done; \
	wait $$trials; status=$$?; grep -E "^(chip top|timing)" $(BUILD)/trials.log; \
	test $$status -eq 0 || { tail -30 $(BUILD)/trials.log; exit 1; }
	$(MAKE) check-release xcheck trace bench-configs
	for outline in $(OUTLINES); do $(MAKE) layout-checks OUTLINE=$$outline || exit 1; done
	$(MAKE) -C model murphi
	for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		$(call signoff_verdict,$(BUILD)/signoff_$$name.log,PASS|OPEN,$$(cat $(BUILD)/signoff_$$name.status)) || exit 1; \
	done

# Both outlines' views at a chip top
.PHONY: chip-tops
chip-tops:
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory chip-top OUTLINE=$$outline || exit 1; done

clean:
	rm -rf $(BUILD)/*

# Four-state reset check on the RTL, and once with the core reset left out, which it must catch
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(BUILD)/rtl.f
xcheck: $(XCHECK_RTL)
	mkdir -p $(XCHECK_DIR)
	sed 's#^\([^/]\)#$(CURDIR)/\1#' $(XCHECK_RTL) > $(XCHECK_DIR)/files.f
	ls $(CURDIR)/tb/models/*.v | grep -v fakeram_256x64 >> $(XCHECK_DIR)/files.f
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(XCHECK_DIR)/fakeram_256x64.v
	echo $(CURDIR)/$(XCHECK_DIR)/fakeram_256x64.v >> $(XCHECK_DIR)/files.f
	echo $(CURDIR)/tests/reset_xcheck_tb.v >> $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && $(SIM_RUN) -f files.f --top reset_xcheck_tb > rtl.log 2>&1; grep -q "RESET XCHECK PASS" rtl.log || (tail -5 rtl.log; exit 1)
	cd $(XCHECK_DIR) && $(SIM_RUN) -f files.f --top reset_xcheck_tb +skip_core_reset > broken.log 2>&1; grep -q "RESET XCHECK FAIL" broken.log
	@echo "reset check: pass on the RTL, caught with the core reset left out"

# The testbench in each configuration of the cipher, R = 2 or 3 AES units with composite or table
# S-boxes: every run of the design file in the simulator (four-state), each passing with exit status 0
# and BENCH PASS as its last line. Sign-off's bench runs the default configuration alone (R = 2,
# composite), in which the table S-box is not built, and may not override the slice's parameters, so
# each configuration runs on a copy of the top whose UNITS and SBOX defaults are set to its values.
# Then the key run at R = 3 with table S-boxes on a copy whose S-box entry 0x7e is one bit off (0xf2
# for 0xf3), which it must fail.
BENCH_CONFIGS ?= 2,composite 2,table 3,composite 3,table
BENCH_RUNS ?= $(shell $(PYTHON) scripts/design_files.py plusargs)
BENCH_CONFIG_DIR ?= $(BUILD)/bench_configs
BENCH_CONFIG_RTL ?= $(BUILD)/rtl.f
BENCH_FAULT_DIR := $(BUILD)/bench_configs_fault

.PHONY: bench-configs bench-config-runs
bench-configs:
	$(MAKE) --no-print-directory bench-config-runs
	mkdir -p $(BENCH_FAULT_DIR)
	sed "s/8'h7e: out = 8'hf3;/8'h7e: out = 8'hf2;/" rtl/txg_aes_sbox_table.v > $(BENCH_FAULT_DIR)/txg_aes_sbox_table.v
	! cmp -s rtl/txg_aes_sbox_table.v $(BENCH_FAULT_DIR)/txg_aes_sbox_table.v
	sed 's#^rtl/txg_aes_sbox_table\.v$$#$(abspath $(BENCH_FAULT_DIR))/txg_aes_sbox_table.v#' $(BUILD)/rtl.f > $(BENCH_FAULT_DIR)/rtl.f
	grep -qx "$(abspath $(BENCH_FAULT_DIR))/txg_aes_sbox_table.v" $(BENCH_FAULT_DIR)/rtl.f
	! $(MAKE) --no-print-directory bench-config-runs BENCH_CONFIG_RTL=$(BENCH_FAULT_DIR)/rtl.f \
		BENCH_CONFIG_DIR=$(BENCH_FAULT_DIR) BENCH_CONFIGS=3,table BENCH_RUNS=+test=keys
	tail -n 1 $(BENCH_FAULT_DIR)/3_table/keys.log | grep -qx "BENCH FAIL"
	@echo "bench configurations: every run passes in each, and the table S-box with entry 0x7e off is caught"

bench-config-runs: $(BENCH_CONFIG_RTL)
	test -n "$(BENCH_RUNS)"
	grep -qx "rtl/orford_txg.v" $(BENCH_CONFIG_RTL)
	status=0; \
	for config in $(BENCH_CONFIGS); do \
		units=$${config%,*}; sbox=$${config#*,}; dir=$(BENCH_CONFIG_DIR)/$${units}_$$sbox; mkdir -p $$dir; \
		case $$config in 2,composite|2,table|3,composite|3,table) ;; \
			*) echo "bench: $$config is not a configuration of the cipher (R 2 or 3, composite or table)"; exit 1;; esac; \
		sed -e "s/^\(  parameter UNITS *= *\)[0-9]*,$$/\1$$units,/" -e "s/^\(  parameter SBOX *= *\)\"[a-z]*\"$$/\1\"$$sbox\"/" \
			rtl/orford_txg.v > $$dir/orford_txg.v; \
		grep -qx "  parameter UNITS = $$units," $$dir/orford_txg.v && grep -qx "  parameter SBOX  = \"$$sbox\"" $$dir/orford_txg.v \
			|| { echo "bench UNITS=$$units SBOX=$$sbox: the top's defaults were not set"; exit 1; }; \
		{ sed -e 's#^rtl/orford_txg\.v$$#'$$dir'/orford_txg.v#' -e 's#^\([^/]\)#$(CURDIR)/\1#' $(BENCH_CONFIG_RTL); \
			ls $(CURDIR)/tb/models/*.v; echo +incdir+$(CURDIR)/tb; \
			$(PYTHON) scripts/design_files.py bench | sed 's#^#$(CURDIR)/#'; } > $$dir/files.f; \
		for run in $(BENCH_RUNS); do \
			log=$$dir/$${run#+test=}.log; \
			timeout 600 $(SIM_RUN) -f $$dir/files.f --top orford_txg_tb $$run > $$log 2>&1; rc=$$?; \
			if test $$rc -eq 0 && tail -n 1 $$log | grep -qx "BENCH PASS"; then verdict=pass; \
			else verdict="FAIL (exit status $$rc)"; status=1; fi; \
			echo "bench UNITS=$$units SBOX=$$sbox $$run: $$verdict; $$(grep -h -E '^(FIGURE|checks failed)' $$log | tr '\n' ' ')"; \
		done; \
	done; \
	exit $$status

# Scan shift through every chain of the routed netlist, then once with a chain cut, which it must catch.
# The layout drives each macro's clock with a larger clock gate, which behaves as the one in the RTL.
SCAN_DIR ?= $(LAYOUT_BUILD)/scan
SCAN_NETLIST ?= $(PNR_DIR)/orford_txg_logic.v
SCAN_LOG ?= $(PNR_DIR)/4_cts.log
$(BUILD)/cells/cells.v: tools/cell_models.tcl
	mkdir -p $(BUILD)/cells
	$(SYNTH) tools/cell_models.tcl $@ > $(BUILD)/cells/log 2>&1 || (tail -5 $(BUILD)/cells/log; exit 1)

scan-shift: $(BUILD)/cells/cells.v $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(SCAN_DIR)/fakeram_256x64.v
	sed 's/ICGx1_ASAP7_75t_L/ICGx4_ASAP7_75t_L/' tb/models/ICGx1_ASAP7_75t_L.v > $(SCAN_DIR)/ICGx4_ASAP7_75t_L.v
	printf "%s\n" $(abspath $(BUILD)/cells/cells.v) $(filter-out %/fakeram_256x64.v,$(wildcard $(CURDIR)/tb/models/*.v)) \
		$(abspath $(SCAN_DIR)/fakeram_256x64.v) $(abspath $(SCAN_DIR)/ICGx4_ASAP7_75t_L.v) $(abspath $(SCAN_NETLIST)) \
		$(CURDIR)/tests/scan_shift_tb.v > $(SCAN_DIR)/files.f
	lengths=$$(grep "scan: core chains" $(SCAN_LOG) | tail -1 | \
		awk '{for (i = 4; i <= 11; i++) printf "+chain%d=%s ", i - 4, $$i; print "+ring_chain=" $$NF}') && \
	test -n "$$lengths" && echo "$$lengths" > $(SCAN_DIR)/lengths && \
	(cd $(SCAN_DIR) && $(SIM_RUN) -f files.f --top scan_shift_tb $$lengths > shift.log 2>&1); \
	grep -E "^chain|SCAN SHIFT" $(SCAN_DIR)/shift.log; grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/shift.log
	awk 'BEGIN { done = 0 } { if (!done && $$0 ~ /\.SI\(/) { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } print }' \
		$(SCAN_NETLIST) > $(SCAN_DIR)/cut.v
	sed 's#$(abspath $(SCAN_NETLIST))#$(abspath $(SCAN_DIR)/cut.v)#' $(SCAN_DIR)/files.f > $(SCAN_DIR)/cut.f
	(cd $(SCAN_DIR) && $(SIM_RUN) -f cut.f --top scan_shift_tb $$(cat lengths) > cut.log 2>&1); grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/cut.log
	@echo "scan shift: every chain passes, and a cut chain is caught"

# CI: sign-off's source checks, the project's own checks, the flow through placement, equivalence of
# the placed netlist, and sign-off's early run on the placed design
ci:
	mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci > $(BUILD)/signoff_ci.log 2>&1; \
		$(call SIGNOFF_GATE,$(BUILD)/signoff_ci.log,$$?)
	$(MAKE) -C model reference
	$(MAKE) grade-design
	$(MAKE) xcheck trace bench-configs
	$(MAKE) synth check-release
	$(MAKE) place
	$(PYTHON) scripts/check_place_log.py $(BUILD)/pnr/3_place.log $(BUILD)/pnr/reports/check_setup.rpt
	! $(PYTHON) scripts/check_place_log.py tests/cases/place_unmatched.log tests/cases/check_setup_unconstrained.rpt
	$(MAKE) check-floorplan
	$(MAKE) check-spares SPARES_DEF=$(BUILD)/pnr/3_place.def
	$(PYTHON) scripts/check_vt.py $(BUILD)/pnr/3_place_logic.v
	! $(PYTHON) scripts/check_vt.py tests/cases/slvt_heavy.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/pnr/3_place_logic.v EQUIV_DIR=$(BUILD)/equiv_place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff_early > $(BUILD)/signoff_early.log 2>&1; \
		$(call SIGNOFF_GATE,$(BUILD)/signoff_early.log,$$?)
	signoff run $(SIGNOFF_CONFIG_1250) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff_early_1250 \
		> $(BUILD)/signoff_early_1250.log 2>&1; \
		$(call SIGNOFF_GATE,$(BUILD)/signoff_early_1250.log,$$?)
	for config in $(SIGNOFF_CONFIG_COMPACT) $(SIGNOFF_CONFIG_COMPACT_1250); do \
		name=$$(basename $$config .toml); \
		signoff run $$config --only lock,design --out $(BUILD)/signoff_ci_$$name > $(BUILD)/signoff_ci_$$name.log 2>&1; \
		$(call SIGNOFF_GATE,$(BUILD)/signoff_ci_$$name.log,$$?) || exit 1; \
	done
	$(MAKE) check-floorplan OUTLINE=orford_txg_compact
	$(MAKE) check-spares OUTLINE=orford_txg_compact SPARES_DEF=$(BUILD)/compact/pnr/3_place.def
	@echo "CI PASS"

# Hand-off views for chip integration
include flow/handoff.mk

# Both slices of one outline at a chip top
include flow/chip_top.mk

# Metal-only revisions of the layout
include flow/revision.mk
include flow/metal_map.mk

# A metal-only revision: the edit on the base's final layout, its new wires on M2 to M4, its picture
# and its hand-off views; the LEF must equal the base's
METAL_EDIT := $(METAL_DIR)/metal_edit.tcl
include flow/metal_eco.mk

.PHONY: revision metal-checks revision-checks
revision: metal $(METAL_PNR)/orford_txg.png
	$(MAKE) handoff LAYOUT_DIR=$(METAL_PNR)
	cmp $(METAL_PNR)/orford_txg.lef $(METAL_BASE)/orford_txg.lef

$(METAL_PNR)/orford_txg.png: flow/picture.tcl $(METAL_PNR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_PNR)/6_final.def PICTURE_FILE=$(abspath $@) \
		PICTURE_NETS=$(METAL_PNR)/metal_touched.txt \
		RELEASE_DIR=$(BUILD)/release openroad -gui -no_init flow/picture.tcl > $(METAL_PNR)/picture.log 2>&1

# Floorplan check of $(1), with its result in $(2).log and its failures in $(2).fail
define floorplan_failures
	$(PYTHON) scripts/check_floorplan.py $(1) --floorplan $(METAL_BASE)/1_floorplan.def --release $(BUILD)/release \
		> $(2).log || true
	grep "^check_floorplan:" $(2).log
	grep "^FAIL" $(2).log > $(2).fail || true
endef

# The project's own checks on the revised layout: memory shapes, scan shift through every chain (the
# chains are the base's), SLVT share, floorplan, and the spares, of which the used ones are listed.
# The spare check must still fail with an island of the revision taken out.
#
# A metal-only revision keeps its base's floorplan, so it must fail the floorplan check on exactly
# what the base fails. A base laid out before a change of the plan fails on that change, and those
# failures are printed. With a macro of the revision moved, the two must differ.
metal-checks: metal
	$(PYTHON) scripts/memory_release.py check $(BUILD)/release $(METAL_DIR)/synth/orford_txg.v
	$(PYTHON) scripts/memory_release.py check $(BUILD)/release $(METAL_PNR)/orford_txg_logic.v
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_PNR)/orford_txg_logic.v SCAN_LOG=$(METAL_BASE)/4_cts.log \
		SCAN_DIR=$(METAL_DIR)/scan
	$(PYTHON) scripts/check_vt.py $(METAL_PNR)/orford_txg_logic.v
	mkdir -p $(METAL_DIR)/floorplan
	$(call floorplan_failures,$(METAL_BASE)/6_final.def,$(METAL_DIR)/floorplan/base)
	$(call floorplan_failures,$(METAL_PNR)/6_final.def,$(METAL_DIR)/floorplan/revision)
	$(PYTHON) tests/cases/break_floorplan.py macro_shifted $(METAL_PNR)/6_final.def $(METAL_DIR)/floorplan/shifted.def
	$(call floorplan_failures,$(METAL_DIR)/floorplan/shifted.def,$(METAL_DIR)/floorplan/shifted)
	sed 's/^/base: /' $(METAL_DIR)/floorplan/base.fail
	cmp $(METAL_DIR)/floorplan/base.fail $(METAL_DIR)/floorplan/revision.fail || \
		(echo "the revision fails the floorplan check where its base does not"; exit 1)
	diff $(METAL_DIR)/floorplan/base.fail $(METAL_DIR)/floorplan/shifted.fail | sed -n 's/^> /moved macro: /p' | grep .
	$(PYTHON) scripts/check_spares.py --used $(METAL_PNR)/6_final.def
	mkdir -p $(METAL_DIR)/cases
	$(PYTHON) tests/cases/break_spares.py island_removed $(METAL_PNR)/6_final.def $(METAL_DIR)/cases/spares_island_removed.def
	! $(PYTHON) scripts/check_spares.py --used $(METAL_DIR)/cases/spares_island_removed.def \
		> $(METAL_DIR)/cases/spares_island_removed.log
	grep FAIL $(METAL_DIR)/cases/spares_island_removed.log | head -3

# The revision's checks: those of the layout, and the four-state reset check on the patched RTL
revision-checks: revision metal-checks $(METAL_SRC)/rtl.applied
	$(MAKE) xcheck XCHECK_RTL=$(METAL_DIR)/rtl.f XCHECK_DIR=$(METAL_DIR)/xcheck
