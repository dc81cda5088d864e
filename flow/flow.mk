# LAYOUT FLOW
# Stages run in the layout tool, each from the database that the stage before
# it saved. PNR is the tool's command line; PICTURE renders a DEF.
PNR_THREADS ?= 4
PNR_TIMEOUT ?= 3h
PICTURE ?= openroad -no_splash -exit

.PHONY: floorplan-slice place-slice views-slice check-floorplan-slice picture-slice
.PHONY: floorplan-top place-top check-constraints-top picture-top

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT)/lef/fakeram7_64x256.lef

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Liberty of one corner (SS, TT or FF) for the slice's timing views, in the
# order of LIBERTY. The first file of a group is taken where the kit has two.
corner_liberty = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(firstword $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) $(NLDM)/fakeram7_64x256.lib

# RAM ARRANGEMENT
# The slice's RAMs stand in rows along its north and south edges.
# SLICE_RAMS=columns builds the trial with a RAM column on the west edge
# instead, from its own floorplan script and into folders of its own; the
# synthesized netlist is shared.
SLICE_RAMS ?= rows
ifeq ($(SLICE_RAMS),columns)
VARIANT := $(VARIANT)-columns
SLICE_FLOORPLAN_SCRIPT := flow/bre_slice/floorplan_columns.tcl
else ifeq ($(SLICE_RAMS),rows)
SLICE_FLOORPLAN_SCRIPT := flow/bre_slice/floorplan.tcl
else
$(error SLICE_RAMS must be rows or columns)
endif
export FLOW_SLICE_RAMS = $(SLICE_RAMS)

SLICE_FLOORPLAN := build/bre_slice/floorplan$(VARIANT)
SLICE_PLACE := build/bre_slice/place$(VARIANT)
SLICE_VIEWS := build/bre_slice/views$(VARIANT)
TOP_FLOORPLAN := build/bre_top/floorplan$(VARIANT)
TOP_PLACE := build/bre_top/place$(VARIANT)

# The placed netlist is the one that equivalence proves, and the placed DEF
# the one that the early sign-off judges.
SLICE_NETLIST = $(SLICE_PLACE)/place.v
SLICE_EARLY = $(SLICE_PLACE)/place.def

# $(call layout,level,stage,netlist,constraints,LEF files,Liberty files[,more variables,log suffix,script])
define layout
@mkdir -p build/$(1)/$(2)$(VARIANT)
FLOW_BUILD=build/$(1) FLOW_VARIANT=$(VARIANT) FLOW_NETLIST=$(3) FLOW_SDC=$(4) PLATFORM_DIR=$(KIT) \
    FLOW_LEF_FILES='$(5)' FLOW_LIB_FILES='$(6)' $(7) \
    timeout $(PNR_TIMEOUT) $(PNR) $(or $(9),flow/$(1)/$(2).tcl) > build/$(1)/$(2)$(VARIANT)/$(2)$(8).log 2>&1 \
    || { tail -n 40 build/$(1)/$(2)$(VARIANT)/$(2)$(8).log; exit 1; }
@grep -hE '^(outline|utilization|height|slice|strip|scan|  chain|check_setup|macros|supplies|worst|tns|Design area|scan_en|route |timing view)' \
    build/$(1)/$(2)$(VARIANT)/$(2)$(8).log || true
endef

# $(call picture,DEF,LEF files,picture[,width in pixels])
define picture
QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(1) FLOW_LEF_FILES='$(2)' FLOW_PICTURE=$(3) $(if $(4),FLOW_PICTURE_WIDTH=$(4)) \
    timeout 10m $(PICTURE) flow/lib/picture.tcl > $(3:.png=_picture.log) 2>&1 || { tail -n 20 $(3:.png=_picture.log); exit 1; }
@echo wrote $(3)
endef

# SLICE
floorplan-slice: $(SLICE_FLOORPLAN)/floorplan.odb
place-slice: $(SLICE_PLACE)/place.odb
picture-slice: $(SLICE_PLACE)/place.png

$(SLICE_FLOORPLAN)/floorplan.odb: $(SLICE_SYNTH)/synth.v constraints/bre_slice.func.sdc $(FLOW_LIB) \
    flow/bre_slice/setup.tcl $(SLICE_FLOORPLAN_SCRIPT) flow/bre_slice/pdn.tcl flow/scan/swap.tcl
	$(call layout,bre_slice,floorplan,$(SLICE_SYNTH)/synth.v,constraints/bre_slice.func.sdc,$(KIT_LEF),$(LIBERTY),,,$(SLICE_FLOORPLAN_SCRIPT))

# Placement stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an open supply pin.
$(SLICE_PLACE)/place.odb $(SLICE_PLACE)/place.def $(SLICE_PLACE)/place.v $(SLICE_VIEWS)/bre_slice.lef &: \
    $(SLICE_FLOORPLAN)/floorplan.odb flow/bre_slice/place.tcl flow/scan/stitch.tcl $(FLOW_HOOKS)
	$(call layout,bre_slice,place,,constraints/bre_slice.func.sdc,$(KIT_LEF),$(LIBERTY))

