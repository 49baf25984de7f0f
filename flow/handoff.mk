# Hand-off views for chip integration, written from one layout folder and checked against its final DEF

# The layout's own folder by default. Another folder with the same final files, such as a copy of a
# released layout, gets its hand-off folder beside it: make handoff LAYOUT_DIR=DIR/pnr writes DIR/handoff.
LAYOUT_DIR ?= $(PNR_DIR)
HANDOFF := $(dir $(LAYOUT_DIR))handoff
ifeq ($(abspath $(HANDOFF)),$(abspath $(LAYOUT_DIR)))
$(error LAYOUT_DIR $(LAYOUT_DIR) would be its own hand-off folder, which make handoff empties first)
endif
LAYOUT_SPEFS := $(LAYOUT_DIR)/orford_txg.ss.spef $(LAYOUT_DIR)/orford_txg.ff.spef
VIEWS_ENV := PNR_DIR=$(LAYOUT_DIR) RELEASE_DIR=$(BUILD)/release THREADS=$(THREADS) PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS)

# Hand-off constraints for each speed grade and mode, resolved on the routed block. The Liberty
# models and the LEF come once, from the layout grade's constraints, because no arc or pin of
# theirs depends on the period: one corner and one mode a session, so that no corner's delays leak
# into another.
.PHONY: views
GRADES := 1100 1250
LAYOUT_GRADE := $(patsubst flow/grade_%.sdc,%,$(LAYOUT_SDC))
ifeq ($(filter $(LAYOUT_GRADE),$(GRADES)),)
$(error LAYOUT_SDC $(LAYOUT_SDC) is not the SDC of a speed grade in $(GRADES))
endif
VIEW_SDCS := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(LAYOUT_DIR)/orford_txg_$(grade)_$(mode).sdc))
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,ss ff,$(LAYOUT_DIR)/orford_txg_$(mode)_$(corner).lib))
views: $(LAYOUT_DIR)/orford_txg.lef $(VIEW_SDCS) $(VIEW_LIBS)

# The stem is GRADE_MODE
$(VIEW_SDCS): $(LAYOUT_DIR)/orford_txg_%.sdc: flow/handoff_sdc.tcl $(SDC_SOURCES) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_SPEFS)
	$(VIEWS_ENV) SDC_FILE=$(GRADE_SDC_$(word 1,$(subst _, ,$*))) SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$@ \
		$(PNR_RUN) flow/handoff_sdc.tcl > $(LAYOUT_DIR)/handoff_sdc_$*.log 2>&1 || (tail -30 $(LAYOUT_DIR)/handoff_sdc_$*.log; exit 1)

LAYOUT_GRADE_SDC = $(LAYOUT_DIR)/orford_txg_$(LAYOUT_GRADE)_$(1).sdc
define view_lib
	$(VIEWS_ENV) SDC_FILE=$(LAYOUT_SDC) HANDOFF_SDC=$(call LAYOUT_GRADE_SDC,$(1)) SIGNOFF_MODE=$(1) CORNERS=$(2) \
		$(PNR_RUN) flow/views.tcl > $(LAYOUT_DIR)/views_$(1)_$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/views_$(1)_$(2).log; exit 1)
endef
$(filter %_func_ss.lib %_func_ff.lib,$(VIEW_LIBS)): $(LAYOUT_DIR)/orford_txg_func_%.lib: flow/views.tcl $(call LAYOUT_GRADE_SDC,func)
	$(call view_lib,func,$*)
$(filter %_shift_ss.lib %_shift_ff.lib,$(VIEW_LIBS)): $(LAYOUT_DIR)/orford_txg_shift_%.lib: flow/views.tcl $(call LAYOUT_GRADE_SDC,shift)
	$(call view_lib,shift,$*)
$(LAYOUT_DIR)/orford_txg.lef: flow/abstract.tcl $(call LAYOUT_GRADE_SDC,func)
	$(VIEWS_ENV) SDC_FILE=$(LAYOUT_SDC) HANDOFF_SDC=$(call LAYOUT_GRADE_SDC,func) \
		$(PNR_RUN) flow/abstract.tcl > $(LAYOUT_DIR)/abstract.log 2>&1 || (tail -30 $(LAYOUT_DIR)/abstract.log; exit 1)

