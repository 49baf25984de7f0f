# Release 1.2: functional ECO on release 1.1's routed database. The RTL and testbench stay as released;
# their changes are patches in eco/, applied here to copies.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-src

# Patched copies of the RTL and testbench
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv tb/*.svh tb/models/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do (cd $(ECO_SRC) && patch -s -p1 < $(CURDIR)/$$patch) || exit 1; done
	touch $@
