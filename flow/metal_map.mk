# Metal-only change on the base layout's spare cells. The patched RTL's synthesis is
# $(METAL_DIR)/synth/orford_txg.v, and the base layout is $(METAL_BASE).

METAL_DIR ?= $(BUILD)/metal
METAL_BASE ?= $(PNR_DIR)
METAL_LIBERTY := "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*" \
	"$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*" "$(BUILD)/release/lib/*.lib"
METAL_LEF := "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" "$(BUILD)/release/lef/*.lef"
METAL_SCRIPTS := scripts/netlist_patch.py scripts/spare_map.py

# Derivation and mapping: $(1) base layout folder, $(2) output folder, $(3) edit file
define metal_map
	mkdir -p $(2)
	$(PYTHON) scripts/netlist_patch.py --new $(METAL_DIR)/synth/orford_txg.v --routed $(1)/orford_txg_logic.v \
		--def $(1)/6_final.def --liberty $(METAL_LIBERTY) --scan-outputs $(SCAN_OUTPUTS) \
		--out $(2)/derived_edit.tcl --data $(2)/derived_edit.json --summary $(2)/derived_edit.txt
	$(PYTHON) scripts/spare_map.py --data $(2)/derived_edit.json --def $(1)/6_final.def \
		--netlist $(1)/orford_txg_logic.v --liberty $(METAL_LIBERTY) --lef "$(BUILD)/release/lef/*.lef" \
		--out $(3) --summary $(2)/metal_edit.txt
endef

# The metal edit on the base. A released revision commits its edit, to be read, and names it in
# METAL_EDIT_COMMITTED; the derived edit must then equal it.
.PHONY: metal-edit
metal-edit: $(METAL_DIR)/metal_edit.tcl
$(METAL_DIR)/metal_edit.tcl: $(METAL_SCRIPTS) $(METAL_DIR)/synth/orford_txg.v $(METAL_BASE)/6_final.def \
		$(METAL_BASE)/orford_txg_logic.v $(BUILD)/release/shapes.txt
	$(call metal_map,$(METAL_BASE),$(METAL_DIR),$@.new)
	$(if $(METAL_EDIT_COMMITTED),cmp $@.new $(METAL_EDIT_COMMITTED) || (echo "the metal edit differs from $(METAL_EDIT_COMMITTED)"; exit 1))
	mv $@.new $@

# Test of the mapping on a layout with spares, by default the base: the edit goes onto its netlist as
# text, which must then equal the patched RTL and differ from the head's. The edit with one spare
# input disconnected and not connected again must be refused. Any other layout (METAL_TEST_LAYOUT)
# gets the edit mapped onto its own spares first, and one without spares fails there.
METAL_TEST_LAYOUT ?= $(METAL_BASE)
METAL_TEST := $(METAL_DIR)/test
METAL_EQUIV_RTL ?= $(METAL_DIR)/rtl.f

ifeq ($(abspath $(METAL_TEST_LAYOUT)),$(abspath $(METAL_BASE)))
METAL_TEST_EDIT := $(METAL_DIR)/metal_edit.tcl
else
METAL_TEST_EDIT := $(METAL_TEST)/metal_edit.tcl
$(METAL_TEST_EDIT): $(METAL_SCRIPTS) $(METAL_DIR)/synth/orford_txg.v $(METAL_TEST_LAYOUT)/6_final.def \
		$(METAL_TEST_LAYOUT)/orford_txg_logic.v $(BUILD)/release/shapes.txt
	$(call metal_map,$(METAL_TEST_LAYOUT),$(METAL_TEST),$@)
endif

.PHONY: metal-map-test
metal-map-test: $(METAL_TEST_EDIT) scripts/metal_apply.py $(METAL_EQUIV_RTL) $(BUILD)/rtl.f $(BUILD)/release/shapes.txt
	mkdir -p $(METAL_TEST)
	$(PYTHON) scripts/metal_apply.py --netlist $(METAL_TEST_LAYOUT)/orford_txg_logic.v --edit $(METAL_TEST_EDIT) \
		--liberty $(METAL_LIBERTY) --out $(METAL_TEST)/orford_txg_metal.v
	awk '!cut && /^metal_connect spare_/ && previous ~ /^metal_disconnect/ { cut = 1; next } { print; previous = $$0 }' \
		$(METAL_TEST_EDIT) > $(METAL_TEST)/cut_edit.tcl
	! $(PYTHON) scripts/metal_apply.py --netlist $(METAL_TEST_LAYOUT)/orford_txg_logic.v --edit $(METAL_TEST)/cut_edit.tcl \
		--liberty $(METAL_LIBERTY) --out $(METAL_TEST)/cut.v > $(METAL_TEST)/cut.log 2>&1
	grep "inputs left floating" $(METAL_TEST)/cut.log
	$(MAKE) equiv EQUIV_NETLIST=$(METAL_TEST)/orford_txg_metal.v EQUIV_RTL=$(METAL_EQUIV_RTL) \
		EQUIV_DIR=$(METAL_TEST)/equiv_patched
	$(MAKE) equiv-differs EQUIV_NETLIST=$(METAL_TEST)/orford_txg_metal.v EQUIV_RTL=$(BUILD)/rtl.f \
		EQUIV_DIR=$(METAL_TEST)/equiv_head
	@echo "metal map test: the edited netlist equals the patched RTL, differs from the head's, and a cut edit is refused"
