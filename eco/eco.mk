# NEIGHBOR DISABLE ECO
# The frozen rtl/, tb/ and model/ stay as they are, so the signed-off databases rebuild from them. The ECO
# works on a copy of the three in build/eco, with every patch in eco/ applied in name order, and its design
# descriptions name the files of that copy.
.PHONY: rtl-eco lint-eco

ECO_BUILD := build/eco
ECO_COPIED := rtl tb model
ECO_SOURCES := $(sort $(shell find $(ECO_COPIED) -type f))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

ECO_SLICE_RTL := $(call design_files,designs/bre_slice_eco.json)
ECO_TOP_RTL := $(call design_files,design_eco.json)
ECO_RAM_MODEL := $(ECO_BUILD)/$(RAM_MODEL)

rtl-eco: $(ECO_BUILD)/applied

$(ECO_BUILD)/sources.md5: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,$(ECO_PATCHES))

# Patches are applied without fuzz, so a hunk that no longer matches the frozen file fails here.
$(ECO_BUILD)/applied: $(ECO_BUILD)/sources.md5
	rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_COPIED))
	mkdir -p $(ECO_BUILD)
	cp -r $(ECO_COPIED) $(ECO_BUILD)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(ECO_SLICE_RTL) $(ECO_TOP_RTL) $(ECO_RAM_MODEL): $(ECO_BUILD)/applied

# LINT
lint-eco: $(ECO_BUILD)/applied
	verilator --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bre_slice \
	    $(ECO_SLICE_RTL) $(ECO_RAM_MODEL) -v $(KIT_CELLS)
	verilator --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bre_top \
	    $(ECO_TOP_RTL) $(ECO_RAM_MODEL) -v $(KIT_CELLS)

# SYNTHESIS
# The patched slice goes through the frozen slice's synthesis recipe, into folders of its own.
.PHONY: synth-slice-eco eq-slice-eco

ECO_SLICE_SYNTH := build/bre_slice_eco/synth

synth-slice-eco: $(ECO_SLICE_SYNTH)/synth.v

$(ECO_SLICE_SYNTH)/inputs.md5: $(ECO_BUILD)/applied FORCE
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

# BENCH
# The bench of the patched copy, built from its own file list, runs every run of design_eco.json.
.PHONY: bench-eco

ECO_BENCH := build/bench-eco

bench-eco: $(ECO_BUILD)/applied
	@mkdir -p $(ECO_BENCH)
	sed -E 's#^(rtl|tb|model)/#$(ECO_BUILD)/\1/#' $(ECO_BUILD)/tb/bre_tb.f > $(ECO_BENCH)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb \
	    -f $(ECO_BENCH)/files.f -j $(THREADS) -o bench -Mdir $(ECO_BENCH)/obj > $(ECO_BENCH)/build.log 2>&1 \
	    || { tail -n 20 $(ECO_BENCH)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design_eco.json"))["bench"]["plusargs"]))' > $(ECO_BENCH)/runs.txt
	@failed=0; while read -r run; do \
	    result=$$(timeout 120 $(ECO_BENCH)/obj/bench $$run +period_ns=0.888 2>&1 | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
	    echo "$$run: $$result"; [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(ECO_BENCH)/runs.txt; echo "bench-eco: $$failed runs failed"; test $$failed -eq 0
-include eco/bench.mk
