# Hand-off views for chip integration, written from one layout folder and checked against its final DEF

# The layout's own folder by default. Another folder with the same final files, such as a copy of a
# released layout, gets its hand-off folder beside it: make handoff LAYOUT_DIR=DIR/pnr writes DIR/handoff.
LAYOUT_DIR ?= $(PNR_DIR)
HANDOFF := $(dir $(LAYOUT_DIR))handoff
ifeq ($(abspath $(HANDOFF)),$(abspath $(LAYOUT_DIR)))
$(error LAYOUT_DIR $(LAYOUT_DIR) would be its own hand-off folder, which make handoff empties first)
endif

# Cell names. The layout, its DEF and the views written in its folder keep the block's own name. The
# hand-off copies carry the outline's cell name, so that a chip library can hold both outlines.
LAYOUT_CELL := orford_txg
ifeq ($(OUTLINE),orford_txg_compact)
HANDOFF_CELL := orford_txg_compact
HANDOFF_OTHER_CELL := orford_txg
else
HANDOFF_CELL := orford_txg
HANDOFF_OTHER_CELL := orford_txg_compact
endif

LAYOUT_SPEFS := $(LAYOUT_DIR)/$(LAYOUT_CELL).ss.spef $(LAYOUT_DIR)/$(LAYOUT_CELL).ff.spef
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
SDC_SUFFIXES := $(foreach grade,$(GRADES),$(foreach mode,func shift,_$(grade)_$(mode).sdc))
LIB_SUFFIXES := $(foreach mode,func shift,$(foreach corner,ss ff,_$(mode)_$(corner).lib))
VIEW_SDCS := $(addprefix $(LAYOUT_DIR)/$(LAYOUT_CELL),$(SDC_SUFFIXES))
VIEW_LIBS := $(addprefix $(LAYOUT_DIR)/$(LAYOUT_CELL),$(LIB_SUFFIXES))
views: $(LAYOUT_DIR)/$(LAYOUT_CELL).lef $(VIEW_SDCS) $(VIEW_LIBS)

# The stem is GRADE_MODE
$(VIEW_SDCS): $(LAYOUT_DIR)/$(LAYOUT_CELL)_%.sdc: flow/handoff_sdc.tcl $(SDC_SOURCES) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_SPEFS)
	$(VIEWS_ENV) SDC_FILE=$(GRADE_SDC_$(word 1,$(subst _, ,$*))) SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$@ \
		$(PNR_RUN) flow/handoff_sdc.tcl > $(LAYOUT_DIR)/handoff_sdc_$*.log 2>&1 || (tail -30 $(LAYOUT_DIR)/handoff_sdc_$*.log; exit 1)

LAYOUT_GRADE_SDC = $(LAYOUT_DIR)/$(LAYOUT_CELL)_$(LAYOUT_GRADE)_$(1).sdc
define view_lib
	$(VIEWS_ENV) SDC_FILE=$(LAYOUT_SDC) HANDOFF_SDC=$(call LAYOUT_GRADE_SDC,$(1)) SIGNOFF_MODE=$(1) CORNERS=$(2) \
		$(PNR_RUN) flow/views.tcl > $(LAYOUT_DIR)/views_$(1)_$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/views_$(1)_$(2).log; exit 1)
endef
$(filter %_func_ss.lib %_func_ff.lib,$(VIEW_LIBS)): $(LAYOUT_DIR)/$(LAYOUT_CELL)_func_%.lib: flow/views.tcl $(call LAYOUT_GRADE_SDC,func)
	$(call view_lib,func,$*)
$(filter %_shift_ss.lib %_shift_ff.lib,$(VIEW_LIBS)): $(LAYOUT_DIR)/$(LAYOUT_CELL)_shift_%.lib: flow/views.tcl $(call LAYOUT_GRADE_SDC,shift)
	$(call view_lib,shift,$*)
