# Metal-only revision of a final layout: a netlist edit that reconnects pins of cells already placed.
# The touched nets keep their wiring; they are cut and tapped on M4 and below, and the new wires run
# on M2 to M4.

METAL_BASE ?= $(PNR_DIR)
METAL_EDIT ?=
METAL_PNR ?= $(METAL_DIR)/pnr
METAL_BASE_DEF ?= $(METAL_BASE)/6_final.def

# Top layer of the revision's masks, and of its new wires
METAL_TOP_LAYER ?= M4
METAL_ROUTE_LAYER ?= M4
METAL_ENV = PNR_DIR=$(METAL_PNR) SDC_FILE=$(LAYOUT_SDC) RELEASE_DIR=$(BUILD)/release THREADS=$(THREADS) \
	PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) METAL_ROUTE_LAYER=$(METAL_ROUTE_LAYER)
METAL_SPEFS := $(METAL_PNR)/orford_txg.ss.spef $(METAL_PNR)/orford_txg.ff.spef
METAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(BUILD)/release/lef/*.lef)

.PHONY: metal
metal: $(METAL_PNR)/metal.log $(METAL_PNR)/orford_txg.gds $(METAL_SPEFS)

# The edit's connections on the base, every wire kept
$(METAL_PNR)/metal_patched.def: flow/metal_connect.tcl $(METAL_EDIT) $(METAL_BASE_DEF) flow/setup.tcl \
		flow/settings.tcl $(BUILD)/release/shapes.txt
	@test -n "$(METAL_EDIT)" || (echo "metal: set METAL_EDIT to the edit file"; exit 1)
	mkdir -p $(METAL_PNR)
	$(METAL_ENV) METAL_BASE_DEF=$(METAL_BASE_DEF) METAL_EDIT=$(METAL_EDIT) $(PNR_RUN) flow/metal_connect.tcl \
		> $(METAL_PNR)/metal_connect.log 2>&1 || (tail -30 $(METAL_PNR)/metal_connect.log; exit 1)
	grep "^metal:" $(METAL_PNR)/metal_connect.log

# Cuts, clearings and taps on the touched nets, at the revision's top layer
$(METAL_PNR)/metal_plan.json: scripts/metal_def.py scripts/metal_wires.py $(METAL_PNR)/metal_patched.def
	$(PYTHON) scripts/metal_def.py plan --base $(METAL_BASE_DEF) --patched $(METAL_PNR)/metal_patched.def \
		--touched $(METAL_PNR)/metal_touched.txt --lef $(METAL_LEFS) --top-layer $(METAL_TOP_LAYER) \
		--out $(METAL_PNR)/metal_route_in.def --route $(METAL_PNR)/metal_route.txt --plan $@.partial
	mv $@.partial $@

$(METAL_PNR)/metal_routed.def: flow/metal_route.tcl $(METAL_PNR)/metal_plan.json
	$(METAL_ENV) $(PNR_RUN) flow/metal_route.tcl > $(METAL_PNR)/metal_route.log 2>&1 || \
		(tail -30 $(METAL_PNR)/metal_route.log; exit 1)
	grep -E "^metal:" $(METAL_PNR)/metal_route.log

$(METAL_PNR)/metal_spliced.def: scripts/metal_def.py $(METAL_PNR)/metal_routed.def
	$(PYTHON) scripts/metal_def.py splice --patched $(METAL_PNR)/metal_patched.def --routed $(METAL_PNR)/metal_routed.def \
		--plan $(METAL_PNR)/metal_plan.json --lef $(METAL_LEFS) --out $@

# The router's own check of the whole revised layout. The route session's report is not used, since
# there each tap's port stands in for a wire of its own net.
$(METAL_PNR)/reports/metal_check.rpt: $(METAL_PNR)/metal_spliced.def
	$(METAL_ENV) CHECK_DEF=$< CHECK_REPORT=$@.partial $(ROUTE_CHECK) > $(METAL_PNR)/metal_check.log 2>&1 || \
		(tail -30 $(METAL_PNR)/metal_check.log; exit 1)
	mv $@.partial $@
	test ! -s $@ || (grep -c "violation type" $@; head -20 $@; echo "metal: the revision breaks the router's rules"; exit 1)

# The final DEF must keep every cell, pin, supply wire and untouched net of the base as it was
$(METAL_PNR)/6_final.odb: flow/metal_finish.tcl $(METAL_PNR)/metal_spliced.def $(METAL_PNR)/reports/metal_check.rpt
	$(METAL_ENV) $(PNR_RUN) $< > $(METAL_PNR)/6_final.log 2>&1 || (tail -30 $(METAL_PNR)/6_final.log; exit 1)

$(METAL_PNR)/metal.log: scripts/metal_def.py scripts/metal_report.py $(METAL_PNR)/6_final.odb
	$(PYTHON) scripts/metal_def.py compare --base $(METAL_BASE)/6_final.def --final $(METAL_PNR)/6_final.def \
		--touched $(METAL_PNR)/metal_touched.txt --top-layer $(METAL_TOP_LAYER) --masks $(METAL_PNR)/metal_masks.txt \
		> $@.partial || (cat $@.partial; exit 1)
	$(PYTHON) scripts/metal_report.py --plan $(METAL_PNR)/metal_plan.json --base $(METAL_BASE)/6_final.def --final $(METAL_PNR)/6_final.def \
		--lef $(METAL_LEFS) --top-layer $(METAL_TOP_LAYER) >> $@.partial || (cat $@.partial; exit 1)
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

# Guards: the comparison must fail on the final DEF with one M5 wire of a touched net moved by a
# track, and the plan must refuse a revision held to M1, where no connection can be opened
METAL_CASES = $(METAL_DIR)/cases
.PHONY: metal-guards
metal-guards: $(METAL_PNR)/metal.log tests/metal_cases.py
	mkdir -p $(METAL_CASES)
	$(PYTHON) tests/metal_cases.py upper_moved --def $(METAL_PNR)/6_final.def --touched $(METAL_PNR)/metal_touched.txt \
		--layer M5 --out $(METAL_CASES)/upper_moved.def
	! $(PYTHON) scripts/metal_def.py compare --base $(METAL_BASE)/6_final.def --final $(METAL_CASES)/upper_moved.def \
		--top-layer $(METAL_TOP_LAYER) > $(METAL_CASES)/upper_moved.log
	grep -E "^FAIL M5 differs from the base above $(METAL_TOP_LAYER)" $(METAL_CASES)/upper_moved.log
	! $(PYTHON) scripts/metal_def.py plan --base $(METAL_BASE_DEF) --patched $(METAL_PNR)/metal_patched.def \
		--touched $(METAL_PNR)/metal_touched.txt --lef $(METAL_LEFS) --top-layer M1 \
		--out $(METAL_CASES)/plan_m1.def --route $(METAL_CASES)/plan_m1.txt --plan $(METAL_CASES)/plan_m1.json \
		> $(METAL_CASES)/plan_m1.log
	grep -m1 "cannot be opened on M1 or below" $(METAL_CASES)/plan_m1.log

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
