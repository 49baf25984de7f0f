# Two slices from one outline's hand-off views at a chip top: routed pin to pin, the routes held to
# the LEF's obstruction and the LEF's obstruction to the block's GDS, and the port paths and the
# ring hop timed with the Liberty views at both speed grades. Three broken views, and the good
# routes under a slice placed 1 um off, must each fail.

CHIP_TOP_CELL ?= $(or $(HANDOFF_CELL),$(OUTLINE))
CHIP_TOP_VIEWS ?= $(LAYOUT_BUILD)/handoff
CHIP_TOP_DIR ?= $(LAYOUT_BUILD)/chip_top
CHIP_TOP_KIT := $(FLOW_HOME)/platforms/asap7
CHIP_TOP_DRIVERS := --driver ss=$(CHIP_TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	ff=$(CHIP_TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
CHIP_TOP_GRADES := 1100 1250
CHIP_TOP_VIEW = $(CHIP_TOP_VIEWS)/$(CHIP_TOP_CELL)$(1)
CHIP_TOP_ENV = CHIP_DIR=$(1) PNR_DIR=$(1) RELEASE_DIR=$(BUILD)/release THREADS=$(THREADS) PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS)

# $(1) folder, $(2) further options of the views
chip_top_prepare = $(PYTHON) tests/chip_top.py prepare --handoff $(CHIP_TOP_VIEWS) --cell $(CHIP_TOP_CELL) --out $(1) \
	--grades $(CHIP_TOP_GRADES) $(CHIP_TOP_DRIVERS) $(2)

# $(1) LEF
chip_top_obstruction = $(PYTHON) tests/chip_top.py obstruction --lef $(1) --gds $(call CHIP_TOP_VIEW,.gds) \
	--cell $(CHIP_TOP_CELL) --platform $(CHIP_TOP_KIT) --threads $(THREADS)

# $(1) DEF, $(2) LEF, $(3) folder of its route
chip_top_wires = $(PYTHON) tests/chip_top.py wires --def $(1) --lef $(2) --cell $(CHIP_TOP_CELL) \
	--kit-lefs $(3)/kit_lefs.txt --drc $(3)/route_drc.rpt

# $(1) folder, $(2) LEF: pins and the clocks' repeaters, routing, and the routes against the LEF
chip_top_route = ( $(call CHIP_TOP_ENV,$(1)) CORNERS=ss CHIP_GRADE=$(lastword $(CHIP_TOP_GRADES)) \
		CHIP_LIBERTY=$(call CHIP_TOP_VIEW,_func_ss.lib) $(PNR_RUN) tests/chip_top_place.tcl > $(1)/place.log 2>&1 \
		|| { grep -E "ERROR" $(1)/place.log || tail -5 $(1)/place.log; exit 1; }; \
	$(call CHIP_TOP_ENV,$(1)) $(PNR_RUN) tests/chip_top_route.tcl > $(1)/route.log 2>&1 \
		|| { grep -E "ERROR" $(1)/route.log || tail -5 $(1)/route.log; exit 1; }; \
	$(call chip_top_wires,$(1)/chip_top.def,$(2),$(1)) )

# $(1) folder, $(2) SS and $(3) FF Liberty: setup at SS and hold at FF, one corner a session
chip_top_timing = ( for grade in $(CHIP_TOP_GRADES); do for corner in ss ff; do \
		liberty=$(2); if [ $$corner = ff ]; then liberty=$(3); fi; \
		$(call CHIP_TOP_ENV,$(1)) CORNERS=$$corner CHIP_GRADE=$$grade CHIP_LIBERTY=$$liberty \
			$(PNR_RUN) tests/chip_top_timing.tcl > $(1)/timing_$${grade}_$$corner.log 2>&1 \
			|| { tail -5 $(1)/timing_$${grade}_$$corner.log; exit 1; }; \
	done; done; \
	$(PYTHON) tests/chip_top.py timing --dir $(1) --grades $(CHIP_TOP_GRADES) > $(1)/chip_top.txt; \
	status=$$?; cat $(1)/chip_top.txt; exit $$status )

# $(1) case, $(2) commands that must fail
define chip_top_case
	mkdir -p $(CHIP_TOP_DIR)/cases/$(1)
	@if ( $(2) ) > $(CHIP_TOP_DIR)/cases/$(1).log 2>&1; then echo "chip top: the $(1) case passed"; exit 1; fi
	@echo "$(1):"; grep -E "FAIL|ERROR" $(CHIP_TOP_DIR)/cases/$(1).log | head -3
endef

# The broken cases: a LEF pin without its shape, a LEF without the obstruction on M6, an SS Liberty
# view without the ring input's setup arc, timed on the good routes, and the good routes with slice1
# placed 1 um north, so that the wires to its north pins end inside its obstruction
.PHONY: chip-top
chip-top:
	rm -rf $(CHIP_TOP_DIR)
	mkdir -p $(CHIP_TOP_DIR)
	$(call chip_top_prepare,$(CHIP_TOP_DIR))
	$(call chip_top_obstruction,$(call CHIP_TOP_VIEW,.lef))
	$(call chip_top_route,$(CHIP_TOP_DIR),$(call CHIP_TOP_VIEW,.lef))
	$(call CHIP_TOP_ENV,$(CHIP_TOP_DIR)) $(EXTRACT_RUN) tests/chip_top_extract.tcl > $(CHIP_TOP_DIR)/extract.log 2>&1 \
		|| (tail -5 $(CHIP_TOP_DIR)/extract.log; exit 1)
	$(call chip_top_timing,$(CHIP_TOP_DIR),$(call CHIP_TOP_VIEW,_func_ss.lib),$(call CHIP_TOP_VIEW,_func_ff.lib))
	$(call chip_top_case,pin_shape,\
		$(PYTHON) tests/cases/break_view.py pin_shape $(call CHIP_TOP_VIEW,.lef) $(CHIP_TOP_DIR)/cases/pin_shape/$(CHIP_TOP_CELL).lef dsc_valid \
		&& $(call chip_top_prepare,$(CHIP_TOP_DIR)/cases/pin_shape,--lef $(CHIP_TOP_DIR)/cases/pin_shape/$(CHIP_TOP_CELL).lef) \
		&& $(call chip_top_route,$(CHIP_TOP_DIR)/cases/pin_shape,$(CHIP_TOP_DIR)/cases/pin_shape/$(CHIP_TOP_CELL).lef))
	$(call chip_top_case,obstruction,\
		$(PYTHON) tests/cases/break_view.py obstruction $(call CHIP_TOP_VIEW,.lef) $(CHIP_TOP_DIR)/cases/obstruction/$(CHIP_TOP_CELL).lef M6 \
		&& $(call chip_top_obstruction,$(CHIP_TOP_DIR)/cases/obstruction/$(CHIP_TOP_CELL).lef))
	$(call chip_top_case,arc,\
		$(PYTHON) tests/cases/break_view.py arc $(call CHIP_TOP_VIEW,_func_ss.lib) $(CHIP_TOP_DIR)/cases/arc/$(CHIP_TOP_CELL)_func_ss.lib \
			rng_in_valid:setup_rising \
		&& $(call chip_top_prepare,$(CHIP_TOP_DIR)/cases/arc,--lib-ss $(CHIP_TOP_DIR)/cases/arc/$(CHIP_TOP_CELL)_func_ss.lib) \
		&& ln -s $(abspath $(CHIP_TOP_DIR))/chip_top.def $(abspath $(CHIP_TOP_DIR))/chip_top.spef $(CHIP_TOP_DIR)/cases/arc/ \
		&& $(call chip_top_timing,$(CHIP_TOP_DIR)/cases/arc,$(CHIP_TOP_DIR)/cases/arc/$(CHIP_TOP_CELL)_func_ss.lib,$(call CHIP_TOP_VIEW,_func_ff.lib)))
	$(call chip_top_case,slice_moved,\
		$(PYTHON) tests/cases/break_view.py slice_moved $(CHIP_TOP_DIR)/chip_top.def $(CHIP_TOP_DIR)/cases/slice_moved/chip_top.def slice1 \
		&& $(call chip_top_wires,$(CHIP_TOP_DIR)/cases/slice_moved/chip_top.def,$(call CHIP_TOP_VIEW,.lef),$(CHIP_TOP_DIR)))

# Picture of the routed chip top
.PHONY: chip-top-picture
chip-top-picture: $(CHIP_TOP_DIR)/chip_top.png
$(CHIP_TOP_DIR)/chip_top.png: tests/chip_top_picture.tcl $(CHIP_TOP_DIR)/chip_top.def
	QT_QPA_PLATFORM=offscreen CHIP_DIR=$(CHIP_TOP_DIR) CHIP_LEF=$(abspath $(call CHIP_TOP_VIEW,.lef)) \
		PICTURE_FILE=$(abspath $@) openroad -gui -no_init tests/chip_top_picture.tcl > $(CHIP_TOP_DIR)/picture.log 2>&1