HANDOFF_CASES := $(LAYOUT_DIR)/cases
HANDOFF_LIBS := $(addprefix $(HANDOFF)/,$(notdir $(VIEW_LIBS)))
HANDOFF_OTHER := $(addprefix $(HANDOFF)/,orford_txg.gds orford_txg.ss.spef orford_txg.ff.spef bank_map.csv) \
	$(addprefix $(HANDOFF)/,$(notdir $(VIEW_SDCS)))

# $(1) LEF, $(2) Liberty files, $(3) netlist
handoff_check = $(PYTHON) scripts/check_handoff.py --def $(LAYOUT_DIR)/6_final.def --lef $(1) --liberty $(2) \
	--netlist $(3) --other $(HANDOFF_OTHER)

# A copy of one view without the port out_tready, which the check must refuse
define handoff_case
	$(PYTHON) tests/cases/break_view.py $(1) $(2) $(HANDOFF_CASES)/$(notdir $(2)) out_tready
	if $(3) > $(HANDOFF_CASES)/$(1).log; then echo "check_handoff passed the $(1) view without out_tready"; exit 1; fi
	grep FAIL $(HANDOFF_CASES)/$(1).log
endef

# The layout's own hand-off finishes the whole layout first. Another folder brings its own final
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

# Worst slack at each grade under the flow's constraints and under each hand-off SDC, one corner a
# session, and the constraints as the timer holds them, for the run record
.PHONY: handoff-timing
handoff-timing: $(VIEW_SDCS)
	mkdir -p $(LAYOUT_DIR)/timing
	for grade in $(GRADES); do for mode in func shift; do for corner in ss ff; do for source in flow handoff; do \
		constraints=flow/grade_$$grade.sdc; \
		if [ $$source = handoff ]; then constraints=$(LAYOUT_DIR)/orford_txg_$${grade}_$$mode.sdc; fi; \
		name=$${grade}_$${mode}_$${corner}_$$source; \
		$(VIEWS_ENV) CORNERS=$$corner SIGNOFF_MODE=$$mode TIMING_SDC=$$constraints \
			TIMING_WRITTEN=$(LAYOUT_DIR)/timing/$$name.sdc $(PNR_RUN) flow/handoff_timing.tcl \
			> $(LAYOUT_DIR)/timing/$$name.log 2>&1 || (tail -30 $(LAYOUT_DIR)/timing/$$name.log; exit 1); \
		echo "$$name: $$(grep '^worst slack' $(LAYOUT_DIR)/timing/$$name.log | tr '\n' ' ')"; \
	done; done; done; done

# Port timing of the hand-off Liberty views against each grade's port budgets, from that grade's
# hand-off SDC and limits, with the SDC's driving cell taken from the kit's Liberty at each corner.
# Every grade gets its table, and the target fails when any of them fails.
GRADE_LIMITS_1100 := signoff/orford_txg.limits.toml
GRADE_LIMITS_1250 := signoff/orford_txg_1250.limits.toml
LIBERTY_PORTS_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
liberty_ports = $(PYTHON) scripts/liberty_ports.py $(HANDOFF_LIBS) \
	--sdc $(HANDOFF)/orford_txg_$(1)_func.sdc $(HANDOFF)/orford_txg_$(1)_shift.sdc --limits $(GRADE_LIMITS_$(1)) \
	--driver ss=$(LIBERTY_PORTS_KIT)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	--driver ff=$(LIBERTY_PORTS_KIT)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
	> $(HANDOFF)/liberty_ports_$(1).txt
.PHONY: liberty-ports
liberty-ports:
	status=0; \
	$(foreach grade,$(GRADES),$(call liberty_ports,$(grade)) || status=1; cat $(HANDOFF)/liberty_ports_$(grade).txt; echo;) \
	exit $$status
