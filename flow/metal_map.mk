# Metal-only change on the base layout's spare cells. The patched RTL's synthesis is
# $(METAL_DIR)/synth/orford_txg.v, and the base layout is $(PNR_DIR).

METAL_DIR ?= $(BUILD)/metal
METAL_LIBERTY := "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*" \
	"$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*" "$(BUILD)/release/lib/*.lib"
METAL_SCRIPTS := scripts/netlist_patch.py scripts/spare_map.py

# The metal-only route changes M2 to M4 alone. An edit that touches a net routed higher in the base
# fails unless METAL_ALLOW_UPPER=1.
METAL_ALLOW_UPPER ?= 0

# Derivation and mapping: $(1) base layout folder, $(2) output folder, $(3) edit file
define metal_map
	mkdir -p $(2)
	$(PYTHON) scripts/netlist_patch.py --new $(METAL_DIR)/synth/orford_txg.v --routed $(1)/orford_txg_logic.v \
		--def $(1)/6_final.def --liberty $(METAL_LIBERTY) --scan-outputs $(SCAN_OUTPUTS) \
		--out $(2)/derived_edit.tcl --data $(2)/derived_edit.json --summary $(2)/derived_edit.txt
	$(PYTHON) scripts/spare_map.py --data $(2)/derived_edit.json --def $(1)/6_final.def \
		--netlist $(1)/orford_txg_logic.v --liberty $(METAL_LIBERTY) --lef "$(BUILD)/release/lef/*.lef" \
		--out $(3) --summary $(2)/metal_edit.txt $(if $(filter 1,$(METAL_ALLOW_UPPER)),--allow-upper)
endef

# The metal edit on the base. A released revision commits its edit, to be read, and names it in
# METAL_EDIT_COMMITTED; the derived edit must then equal it. The derivation of release 1.5 before
# rectification at the existing driver (tests/cases/metal_upper_edit.json) rewired the macro pin
# itself and touched four nets above M4 on base 35, so its mapping must fail.
.PHONY: metal-edit
metal-edit: $(METAL_DIR)/metal_edit.tcl
$(METAL_DIR)/metal_edit.tcl: $(METAL_SCRIPTS) $(METAL_DIR)/synth/orford_txg.v $(PNR_DIR)/6_final.def \
		$(PNR_DIR)/orford_txg_logic.v $(BUILD)/release/shapes.txt tests/cases/metal_upper_edit.json
	$(call metal_map,$(PNR_DIR),$(METAL_DIR),$@.new)
	$(if $(METAL_EDIT_COMMITTED),cmp $@.new $(METAL_EDIT_COMMITTED) || (echo "the metal edit differs from $(METAL_EDIT_COMMITTED)"; exit 1))
	! $(PYTHON) scripts/spare_map.py --data tests/cases/metal_upper_edit.json --def $(PNR_DIR)/6_final.def \
		--netlist $(PNR_DIR)/orford_txg_logic.v --liberty $(METAL_LIBERTY) --lef "$(BUILD)/release/lef/*.lef" \
		--out $(METAL_DIR)/upper_edit.tcl --summary $(METAL_DIR)/upper_edit.txt
	grep "^UPPER LAYERS TOUCHED" $(METAL_DIR)/upper_edit.txt
	mv $@.new $@

# Test on a scratch base: a routed layout without spares (release 1.3's by default) gets four islands
# of spares near the cache in place of decap cells. The edit goes onto its netlist as text, which
# must then equal the patched RTL and differ from the released one. The edit with one spare input
# disconnected and not connected again must be refused.
METAL_TEST_LAYOUT ?= $(PNR_DIR)
METAL_TEST := $(BUILD)/metal_test
METAL_EQUIV_RTL ?= $(METAL_DIR)/rtl.f

.PHONY: metal-map-test
metal-map-test: $(METAL_SCRIPTS) scripts/metal_apply.py tests/spare_islands.py $(METAL_DIR)/synth/orford_txg.v \
		$(METAL_EQUIV_RTL) $(BUILD)/rtl.f $(BUILD)/release/shapes.txt
	mkdir -p $(METAL_TEST)
	$(PYTHON) tests/spare_islands.py --def $(METAL_TEST_LAYOUT)/6_final.def \
		--netlist $(METAL_TEST_LAYOUT)/orford_txg_logic.v --out $(METAL_TEST)/base > $(METAL_TEST)/islands.txt
	$(call metal_map,$(METAL_TEST)/base,$(METAL_TEST),$(METAL_TEST)/metal_edit.tcl)
	$(PYTHON) scripts/metal_apply.py --netlist $(METAL_TEST)/base/orford_txg_logic.v --edit $(METAL_TEST)/metal_edit.tcl \
		--liberty $(METAL_LIBERTY) --out $(METAL_TEST)/orford_txg_metal.v
	awk '!cut && /^metal_connect spare_/ && previous ~ /^metal_disconnect/ { cut = 1; next } { print; previous = $$0 }' \
		$(METAL_TEST)/metal_edit.tcl > $(METAL_TEST)/cut_edit.tcl
	! $(PYTHON) scripts/metal_apply.py --netlist $(METAL_TEST)/base/orford_txg_logic.v --edit $(METAL_TEST)/cut_edit.tcl \
		--liberty $(METAL_LIBERTY) --out $(METAL_TEST)/cut.v
	$(MAKE) equiv EQUIV_NETLIST=$(METAL_TEST)/orford_txg_metal.v EQUIV_RTL=$(METAL_EQUIV_RTL) \
		EQUIV_DIR=$(METAL_TEST)/equiv_patched
	$(MAKE) equiv-differs EQUIV_NETLIST=$(METAL_TEST)/orford_txg_metal.v EQUIV_RTL=$(BUILD)/rtl.f \
		EQUIV_DIR=$(METAL_TEST)/equiv_released
	@echo "metal map test: the edited netlist equals the patched RTL, differs from the released one, and a cut edit is refused"
