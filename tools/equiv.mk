# Equivalence of a netlist against the RTL: make equiv EQUIV_NETLIST=... EQUIV_DIR=...
# EQUIV_NETLIST_TOP names the netlist's top module where a hand-off view carries another cell name.
# The checker refuses inputs in its working folder and paths through a link, so it runs in the real
# build folder with its inputs one folder below.

EQUIV_NETLIST ?= $(BUILD)/synth/orford_txg.v
EQUIV_NETLIST_TOP ?= orford_txg
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_RTL ?= $(BUILD)/rtl.f
EQUIV_WALL ?= 1500
EQUIV_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
             $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) \
             $(BUILD)/release/lib/fakeram_256x64.lib $(BUILD)/release/lib/fakeram7_128x64.lib \
             $(BUILD)/release/lib/fakeram7_64x28.lib
SCAN_OUTPUTS = scan_out rng_scan_out

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_RTL) $(BUILD)/release/shapes.txt
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	real=$$(realpath $(EQUIV_DIR)) && \
	$(SYNTH) ref --top orford_txg $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) -o $$real/in/ref.v --findings $$real/in/ref.found $$(cat $(EQUIV_RTL)) \
	  > $$real/ref.log 2>&1 || (tail -20 $$real/ref.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(SCAN_OUTPUTS)
	real=$$(realpath $(EQUIV_DIR)) && libs="$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))',)" && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: orford_txg"; \
	  echo "verilog_design2_top: $(EQUIV_NETLIST_TOP)"; \
	  echo "liberty_files: [$${libs%,}]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, rng_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	} > $$real/job.yaml && cd $$real && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	tail -5 $$real/equiv.log; echo "equivalence exit $$status"; exit $$status

# The same check where the netlist must differ from the RTL. It passes only on the checker's verdict
# of a difference, never on a run that ended without an answer.
.PHONY: equiv-differs
equiv-differs:
	! $(MAKE) equiv
	grep -h "Verdict: NOT-EQUIVALENT" $(EQUIV_DIR)/equiv.log
	@echo "equivalence: the netlist differs from the RTL, as it must"
