# Metal-only revision of a final layout: a netlist edit that reconnects pins of cells already placed,
# with only the nets it touches routed again, on M2 to M4

METAL_BASE ?= $(PNR_DIR)
METAL_EDIT ?=
METAL_PNR ?= $(METAL_DIR)/pnr
METAL_BASE_DEF ?= $(METAL_BASE)/6_final.def

# Top layer of the revision's masks, as the mapping chose it (M4 for an edit written by hand), and
# the top layer of its new wires
METAL_TOP_LAYER ?= $(or $(shell cat $(METAL_DIR)/metal_layer.txt 2>/dev/null),M4)
METAL_ROUTE_LAYER ?= M4
METAL_ENV = PNR_DIR=$(METAL_PNR) SDC_FILE=$(LAYOUT_SDC) RELEASE_DIR=$(BUILD)/release THREADS=$(THREADS) \
	PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	METAL_ROUTE_LAYER=$(METAL_ROUTE_LAYER)
METAL_SPEFS := $(METAL_PNR)/orford_txg.ss.spef $(METAL_PNR)/orford_txg.ff.spef

.PHONY: metal
metal: $(METAL_PNR)/metal.log $(METAL_PNR)/orford_txg.gds $(METAL_SPEFS)

$(METAL_PNR)/metal_routed.def: flow/metal_route.tcl $(METAL_EDIT) $(METAL_BASE_DEF) flow/setup.tcl \
		flow/settings.tcl $(BUILD)/release/shapes.txt
	@test -n "$(METAL_EDIT)" || (echo "metal: set METAL_EDIT to the edit file"; exit 1)
	mkdir -p $(METAL_PNR)
	$(METAL_ENV) METAL_BASE_DEF=$(METAL_BASE_DEF) METAL_EDIT=$(METAL_EDIT) $(PNR_RUN) flow/metal_route.tcl \
		> $(METAL_PNR)/metal_route.log 2>&1 || (tail -30 $(METAL_PNR)/metal_route.log; exit 1)
	grep -E "^metal:|DRT-0199" $(METAL_PNR)/metal_route.log | tail -4
	test ! -s $(METAL_PNR)/reports/metal_drc.rpt || (echo "metal: the router left violations"; exit 1)

$(METAL_PNR)/metal_spliced.def: scripts/metal_def.py $(METAL_PNR)/metal_routed.def
	$(PYTHON) scripts/metal_def.py splice --patched $(METAL_PNR)/metal_patched.def --routed $(METAL_PNR)/metal_routed.def \
		--touched $(METAL_PNR)/metal_touched.txt --out $@

# The final DEF must keep every cell, pin, supply wire and untouched net of the base as it was
$(METAL_PNR)/6_final.odb: flow/metal_finish.tcl $(METAL_PNR)/metal_spliced.def
	$(METAL_ENV) $(PNR_RUN) $< > $(METAL_PNR)/6_final.log 2>&1 || (tail -30 $(METAL_PNR)/6_final.log; exit 1)

$(METAL_PNR)/metal.log: scripts/metal_def.py $(METAL_PNR)/6_final.odb
	$(PYTHON) scripts/metal_def.py compare --base $(METAL_BASE)/6_final.def --final $(METAL_PNR)/6_final.def \
		--touched $(METAL_PNR)/metal_touched.txt --top-layer $(METAL_TOP_LAYER) --masks $(METAL_PNR)/metal_masks.txt \
		> $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@
	cat $@

$(METAL_PNR)/orford_txg.gds: scripts/gds_merge.py $(METAL_PNR)/6_final.odb
	$(PYTHON) scripts/gds_merge.py --def $(METAL_PNR)/6_final.def --release $(BUILD)/release \
		--out $@ > $(METAL_PNR)/gds.log 2>&1 || (tail -30 $(METAL_PNR)/gds.log; exit 1)

$(METAL_PNR)/6_final.spef: flow/extract.tcl $(METAL_PNR)/6_final.odb
	$(METAL_ENV) EXTRACT_STAGE=6_final $(EXTRACT_RUN) $< > $(METAL_PNR)/6_final_extract.log 2>&1 || \
		(tail -30 $(METAL_PNR)/6_final_extract.log; exit 1)

$(METAL_SPEFS): $(METAL_PNR)/6_final.spef
	cp $< $@

# Guards on the cases of flow/metal_map.mk, at the edit's top layer: the mapping must refuse the spare
# buffer, the route session must refuse the swap before it routes anything, and the comparison must
# fail on the base's DEF with the same swap
.PHONY: metal-guards
metal-guards: $(METAL_CASES)/upper_edit.json $(METAL_CASES)/upper_swap.tcl $(METAL_CASES)/upper_swap.def \
		$(METAL_CASES)/upper_base.def
	rm -f $(METAL_CASES)/upper_edit.txt
	! $(PYTHON) scripts/spare_map.py --data $(METAL_CASES)/upper_edit.json --def $(METAL_CASES)/upper_base.def \
		--netlist $(METAL_BASE)/orford_txg_logic.v --liberty $(METAL_LIBERTY) --lef "$(BUILD)/release/lef/*.lef" \
		--top-layer $(subst M,,$(METAL_TOP_LAYER)) --out $(METAL_CASES)/upper_edit.tcl \
		--summary $(METAL_CASES)/upper_edit.txt > $(METAL_CASES)/upper_edit.log 2>&1
	grep "^UPPER LAYERS TOUCHED" $(METAL_CASES)/upper_edit.txt
	rm -rf $(METAL_CASES)/pnr
	! $(MAKE) --no-print-directory $(METAL_CASES)/pnr/metal_routed.def METAL_PNR=$(METAL_CASES)/pnr \
		METAL_BASE_DEF=$(METAL_CASES)/upper_base.def METAL_EDIT=$(METAL_CASES)/upper_swap.tcl \
		> $(METAL_CASES)/route.log 2>&1
	grep "routed above $(METAL_TOP_LAYER) in the base" $(METAL_CASES)/pnr/metal_route.log
	! $(PYTHON) scripts/metal_def.py compare --base $(METAL_BASE)/6_final.def --final $(METAL_CASES)/upper_swap.def \
		--top-layer $(METAL_TOP_LAYER) > $(METAL_CASES)/compare.log
	grep -E "^FAIL net .* (in the base|above $(METAL_TOP_LAYER))" $(METAL_CASES)/compare.log

# The kit's deck in windows around the touched nets, against the same windows of the base's GDS.
# Sign-off's drc runs the deck on a sample of the die, which need not hold the touched nets.
METAL_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
METAL_DRC_ARGS = --base-gds $(METAL_BASE)/orford_txg.gds --gds $(METAL_PNR)/orford_txg.gds --def $(METAL_PNR)/6_final.def \
	--base-def $(METAL_BASE)/6_final.def \
	--touched $(METAL_PNR)/metal_touched.txt --deck $(METAL_DECK)

.PHONY: metal-drc
metal-drc: $(METAL_PNR)/orford_txg.gds $(METAL_PNR)/metal.log
	$(PYTHON) scripts/metal_drc.py $(METAL_DRC_ARGS) --out $(METAL_PNR)/drc
	! $(PYTHON) scripts/metal_drc.py $(METAL_DRC_ARGS) --plant --out $(METAL_PNR)/drc_planted > $(METAL_PNR)/drc_planted.log
	tail -1 $(METAL_PNR)/drc_planted.log
