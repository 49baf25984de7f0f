# Layout stages of orford_txg; each stage starts from the database that the one before saved

# Outline: orford_txg, the specification's, in build/pnr, or orford_txg_compact, the derivative, in
# build/compact/pnr. Both take the same netlist and scripts; flow/settings.tcl and the project's
# checks read OUTLINE from the environment.
OUTLINE ?= orford_txg
export OUTLINE
ifeq ($(OUTLINE),orford_txg)
LAYOUT_BUILD := $(BUILD)
else ifeq ($(OUTLINE),orford_txg_compact)
LAYOUT_BUILD := $(BUILD)/compact
else
$(error OUTLINE $(OUTLINE) is neither orford_txg nor orford_txg_compact)
endif
PNR_DIR := $(LAYOUT_BUILD)/pnr
PNR_NETLIST := $(BUILD)/synth/orford_txg.v
PNR_ENV := PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	RELEASE_DIR=$(BUILD)/release THREADS=$(THREADS) PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS)
PNR_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_SOURCES) $(BUILD)/release/shapes.txt

# $< is the stage script; its log goes beside the database
define pnr_stage
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR_RUN) $< > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; exit 1)
endef

.PHONY: outline floorplan pdn supply place cts route eco final layout gds picture hold-report hold-compare \
	check-floorplan slack-profile

outline: $(PNR_NETLIST) $(PNR_COMMON)
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR_RUN) flow/size.tcl

floorplan: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan.tcl $(PNR_COMMON) $(PNR_NETLIST)
	$(pnr_stage)

pdn: $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/2_pdn.odb: flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb
	$(pnr_stage)

# Bump sites on the grid's M9 straps, for sign-off's IR check; sign-off compares the committed copy
supply: $(PNR_DIR)/supply.toml
$(PNR_DIR)/supply.toml: scripts/bump_sites.py $(PNR_DIR)/2_pdn.odb
	$(PYTHON) scripts/bump_sites.py --def $(PNR_DIR)/2_pdn.def --out $@

place: $(PNR_DIR)/3_place.odb
$(PNR_DIR)/3_place.odb: flow/place.tcl flow/scan.tcl flow/spares.tcl $(PNR_DIR)/2_pdn.odb
	$(pnr_stage)

cts: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/4_cts.odb: flow/cts.tcl $(PNR_DIR)/3_place.odb
	$(pnr_stage)

route: $(PNR_DIR)/5_route.odb
$(PNR_DIR)/5_route.odb: flow/route.tcl $(PNR_DIR)/4_cts.odb
	$(pnr_stage)

# Parasitics of a routed stage from its DEF, by the open tool's extractor, which sign-off runs. The
# router's own extractor read 9% more net capacitance, so the flow saw short paths slower than sign-off.
EXTRACT_RUN = openroad -exit -no_init -threads $(THREADS)
$(PNR_DIR)/5_route.spef $(PNR_DIR)/6_final.spef: $(PNR_DIR)/%.spef: flow/extract.tcl $(PNR_DIR)/%.odb
	$(PNR_ENV) EXTRACT_STAGE=$* $(EXTRACT_RUN) $< > $(PNR_DIR)/$*_extract.log 2>&1 || (tail -30 $(PNR_DIR)/$*_extract.log; exit 1)

eco: $(PNR_DIR)/5_eco.odb
$(PNR_DIR)/5_eco.odb: flow/eco.tcl $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.spef
	$(pnr_stage)

# The kit has one set of extraction rules, so every corner takes the same parasitics
FINAL_SPEFS := $(PNR_DIR)/orford_txg.ss.spef $(PNR_DIR)/orford_txg.ff.spef
final: $(PNR_DIR)/6_final.odb $(FINAL_SPEFS) $(PNR_DIR)/6_report.log
$(PNR_DIR)/6_final.odb: flow/finish.tcl $(PNR_DIR)/5_eco.odb
	$(pnr_stage)
$(FINAL_SPEFS): $(PNR_DIR)/6_final.spef
	cp $< $@
$(PNR_DIR)/6_report.log: flow/final_report.tcl $(PNR_DIR)/6_final.odb $(FINAL_SPEFS)
	$(PNR_ENV) $(PNR_RUN) $< > $@.partial 2>&1 || (tail -30 $@.partial; exit 1)
	mv $@.partial $@

gds: $(PNR_DIR)/orford_txg.gds
$(PNR_DIR)/orford_txg.gds: scripts/gds_merge.py $(PNR_DIR)/6_final.odb
	$(PYTHON) scripts/gds_merge.py --def $(PNR_DIR)/6_final.def --release $(BUILD)/release \
		--out $@ > $(PNR_DIR)/gds.log 2>&1 || (tail -30 $(PNR_DIR)/gds.log; exit 1)

