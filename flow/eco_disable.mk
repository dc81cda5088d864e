# NEIGHBOR DISABLE ON THE ROUTED SLICE
# The disable bits are added to the frozen slice by a script on its last
# routed database, the timing ECO's. The synthesized netlist of the patched
# RTL names the new registers and gives the logic in front of them. The GDS,
# timing reports and routed views of the result come from the frozen flow's
# own recipes, run again on the ECO's folders, so the one slice view still
# serves all four instances, mirrored ones included.
.PHONY: eco-disable-slice eco-disable-gds-slice eco-disable-timing-slice eco-disable-views-slice
.PHONY: eco-disable-eq-slice eco-disable-scan-slice eco-disable-gds-top eco-disable-timing-top

DISABLE_BUILD := build/bre_slice_eco
DISABLE_LAYOUT := $(DISABLE_BUILD)/layout
DISABLE_GDS := $(DISABLE_BUILD)/gds
DISABLE_TIMING := $(DISABLE_BUILD)/timing
DISABLE_VIEWS := $(DISABLE_BUILD)/views-routed
DISABLE_NETLIST ?= $(ECO_SLICE_SYNTH)/synth.v
# The chains as the clock stage stitched them again, which the routed slice
# keeps. That stage writes the file beside its database.
DISABLE_CHAINS ?= $(SLICE_CLOCK)/scan_chains.tsv

$(SLICE_CLOCK)/scan_chains.tsv: $(SLICE_CLOCK)/clock.odb ;
DISABLE_OUTPUTS := $(addprefix $(DISABLE_LAYOUT)/,bre_slice.odb bre_slice.def bre_slice.v bre_slice.spef scan_chains.tsv)

# LAYOUT
# The stage's log stands with the frozen stages' logs, in
# build/bre_slice/disable_eco. The calls of the frozen recipes below point
# SLICE_ECO at this stage's folder, and then leave its rule out.
eco-disable-slice: $(DISABLE_LAYOUT)/bre_slice.odb

ifneq ($(SLICE_ECO),$(DISABLE_LAYOUT))

$(DISABLE_LAYOUT)/inputs.md5: $(SLICE_ECO)/bre_slice.odb $(SLICE_ECO)/bre_slice.spef $(DISABLE_NETLIST) \
    $(DISABLE_CHAINS) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/bre_slice/disable_eco.tcl flow/lib/scan.tcl $(BACK_SCRIPTS) \
	    constraints/bre_slice.func.sdc $(SIGNOFF_SDC) $(KIT)/rcx_patterns.rules,$(BACK_SETTINGS))

$(DISABLE_OUTPUTS) &: $(DISABLE_LAYOUT)/inputs.md5
	$(call back_stage,disable_eco,constraints/bre_slice.func.sdc,,$(BACK_CORNERS) FLOW_DB=$(SLICE_ECO)/bre_slice.odb \
	    FLOW_SPEF=$(SLICE_ECO)/bre_slice.spef FLOW_ECO_NETLIST=$(DISABLE_NETLIST) \
	    FLOW_SCAN_CHAINS=$(DISABLE_CHAINS) FLOW_OUT=$(DISABLE_LAYOUT))
	@grep -hE '^disable (before|after)|^disable: [0-9]+ cells added' build/bre_slice/disable_eco/disable_eco.log
endif

# FROZEN FLOW'S RECIPES ON THE ECO'S FOLDERS
# The ECO's database is taken as it is (-o), so these calls never remake it
# by the frozen timing ECO's rule. VARIANT gives their logs folders of their
# own, such as build/bre_slice/extracted-disable.
DISABLE_FOLDERS = VARIANT=-disable SLICE_ECO=$(DISABLE_LAYOUT) SLICE_GDS=$(DISABLE_GDS) SLICE_TIMING=$(DISABLE_TIMING) \
    SLICE_VIEWS_ROUTED=$(DISABLE_VIEWS) SLICE_VIEWS=$(SLICE_VIEWS) $(addprefix -o ,$(DISABLE_OUTPUTS))
