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

# SYNTHESIS
# The patched slice goes through the frozen slice's synthesis recipe, into folders of its own.
.PHONY: synth-slice-eco eq-slice-eco

ECO_SLICE_SYNTH := build/bre_slice_eco/synth

synth-slice-eco: $(ECO_SLICE_SYNTH)/synth.v

$(ECO_SLICE_SYNTH)/inputs.md5: $(ECO_BUILD)/rtl.applied FORCE
	$(call stamp,$(ECO_SLICE_RTL) constraints/bre_slice.func.sdc $(SIGNOFF_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY),$(SYNTHESIS_VERSION) $(SLVT_LIMIT))

$(ECO_SLICE_SYNTH)/synth.v: $(ECO_SLICE_SYNTH)/inputs.md5
	$(call synthesize,bre_slice,$(ECO_SLICE_SYNTH),constraints/bre_slice.func.sdc,$(ECO_SLICE_RTL),,rst_n)
	@cat $(ECO_SLICE_SYNTH)/cells.txt

# EQUIVALENCE
# The patched RTL is the reference. The layout ECO names its own netlist here once it has one.
ECO_SLICE_NETLIST ?= $(ECO_SLICE_SYNTH)/synth.v
ECO_SLICE_EQ := build/bre_slice_eco/eq

eq-slice-eco: $(ECO_SLICE_EQ)/equivalent

$(ECO_SLICE_EQ)/inputs.md5: $(ECO_SLICE_NETLIST) $(ECO_SLICE_SYNTH)/synth.v FORCE
	$(call stamp,$(ECO_SLICE_NETLIST) $(ECO_SLICE_SYNTH)/inputs.md5 $(ECO_SLICE_RTL) $(LIBERTY) tools/tools.mk $(EQUIVALENCE_FILES),$(EQUIVALENCE_VERSION))

$(ECO_SLICE_EQ)/equivalent: $(ECO_SLICE_EQ)/inputs.md5
	$(call prove,bre_slice,$(ECO_SLICE_EQ),$(ECO_SLICE_NETLIST),$(ECO_SLICE_RTL),,clk,$(ECO_SLICE_SYNTH)/hints)