# TIMING VIEWS
# One session for each corner, with that corner's Liberty alone: with several
# loaded, every view gets the slow corner's clock-to-output. The views are
# written from a copy of the functional constraints without the driving cell,
# which the model would otherwise count into every arc, and without the case
# analysis on scan_en. The slice gates its chains' ends with scan_en, so with
# it held at 0 the view would have no scan arcs, and the top's shift mode,
# which times the same view, would find the slices' scan outputs unconstrained.
# The top's functional constraints hold the slices' scan pins off instead.
views-slice: $(foreach corner,slow typical fast,$(SLICE_VIEWS)/bre_slice_$(corner).lib)

view_constraints_dropped := ^set_driving_cell|^set_case_analysis 0 \[get_ports scan_en\]$$

$(SLICE_VIEWS)/bre_slice.views.sdc: constraints/bre_slice.func.sdc flow/flow.mk
	@mkdir -p $(@D)
	test $$(grep -Ec '$(view_constraints_dropped)' $<) -eq 2
	{ echo "# Made by flow/flow.mk from $< without set_driving_cell and the case analysis on scan_en, for the timing views."; \
	    grep -Ev '$(view_constraints_dropped)' $<; } > $@

view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

$(SLICE_VIEWS)/bre_slice_%.lib: $(SLICE_PLACE)/place.odb $(SLICE_VIEWS)/bre_slice.views.sdc flow/bre_slice/views.tcl
	$(call layout,bre_slice,views,,$(SLICE_VIEWS)/bre_slice.views.sdc,$(KIT_LEF),$(call corner_liberty,$(call view_corner,$*)),FLOW_CORNER=$*,_$*)

$(SLICE_PLACE)/place.png: $(SLICE_PLACE)/place.def
	$(call picture,$<,$(KIT_LEF),$@)

# The floorplan and scan check holds the floorplan and the placed slice to
# their targets. FLOORPLAN_CASE names a script that spoils the database first,
# as the cases in tests/cases do, to see the check fail.
FLOORPLAN_CASE ?=
check_floorplan = FLOW_BUILD=build/bre_slice FLOW_VARIANT=$(VARIANT) FLOW_LEF_FILES='$(KIT_LEF)' \
    FLOW_CHECK_STAGE=$(1) FLOW_CHECK_DB=$(2) $(if $(FLOORPLAN_CASE),FLOW_CHECK_CASE=$(FLOORPLAN_CASE)) \
    timeout 10m $(PNR) flow/check/floorplan_check.tcl

check-floorplan-slice: $(SLICE_FLOORPLAN)/floorplan.odb $(SLICE_PLACE)/place.odb
	$(call check_floorplan,floorplan,$(SLICE_FLOORPLAN)/floorplan.odb)
	$(call check_floorplan,place,$(SLICE_PLACE)/place.odb)

# TOP
TOP_LEF = $(KIT_LEF) $(SLICE_VIEWS)/bre_slice.lef
TOP_LIBERTY = $(LIBERTY) $(SLICE_VIEWS)/bre_slice_slow.lib

floorplan-top: $(TOP_FLOORPLAN)/floorplan.odb
place-top: $(TOP_PLACE)/place.odb
picture-top: $(TOP_PLACE)/place.png $(TOP_PLACE)/top_small.png

$(TOP_FLOORPLAN)/floorplan.odb: $(TOP_SYNTH)/synth.v constraints/bre_top.func.sdc $(FLOW_LIB) \
    $(SLICE_VIEWS)/bre_slice.lef $(SLICE_VIEWS)/bre_slice_slow.lib \
    flow/bre_top/setup.tcl flow/bre_top/floorplan.tcl flow/bre_top/pdn.tcl flow/scan/swap.tcl
	$(call layout,bre_top,floorplan,$(TOP_SYNTH)/synth.v,constraints/bre_top.func.sdc,$(TOP_LEF),$(TOP_LIBERTY))

$(TOP_PLACE)/place.odb $(TOP_PLACE)/place.def $(TOP_PLACE)/place.v &: $(TOP_FLOORPLAN)/floorplan.odb flow/bre_top/place.tcl \
    flow/scan/stitch.tcl
	$(call layout,bre_top,place,,constraints/bre_top.func.sdc,$(TOP_LEF),$(TOP_LIBERTY))

# The constraint check of placement, on the floorplan alone. CONSTRAINTS_CASE
# names constraints to check instead, as the cases in tests/cases do, to see
# the check fail.
CONSTRAINTS_CASE ?=
check-constraints-top: $(TOP_FLOORPLAN)/floorplan.odb
	FLOW_BUILD=build/bre_top FLOW_VARIANT=$(VARIANT) FLOW_LEF_FILES='$(TOP_LEF)' FLOW_LIB_FILES='$(TOP_LIBERTY)' \
	    FLOW_CHECK_DB=$< FLOW_SDC=$(or $(CONSTRAINTS_CASE),constraints/bre_top.func.sdc) FLOW_RESET_PORTS='rst_n presetn' \
	    timeout 10m $(PNR) flow/check/constraints_check.tcl

$(TOP_PLACE)/place.png: $(TOP_PLACE)/place.def
	$(call picture,$<,$(TOP_LEF),$@)

# The README shows this one.
$(TOP_PLACE)/top_small.png: $(TOP_PLACE)/place.def
	$(call picture,$<,$(TOP_LEF),$@,800)