$(LAYOUT_DIR)/$(LAYOUT_CELL).lef: flow/abstract.tcl $(call LAYOUT_GRADE_SDC,func)
	$(VIEWS_ENV) SDC_FILE=$(LAYOUT_SDC) HANDOFF_SDC=$(call LAYOUT_GRADE_SDC,func) \
		$(PNR_RUN) flow/abstract.tcl > $(LAYOUT_DIR)/abstract.log 2>&1 || (tail -30 $(LAYOUT_DIR)/abstract.log; exit 1)

# Hand-off folder: every view of the layout folder under the hand-off cell name, and the bank map
HANDOFF_CASES := $(LAYOUT_DIR)/cases
VIEW_SUFFIXES := .gds .lef .v .ss.spef .ff.spef $(LIB_SUFFIXES) $(SDC_SUFFIXES)
LAYOUT_VIEWS := $(addprefix $(LAYOUT_DIR)/$(LAYOUT_CELL),$(VIEW_SUFFIXES))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(HANDOFF_CELL),$(VIEW_SUFFIXES))
HANDOFF_LEF := $(HANDOFF)/$(HANDOFF_CELL).lef
HANDOFF_NETLIST := $(HANDOFF)/$(HANDOFF_CELL).v
HANDOFF_LIBS := $(filter %.lib,$(HANDOFF_VIEWS))
HANDOFF_OTHER := $(filter %.gds %.spef %.sdc,$(HANDOFF_VIEWS)) $(HANDOFF)/bank_map.csv

# Each hand-off view against the layout folder's view of the same suffix, equal but for the cell name
views_equal = $(PYTHON) scripts/check_renamed_views.py --cell $(HANDOFF_CELL) --layout-cell $(LAYOUT_CELL) \
	--layout $(LAYOUT_DIR) --threads $(THREADS) $(1)

# A copy of one view with the fault $(1), in a folder of that name, which the equality check must refuse
define views_equal_case
	mkdir -p $(HANDOFF_CASES)/$(1)
	$(PYTHON) tests/cases/break_view.py $(1) $(2) $(HANDOFF_CASES)/$(1)/$(notdir $(2))
	if $(call views_equal,$(HANDOFF_CASES)/$(1)/$(notdir $(2))) > $(HANDOFF_CASES)/$(1).log; then \
		echo "check_renamed_views passed the $(1) case"; exit 1; fi
	grep FAIL $(HANDOFF_CASES)/$(1).log
endef

# $(1) LEF, $(2) Liberty files, $(3) netlist
handoff_check = $(PYTHON) scripts/check_handoff.py --def $(LAYOUT_DIR)/6_final.def --cell $(HANDOFF_CELL) \
	--lef $(1) --liberty $(2) --netlist $(3) --other $(HANDOFF_OTHER)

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
handoff: views $(LAYOUT_DIR)/$(LAYOUT_CELL).gds
endif
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_CASES)
	$(PYTHON) scripts/rename_views.py --from $(LAYOUT_CELL) --to $(HANDOFF_CELL) --out $(HANDOFF) $(LAYOUT_VIEWS)
	$(PYTHON) scripts/bank_map.py --def $(LAYOUT_DIR)/6_final.def --out $(HANDOFF)/bank_map.csv
	$(call views_equal,$(HANDOFF_VIEWS))
	$(call views_equal_case,shape_moved,$(HANDOFF)/$(HANDOFF_CELL).gds)
	$(call views_equal_case,instance_changed,$(HANDOFF_NETLIST))
	$(call handoff_check,$(HANDOFF_LEF),$(HANDOFF_LIBS),$(HANDOFF_NETLIST))
	$(call handoff_case,lef,$(HANDOFF_LEF),\
		$(call handoff_check,$(HANDOFF_CASES)/$(notdir $(HANDOFF_LEF)),$(HANDOFF_LIBS),$(HANDOFF_NETLIST)))
	$(call handoff_case,liberty,$(HANDOFF)/$(HANDOFF_CELL)_func_ss.lib,\
		$(call handoff_check,$(HANDOFF_LEF),$(HANDOFF_CASES)/$(HANDOFF_CELL)_func_ss.lib \
		$(filter-out %_func_ss.lib,$(HANDOFF_LIBS)),$(HANDOFF_NETLIST)))
	$(call handoff_case,netlist,$(HANDOFF_NETLIST),\
		$(call handoff_check,$(HANDOFF_LEF),$(HANDOFF_LIBS),$(HANDOFF_CASES)/$(notdir $(HANDOFF_NETLIST))))
	mkdir -p $(HANDOFF_CASES)/other_cell
	$(PYTHON) scripts/rename_views.py --from $(HANDOFF_CELL) --to $(HANDOFF_OTHER_CELL) \
		--out $(HANDOFF_CASES)/other_cell/$(notdir $(HANDOFF_LEF)) $(HANDOFF_LEF)
	if $(call handoff_check,$(HANDOFF_CASES)/other_cell/$(notdir $(HANDOFF_LEF)),$(HANDOFF_LIBS),$(HANDOFF_NETLIST)) \
		> $(HANDOFF_CASES)/other_cell.log; then echo "check_handoff passed a LEF named $(HANDOFF_OTHER_CELL)"; exit 1; fi
	grep FAIL $(HANDOFF_CASES)/other_cell.log
	ls -l $(HANDOFF)