picture: $(PNR_DIR)/orford_txg.png
$(PNR_DIR)/orford_txg.png: flow/picture.tcl $(PNR_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_FILE=$(abspath $@) \
		RELEASE_DIR=$(BUILD)/release openroad -gui -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

layout: final views gds picture supply slack-profile

# Setup slack at SS by unit, with each unit's worst path, on one stage: 3_place and 4_cts on the
# placement's estimate, 6_final on its extracted parasitics
PROFILE_STAGE ?= 6_final
PROFILE_FILE := $(PNR_DIR)/reports/slack_profile_$(PROFILE_STAGE).txt
slack-profile: $(PROFILE_FILE)
$(PROFILE_FILE): flow/slack_profile.tcl $(PNR_DIR)/$(PROFILE_STAGE).odb $(if $(filter 6_final,$(PROFILE_STAGE)),$(FINAL_SPEFS))
	$(PNR_ENV) CORNERS=ss PROFILE_STAGE=$(PROFILE_STAGE) \
		$(if $(filter 6_final,$(PROFILE_STAGE)),PROFILE_SPEF=$(PNR_DIR)/orford_txg.ss.spef) \
		$(PNR_RUN) flow/slack_profile.tcl > $(PNR_DIR)/slack_profile_$(PROFILE_STAGE).log 2>&1 || \
		(tail -30 $(PNR_DIR)/slack_profile_$(PROFILE_STAGE).log; exit 1)
	head -18 $@

# Hold buffers by the class of endpoint they serve, at FF on the final parasitics
hold-report: $(PNR_DIR)/6_final.odb $(FINAL_SPEFS)
	$(PNR_ENV) CORNERS=ff $(PNR_RUN) flow/hold_report.tcl > $(PNR_DIR)/hold_report.log 2>&1 || (tail -30 $(PNR_DIR)/hold_report.log; exit 1)
	cat $(PNR_DIR)/reports/hold_cells_ff.txt

# Hold slack of every endpoint at FF against sign-off's timing of the same layout, in each mode; the
# twenty worst must agree within 1 ps
SIGNOFF_TIMING ?= $(BUILD)/signoff_slack/timing
hold-compare: $(PNR_DIR)/6_final.odb $(FINAL_SPEFS)
	for mode in func shift; do \
		$(PNR_ENV) CORNERS=ff SIGNOFF_MODE=$$mode SIGNOFF_FACTS=$(SIGNOFF_TIMING)/$$mode/FF/sta.tsv $(PNR_RUN) \
			flow/hold_compare.tcl > $(PNR_DIR)/hold_compare_$$mode.log 2>&1 || { tail -30 $(PNR_DIR)/hold_compare_$$mode.log; exit 1; }; \
		cat $(PNR_DIR)/reports/hold_compare_$${mode}_ff.txt; \
	done

# Floorplan and scan targets on the placed design; each broken case derived from it must fail
check-floorplan: $(PNR_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/3_place.def --floorplan $(PNR_DIR)/1_floorplan.def \
		--release $(BUILD)/release
	mkdir -p $(PNR_DIR)/cases
	for change in macro_turned cell_in_keepout pin_moved macro_shifted; do \
		$(PYTHON) tests/cases/break_floorplan.py $$change $(PNR_DIR)/3_place.def $(PNR_DIR)/cases/$$change.def || exit 1; \
		if $(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/cases/$$change.def --floorplan $(PNR_DIR)/1_floorplan.def \
			--release $(BUILD)/release > $(PNR_DIR)/cases/$$change.log; then \
			echo "check_floorplan passed the broken case $$change"; exit 1; \
		fi; \
		grep FAIL $(PNR_DIR)/cases/$$change.log; \
	done

# Spare cell islands against the plan in flow/settings.tcl; each broken case derived from the
# layout must fail, and on the test named after its colon
SPARES_DEF ?= $(PNR_DIR)/6_final.def
.PHONY: check-spares
check-spares: $(SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $(SPARES_DEF) --release $(BUILD)/release
	mkdir -p $(PNR_DIR)/cases
	for case in island_removed:logic input_cut:open edge_removed:macro clock_alone:only; do \
		change=$${case%%:*}; test=$${case#*:}; \
		$(PYTHON) tests/cases/break_spares.py $$change $(SPARES_DEF) $(PNR_DIR)/cases/spares_$$change.def || exit 1; \
		if $(PYTHON) scripts/check_spares.py $(PNR_DIR)/cases/spares_$$change.def --release $(BUILD)/release \
			> $(PNR_DIR)/cases/spares_$$change.log; then \
			echo "check_spares passed the broken case $$change"; exit 1; \
		fi; \
		grep "FAIL.*$$test" $(PNR_DIR)/cases/spares_$$change.log | head -3; \
		grep -q "FAIL.*$$test" $(PNR_DIR)/cases/spares_$$change.log || \
			{ echo "check_spares failed the broken case $$change, but not on its $$test test"; exit 1; }; \
	done
