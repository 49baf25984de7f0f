# Hand-off views for chip integration, written from one layout folder and checked against its final DEF

# Release 1.1's layout by default. Another folder with the same final files, such as the ECO's, gets
# its hand-off folder beside it: make handoff LAYOUT_DIR=build/eco/pnr writes build/eco/handoff.
LAYOUT_DIR ?= $(PNR_DIR)
HANDOFF := $(dir $(LAYOUT_DIR))handoff
ifeq ($(abspath $(HANDOFF)),$(abspath $(LAYOUT_DIR)))
$(error LAYOUT_DIR $(LAYOUT_DIR) would be its own hand-off folder, which make handoff empties first)
endif
LAYOUT_SPEFS := $(LAYOUT_DIR)/orford_txg.ss.spef $(LAYOUT_DIR)/orford_txg.ff.spef
VIEWS_ENV := PNR_DIR=$(LAYOUT_DIR) SDC_FILE=$(LAYOUT_SDC) RELEASE_DIR=$(BUILD)/release THREADS=$(THREADS) \
	PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS)

# Hand-off constraints for each mode, resolved on the routed block, then the Liberty models from them,
# one corner and one mode a session, so that no corner's delays leak into another
.PHONY: views
VIEW_SDCS := $(LAYOUT_DIR)/orford_txg_func.sdc $(LAYOUT_DIR)/orford_txg_shift.sdc
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,ss ff,$(LAYOUT_DIR)/orford_txg_$(mode)_$(corner).lib))
views: $(LAYOUT_DIR)/orford_txg.lef $(VIEW_SDCS) $(VIEW_LIBS)
$(VIEW_SDCS): $(LAYOUT_DIR)/orford_txg_%.sdc: flow/handoff_sdc.tcl $(SDC_SOURCES) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_SPEFS)
	$(VIEWS_ENV) SIGNOFF_MODE=$* $(PNR_RUN) flow/handoff_sdc.tcl > $(LAYOUT_DIR)/handoff_sdc_$*.log 2>&1 || (tail -30 $(LAYOUT_DIR)/handoff_sdc_$*.log; exit 1)
define view_lib
	$(VIEWS_ENV) SIGNOFF_MODE=$(1) CORNERS=$(2) $(PNR_RUN) flow/views.tcl > $(LAYOUT_DIR)/views_$(1)_$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/views_$(1)_$(2).log; exit 1)
endef
$(filter %_func_ss.lib %_func_ff.lib,$(VIEW_LIBS)): $(LAYOUT_DIR)/orford_txg_func_%.lib: flow/views.tcl $(LAYOUT_DIR)/orford_txg_func.sdc
	$(call view_lib,func,$*)
$(filter %_shift_ss.lib %_shift_ff.lib,$(VIEW_LIBS)): $(LAYOUT_DIR)/orford_txg_shift_%.lib: flow/views.tcl $(LAYOUT_DIR)/orford_txg_shift.sdc
	$(call view_lib,shift,$*)
$(LAYOUT_DIR)/orford_txg.lef: flow/abstract.tcl $(LAYOUT_DIR)/orford_txg_func.sdc
	$(VIEWS_ENV) $(PNR_RUN) flow/abstract.tcl > $(LAYOUT_DIR)/abstract.log 2>&1 || (tail -30 $(LAYOUT_DIR)/abstract.log; exit 1)

HANDOFF_CASES := $(LAYOUT_DIR)/cases
HANDOFF_LIBS := $(addprefix $(HANDOFF)/,$(notdir $(VIEW_LIBS)))
HANDOFF_OTHER := $(addprefix $(HANDOFF)/,orford_txg.gds orford_txg.ss.spef orford_txg.ff.spef orford_txg_func.sdc \
	orford_txg_shift.sdc bank_map.csv)

# $(1) LEF, $(2) Liberty files, $(3) netlist
handoff_check = $(PYTHON) scripts/check_handoff.py --def $(LAYOUT_DIR)/6_final.def --lef $(1) --liberty $(2) \
	--netlist $(3) --other $(HANDOFF_OTHER)

# A copy of one view without the port out_tready, which the check must refuse
define handoff_case
	$(PYTHON) tests/cases/break_view.py $(1) $(2) $(HANDOFF_CASES)/$(notdir $(2)) out_tready
	if $(3) > $(HANDOFF_CASES)/$(1).log; then echo "check_handoff passed the $(1) view without out_tready"; exit 1; fi
	grep FAIL $(HANDOFF_CASES)/$(1).log
endef

# Release 1.1's hand-off finishes its whole layout first. Another folder brings its own final
# database, netlist, parasitics and GDS.
ifeq ($(LAYOUT_DIR),$(PNR_DIR))
handoff: layout
else
handoff: views $(LAYOUT_DIR)/orford_txg.gds
endif
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_CASES)
	cp $(LAYOUT_DIR)/orford_txg.gds $(LAYOUT_DIR)/orford_txg.lef $(VIEW_LIBS) $(VIEW_SDCS) $(LAYOUT_DIR)/orford_txg.v \
		$(LAYOUT_SPEFS) $(HANDOFF)/
	$(PYTHON) scripts/bank_map.py --def $(LAYOUT_DIR)/6_final.def --out $(HANDOFF)/bank_map.csv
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
	mkdir -p $(LAYOUT_DIR)/timing
	for mode in func shift; do for corner in ss ff; do for source in flow handoff; do \
		constraints=$(LAYOUT_SDC); \
		if [ $$source = handoff ]; then constraints=$(LAYOUT_DIR)/orford_txg_$$mode.sdc; fi; \
		name=$${mode}_$${corner}_$$source; \
		$(VIEWS_ENV) CORNERS=$$corner SIGNOFF_MODE=$$mode TIMING_SDC=$$constraints \
			TIMING_WRITTEN=$(LAYOUT_DIR)/timing/$$name.sdc $(PNR_RUN) flow/handoff_timing.tcl \
			> $(LAYOUT_DIR)/timing/$$name.log 2>&1 || (tail -30 $(LAYOUT_DIR)/timing/$$name.log; exit 1); \
		echo "$$name: $$(grep '^worst slack' $(LAYOUT_DIR)/timing/$$name.log | tr '\n' ' ')"; \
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