DISABLE_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(DISABLE_TIMING)/eco/$(mode)_$(corner).rpt))

# With -o the second make takes the ECO's database as older than anything
# made from it, so what it made from an earlier database would stand. The
# routed views and the timing reports are removed here whenever the ECO's
# database changes; the GDS has a content stamp of its own.
DISABLE_DERIVED := $(DISABLE_BUILD)/derived.stamp

$(DISABLE_DERIVED): $(DISABLE_OUTPUTS)
	rm -rf $(DISABLE_VIEWS) $(DISABLE_TIMING)
	@mkdir -p $(@D)
	touch $@

eco-disable-gds-slice: $(DISABLE_DERIVED)
	$(MAKE) --no-print-directory $(DISABLE_FOLDERS) gds-slice

eco-disable-timing-slice: $(DISABLE_DERIVED)
	$(MAKE) --no-print-directory $(DISABLE_FOLDERS) $(DISABLE_TIMING_REPORTS)

eco-disable-views-slice: $(DISABLE_DERIVED)
	$(MAKE) --no-print-directory $(DISABLE_FOLDERS) views-routed-slice

# EQUIVALENCE AND SCAN
# The routed netlist is proved against the patched RTL by the ECO's own
# equivalence recipe, and its chains are shifted by the slice's scan check.
# -o is not passed down to a second make, so each call names the netlist
# that this one has made.
eco-disable-eq-slice: $(DISABLE_LAYOUT)/bre_slice.v
	$(MAKE) --no-print-directory ECO_SLICE_NETLIST=$< ECO_SLICE_EQ=$(DISABLE_BUILD)/eq-layout -o $< eq-slice-eco

eco-disable-scan-slice: $(DISABLE_LAYOUT)/bre_slice.v
	$(MAKE) --no-print-directory SCAN_SLICE_NETLIST=$< CHECKS_OUT=$(DISABLE_BUILD)/checks check-scan-slice

# TOP WITH THE ECO'S SLICE
# The top's layout stays as it is. Its GDS is merged again with the ECO's
# slice, and it is timed again with the ECO's slice views.
DISABLE_TOP_FOLDERS = VARIANT=-disable TOP_SLICE_VIEWS=$(DISABLE_VIEWS) TOP_SLICE_GDS=$(DISABLE_GDS)/bre_slice.gds \
    TOP_ECO=$(TOP_ECO) TOP_FINISH=$(TOP_FINISH) TOP_GDS=$(DISABLE_BUILD)/top-gds TOP_TIMING=$(DISABLE_BUILD)/top-timing \
    $(addprefix -o ,$(addprefix $(TOP_ECO)/bre_top.,odb def v spef))
DISABLE_TOP_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(DISABLE_BUILD)/top-timing/eco/$(mode)_$(corner).rpt))

# The same for the top's timing reports, which the slice's views and the
# top's own routed database both feed.
DISABLE_TOP_DERIVED := $(DISABLE_BUILD)/top-derived.stamp

$(DISABLE_TOP_DERIVED): $(DISABLE_DERIVED) $(TOP_ECO)/bre_top.odb $(TOP_ECO)/bre_top.spef
	rm -rf $(DISABLE_BUILD)/top-timing
	touch $@

eco-disable-gds-top: eco-disable-gds-slice eco-disable-views-slice
	$(MAKE) --no-print-directory $(DISABLE_TOP_FOLDERS) gds-top

eco-disable-timing-top: eco-disable-views-slice $(DISABLE_TOP_DERIVED)
	$(MAKE) --no-print-directory $(DISABLE_TOP_FOLDERS) $(DISABLE_TOP_TIMING_REPORTS)
	@cat $(DISABLE_TOP_TIMING_REPORTS)
