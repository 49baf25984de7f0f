# Placement trial of one AES unit in each S-box form: make unit-trial

UNIT_DIR := $(BUILD)/unit_trial
UNIT_FORMS := composite table
UNIT_SOURCES := rtl/txg_clock_gate.v rtl/txg_aes_sbox.v rtl/txg_aes_sbox_table.v rtl/txg_aes_unit.v

.PHONY: unit-trial
.PRECIOUS: $(UNIT_DIR)/%/txg_aes_unit.v

unit-trial: $(foreach form,$(UNIT_FORMS),$(UNIT_DIR)/$(form)/summary.txt)
	@cat $^

$(UNIT_DIR)/%/txg_aes_unit.v: $(UNIT_SOURCES) flow/unit_trial.sdc tools/unit_synth.tcl tools/cell_libraries.tcl
	mkdir -p $(@D)
	$(SYNTH_RUN) tools/unit_synth.tcl $(@D) $* $(THREADS) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

$(UNIT_DIR)/%/summary.txt: $(UNIT_DIR)/%/txg_aes_unit.v flow/unit_trial.tcl flow/setup.tcl flow/settings.tcl \
		flow/unit_trial.sdc $(BUILD)/release/shapes.txt
	PNR_DIR=$(@D) NETLIST=$< SDC_FILE=flow/unit_trial.sdc RELEASE_DIR=$(BUILD)/release CORNERS=ss \
		UNIT_FORM=$* THREADS=$(THREADS) $(PNR_RUN) flow/unit_trial.tcl > $(@D)/place.log 2>&1 \
		|| (tail -30 $(@D)/place.log; exit 1)
