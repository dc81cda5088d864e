# NEIGHBOR DISABLE ECO
# The frozen rtl/ stays as it is, so the signed-off databases rebuild from it. The ECO's RTL is a copy in
# build/eco/rtl with every patch in eco/ that touches rtl/ applied in name order.
.PHONY: rtl-eco lint-eco

ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv))
ECO_PATCHES := $(sort $(foreach patch,$(wildcard eco/*.patch),$(if $(shell grep -l '^+++ b/rtl/' $(patch)),$(patch))))

eco_copy = $(patsubst rtl/%,$(ECO_RTL)/%,$(1))
ECO_SLICE_RTL := $(call eco_copy,$(SLICE_RTL))
ECO_TOP_RTL := $(call eco_copy,$(TOP_RTL))
ECO_RAM_MODEL := $(call eco_copy,$(RAM_MODEL))

rtl-eco: $(ECO_BUILD)/rtl.applied

$(ECO_BUILD)/rtl.md5: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,$(ECO_PATCHES))

# Patches are applied without fuzz, so a hunk that no longer matches the frozen file fails here.
$(ECO_BUILD)/rtl.applied: $(ECO_BUILD)/rtl.md5
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp -r rtl/. $(ECO_RTL)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(ECO_SLICE_RTL) $(ECO_TOP_RTL) $(ECO_RAM_MODEL): $(ECO_BUILD)/rtl.applied

# LINT
lint-eco: $(ECO_BUILD)/rtl.applied
	verilator --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bre_slice \
	    $(ECO_SLICE_RTL) $(ECO_RAM_MODEL) -v $(KIT_CELLS)
	verilator --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bre_top \
	    $(ECO_TOP_RTL) $(ECO_RAM_MODEL) -v $(KIT_CELLS)
