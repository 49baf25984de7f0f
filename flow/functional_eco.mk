# Release 1.2: functional ECO on release 1.1's routed database. The RTL and testbench stay as released;
# their changes are patches in eco/, applied here to copies.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_ENV := PNR_DIR=$(ECO_PNR) SDC_FILE=flow/orford_txg.sdc RELEASE_DIR=$(BUILD)/release THREADS=$(THREADS) \
	PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS)

.PHONY: eco-src eco-synth eco-edit eco eco-layout

# Patched copies of the RTL and of the testbench, each from its own patch, so that a change of the
# bench does not redo the layout
eco-src: $(ECO_SRC)/rtl.applied $(ECO_SRC)/tb.applied
define apply_patch
	rm -rf $(ECO_SRC)/$(1)
	mkdir -p $(ECO_SRC)
	cp -r $(1) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -s -p1 < $(CURDIR)/eco/$(1).patch
	touch $@
endef
$(ECO_SRC)/rtl.applied: eco/rtl.patch $(wildcard rtl/*.v)
	$(call apply_patch,rtl)
$(ECO_SRC)/tb.applied: eco/tb.patch $(wildcard tb/*.sv tb/*.svh tb/models/*.v)
	$(call apply_patch,tb)

# Synthesis of the patched RTL by the release's own script
eco-synth: $(ECO_DIR)/synth/orford_txg.v
$(ECO_DIR)/rtl.f: $(ECO_SRC)/rtl.applied design.json scripts/design_files.py
	$(PYTHON) scripts/design_files.py rtl | sed 's#^rtl/#$(ECO_SRC)/rtl/#' > $@
$(ECO_DIR)/synth/orford_txg.v: $(ECO_DIR)/rtl.f tools/synth.tcl tools/cell_libraries.tcl flow/orford_txg.sdc \
		$(BUILD)/release/shapes.txt
	mkdir -p $(ECO_DIR)/synth
	$(SYNTH_RUN) tools/synth.tcl $(ECO_DIR)/synth $(ECO_DIR)/rtl.f $(THREADS) > $(ECO_DIR)/synth/synth.log 2>&1 || \
		(tail -30 $(ECO_DIR)/synth/synth.log; exit 1)

# The netlist edit, from both syntheses and the released layout's netlist; it must equal the
# committed copy, which is there to be read
ECO_LIBERTY := "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*" \
	"$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*" "$(BUILD)/release/lib/*.lib"
eco-edit: $(ECO_DIR)/netlist_edit.tcl
$(ECO_DIR)/netlist_edit.tcl: scripts/netlist_patch.py $(ECO_DIR)/synth/orford_txg.v \
		$(PNR_DIR)/6_final.odb
	$(PYTHON) scripts/netlist_patch.py --new $(ECO_DIR)/synth/orford_txg.v \
		--routed $(PNR_DIR)/orford_txg_logic.v --liberty $(ECO_LIBERTY) --scan-outputs $(SCAN_OUTPUTS) --out $@.new --summary $(ECO_DIR)/netlist_edit.txt
	cmp $@.new eco/netlist_edit.tcl || (echo "the netlist edit differs from eco/netlist_edit.tcl"; exit 1)
	mv $@.new $@

# The edit on the released final database, then timing repair in the cone on the extracted routes
$(ECO_PNR)/5_eco_edit.odb: flow/functional_eco.tcl $(ECO_DIR)/netlist_edit.tcl $(PNR_DIR)/6_final.odb \
		$(PNR_DIR)/6_final.spef
	mkdir -p $(ECO_PNR)
	$(ECO_ENV) ECO_START=$(PNR_DIR)/6_final.odb ECO_START_SPEF=$(PNR_DIR)/6_final.spef ECO_EDIT=$(ECO_DIR)/netlist_edit.tcl \
		$(PNR_RUN) flow/functional_eco.tcl > $(ECO_PNR)/5_eco_edit.log 2>&1 || (tail -30 $(ECO_PNR)/5_eco_edit.log; exit 1)
$(ECO_PNR)/5_eco_edit.spef $(ECO_PNR)/6_final.spef: $(ECO_PNR)/%.spef: flow/extract.tcl $(ECO_PNR)/%.odb
	$(ECO_ENV) EXTRACT_STAGE=$* $(EXTRACT_RUN) $< > $(ECO_PNR)/$*_extract.log 2>&1 || (tail -30 $(ECO_PNR)/$*_extract.log; exit 1)
$(ECO_PNR)/5_eco.odb: flow/functional_eco_repair.tcl $(ECO_PNR)/5_eco_edit.odb $(ECO_PNR)/5_eco_edit.spef
	$(ECO_ENV) $(PNR_RUN) flow/functional_eco_repair.tcl > $(ECO_PNR)/5_eco.log 2>&1 || (tail -30 $(ECO_PNR)/5_eco.log; exit 1)
$(ECO_PNR)/6_final.odb: flow/finish.tcl $(ECO_PNR)/5_eco.odb
	$(ECO_ENV) $(PNR_RUN) flow/finish.tcl > $(ECO_PNR)/6_final.log 2>&1 || (tail -30 $(ECO_PNR)/6_final.log; exit 1)
ECO_SPEFS := $(ECO_PNR)/orford_txg.ss.spef $(ECO_PNR)/orford_txg.ff.spef
$(ECO_SPEFS): $(ECO_PNR)/6_final.spef
	cp $< $@
$(ECO_PNR)/6_report.log: flow/final_report.tcl $(ECO_PNR)/6_final.odb $(ECO_SPEFS)
	$(ECO_ENV) $(PNR_RUN) $< > $@.partial 2>&1 || (tail -30 $@.partial; exit 1)
	mv $@.partial $@
$(ECO_PNR)/orford_txg.gds: scripts/gds_merge.py $(ECO_PNR)/6_final.odb
	$(PYTHON) scripts/gds_merge.py --def $(ECO_PNR)/6_final.def --release $(BUILD)/release \
		--out $@ > $(ECO_PNR)/gds.log 2>&1 || (tail -30 $(ECO_PNR)/gds.log; exit 1)
$(ECO_PNR)/orford_txg.png: flow/picture.tcl $(ECO_PNR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR)/6_final.def PICTURE_FILE=$(abspath $@) \
		RELEASE_DIR=$(BUILD)/release openroad -gui -no_init flow/picture.tcl > $(ECO_PNR)/picture.log 2>&1

eco: $(ECO_PNR)/6_final.odb $(ECO_SPEFS) $(ECO_PNR)/6_report.log
eco-layout: eco $(ECO_PNR)/orford_txg.gds $(ECO_PNR)/orford_txg.png

# Hand-off views from the ECO's database; bank 9 bit 34 is named in its bank map
.PHONY: eco-handoff eco-checks
eco-handoff: eco-layout
	$(MAKE) handoff LAYOUT_DIR=$(ECO_PNR) BANK_MAP_OPTIONS=--exhausted

# The project's own checks on the ECO: memory release shapes, scan shift through every chain with the
# lengths that the ECO stage traced, four-state reset and lookup trace on the patched RTL, SLVT share
# and floorplan of the ECO's layout
eco-checks: eco-layout
	$(PYTHON) scripts/memory_release.py check $(BUILD)/release $(ECO_DIR)/synth/orford_txg.v
	$(PYTHON) scripts/memory_release.py check $(BUILD)/release $(ECO_PNR)/orford_txg_logic.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_PNR)/orford_txg_logic.v SCAN_LOG=$(ECO_PNR)/5_eco_edit.log SCAN_DIR=$(ECO_DIR)/scan
	$(MAKE) xcheck XCHECK_RTL=$(ECO_DIR)/rtl.f XCHECK_DIR=$(ECO_DIR)/xcheck
	DESIGN_JSON=eco/design.json TRACE_DIR=$(ECO_DIR)/lookup_trace scripts/lookup_trace.sh
	$(PYTHON) scripts/check_vt.py $(ECO_PNR)/orford_txg_logic.v
	$(PYTHON) scripts/check_floorplan.py $(ECO_PNR)/6_final.def --floorplan $(PNR_DIR)/1_floorplan.def --release $(BUILD)/release

# Equivalence of the ECO's routed netlist with the patched RTL, by the project's own checker as well
.PHONY: eco-equiv
eco-equiv: eco
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_PNR)/orford_txg_logic.v EQUIV_RTL=$(ECO_DIR)/rtl.f EQUIV_DIR=$(ECO_DIR)/equiv
