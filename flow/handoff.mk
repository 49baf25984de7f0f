# Hand-off views for chip integration, checked against the final DEF

HANDOFF := $(BUILD)/handoff
HANDOFF_CASES := $(PNR_DIR)/cases
HANDOFF_LIBS := $(addprefix $(HANDOFF)/,$(notdir $(VIEW_LIBS)))
HANDOFF_OTHER := $(addprefix $(HANDOFF)/,orford_txg.gds orford_txg.ss.spef orford_txg.ff.spef orford_txg_func.sdc \
	orford_txg_shift.sdc bank_map.csv)

# $(1) LEF, $(2) Liberty files, $(3) netlist
handoff_check = $(PYTHON) scripts/check_handoff.py --def $(PNR_DIR)/6_final.def --lef $(1) --liberty $(2) \
	--netlist $(3) --other $(HANDOFF_OTHER)

# A copy of one view without the port out_tready, which the check must refuse
define handoff_case
	$(PYTHON) tests/cases/break_view.py $(1) $(2) $(HANDOFF_CASES)/$(notdir $(2)) out_tready
	if $(3) > $(HANDOFF_CASES)/$(1).log; then echo "check_handoff passed the $(1) view without out_tready"; exit 1; fi
	grep FAIL $(HANDOFF_CASES)/$(1).log
endef

handoff: layout
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_CASES)
	cp $(PNR_DIR)/orford_txg.gds $(PNR_DIR)/orford_txg.lef $(VIEW_LIBS) $(VIEW_SDCS) $(PNR_DIR)/orford_txg.v \
		$(PNR_DIR)/orford_txg.ss.spef $(PNR_DIR)/orford_txg.ff.spef $(HANDOFF)/
	$(PYTHON) scripts/bank_map.py --def $(PNR_DIR)/6_final.def --out $(HANDOFF)/bank_map.csv
	$(call handoff_check,$(HANDOFF)/orford_txg.lef,$(HANDOFF_LIBS),$(HANDOFF)/orford_txg.v)
	$(call handoff_case,lef,$(HANDOFF)/orford_txg.lef,\
		$(call handoff_check,$(HANDOFF_CASES)/orford_txg.lef,$(HANDOFF_LIBS),$(HANDOFF)/orford_txg.v))
	$(call handoff_case,liberty,$(HANDOFF)/orford_txg_func_ss.lib,\
		$(call handoff_check,$(HANDOFF)/orford_txg.lef,$(HANDOFF_CASES)/orford_txg_func_ss.lib \
		$(filter-out %_func_ss.lib,$(HANDOFF_LIBS)),$(HANDOFF)/orford_txg.v))
	$(call handoff_case,netlist,$(HANDOFF)/orford_txg.v,\
		$(call handoff_check,$(HANDOFF)/orford_txg.lef,$(HANDOFF_LIBS),$(HANDOFF_CASES)/orford_txg.v))
	ls -l $(HANDOFF)

# Worst slack under the flow's constraints and under each hand-off SDC, one corner a session, and
# the constraints as the timer holds them, for the run record
.PHONY: handoff-timing
handoff-timing: $(VIEW_SDCS)
	mkdir -p $(PNR_DIR)/timing
	for mode in func shift; do for corner in ss ff; do for source in flow handoff; do \
		constraints=flow/orford_txg.sdc; \
		if [ $$source = handoff ]; then constraints=$(PNR_DIR)/orford_txg_$$mode.sdc; fi; \
		name=$${mode}_$${corner}_$$source; \
		$(PNR_ENV) CORNERS=$$corner SIGNOFF_MODE=$$mode TIMING_SDC=$$constraints \
			TIMING_WRITTEN=$(PNR_DIR)/timing/$$name.sdc $(PNR_RUN) flow/handoff_timing.tcl \
			> $(PNR_DIR)/timing/$$name.log 2>&1 || (tail -30 $(PNR_DIR)/timing/$$name.log; exit 1); \
		echo "$$name: $$(grep '^worst slack' $(PNR_DIR)/timing/$$name.log | tr '\n' ' ')"; \
	done; done; done

# Port timing of the hand-off Liberty views against the port budgets, with the SDC's driving cell
# taken from the kit's Liberty at each corner
LIBERTY_PORTS_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
.PHONY: liberty-ports
liberty-ports:
	$(PYTHON) scripts/liberty_ports.py $(HANDOFF)/*_ss.lib $(HANDOFF)/*_ff.lib \
		--sdc $(HANDOFF)/orford_txg_func.sdc $(HANDOFF)/orford_txg_shift.sdc --limits signoff/orford_txg.limits.toml \
		--driver ss=$(LIBERTY_PORTS_KIT)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
		--driver ff=$(LIBERTY_PORTS_KIT)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
		> $(HANDOFF)/liberty_ports.txt; status=$$?; cat $(HANDOFF)/liberty_ports.txt; exit $$status