# The hand-off netlist proved equal to the RTL under its own top module name, and the copy with one
# gate changed by make handoff proved to differ
.PHONY: handoff-equiv
HANDOFF_EQUIV_RTL ?= $(EQUIV_RTL)
HANDOFF_CHANGED := $(HANDOFF_CASES)/instance_changed/$(notdir $(HANDOFF_NETLIST))
handoff-equiv:
	test -s $(HANDOFF_NETLIST) && test -s $(HANDOFF_CHANGED) || (echo "hand-off netlists missing: run make handoff"; exit 1)
	$(MAKE) equiv EQUIV_NETLIST=$(HANDOFF_NETLIST) EQUIV_NETLIST_TOP=$(HANDOFF_CELL) EQUIV_RTL=$(HANDOFF_EQUIV_RTL) \
		EQUIV_DIR=$(dir $(LAYOUT_DIR))equiv_handoff
	$(MAKE) equiv-differs EQUIV_NETLIST=$(HANDOFF_CHANGED) EQUIV_NETLIST_TOP=$(HANDOFF_CELL) EQUIV_RTL=$(HANDOFF_EQUIV_RTL) \
		EQUIV_DIR=$(dir $(LAYOUT_DIR))equiv_handoff_changed

# Worst slack at each grade under the flow's constraints and under each hand-off SDC, one corner a
# session, and the constraints as the timer holds them, for the run record
.PHONY: handoff-timing
handoff-timing: $(VIEW_SDCS)
	mkdir -p $(LAYOUT_DIR)/timing
	for grade in $(GRADES); do for mode in func shift; do for corner in ss ff; do for source in flow handoff; do \
		constraints=flow/grade_$$grade.sdc; \
		if [ $$source = handoff ]; then constraints=$(LAYOUT_DIR)/$(LAYOUT_CELL)_$${grade}_$$mode.sdc; fi; \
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
	--sdc $(HANDOFF)/$(HANDOFF_CELL)_$(1)_func.sdc $(HANDOFF)/$(HANDOFF_CELL)_$(1)_shift.sdc --limits $(GRADE_LIMITS_$(1)) \
	--driver ss=$(LIBERTY_PORTS_KIT)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	--driver ff=$(LIBERTY_PORTS_KIT)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
	> $(HANDOFF)/liberty_ports_$(1).txt
.PHONY: liberty-ports
liberty-ports:
	status=0; \
	$(foreach grade,$(GRADES),$(call liberty_ports,$(grade)) || status=1; cat $(HANDOFF)/liberty_ports_$(grade).txt; echo;) \
	exit $$status
