# SLICE BACK END
# Clock tree, routing, fill and outputs, the ECO on the routed database, the
# GDS, timing on extracted wires and the routed timing views. Each stage starts
# from the database that the stage before it saved, and runs again when the
# content of its inputs or settings changes (see the content stamps in the
# Makefile).
.PHONY: clock-slice route-slice finish-slice eco-slice gds-slice timing-slice views-routed-slice

SLICE_CLOCK := build/bre_slice/clock$(VARIANT)
SLICE_ROUTE := build/bre_slice/route$(VARIANT)
SLICE_FINISH := build/bre_slice/finish$(VARIANT)
SLICE_ECO := build/bre_slice/eco$(VARIANT)
SLICE_GDS := build/bre_slice/gds$(VARIANT)
SLICE_TIMING := build/bre_slice/timing$(VARIANT)
SLICE_VIEWS_ROUTED := build/bre_slice/views-routed$(VARIANT)

# Stages after placement repair setup at the slow corner and hold at the slow
# and the fast one, so they load both, each under its own corner.
SLOW_LIBERTY = $(call corner_liberty,SS)
FAST_LIBERTY = $(call corner_liberty,FF)
BACK_CORNERS = FLOW_SLOW_LIB_FILES='$(SLOW_LIBERTY)' FLOW_FAST_LIB_FILES='$(FAST_LIBERTY)'
BACK_SCRIPTS = $(FLOW_HOOKS) flow/lib/finish.tcl flow/lib/extracted.tcl flow/lib/common.tcl flow/lib/back.tcl flow/lib/checks.tcl flow/lib/congestion.tcl flow/lib/scan.tcl flow/scan/restitch.tcl flow/bre_slice/setup.tcl
# ALLOW_DIRTY_ROUTE=1 takes a new floorplan through global-route overflow, an
# unfinished detailed route and connection faults in extraction, as a first
# pass (flow/lib/back.tcl). Without it the slice's route stage accepts only the
# band's residual overflow up to the plan's bound.
ALLOW_DIRTY_ROUTE ?= 0
export FLOW_ALLOW_DIRTY = $(ALLOW_DIRTY_ROUTE)
BACK_SETTINGS = $(PNR_THREADS) $(KIT_LEF) $(SLOW_LIBERTY) $(FAST_LIBERTY) dirty=$(ALLOW_DIRTY_ROUTE)

# $(call back_stage,stage,constraints,Liberty files[,more variables,log suffix])
back_stage = $(call layout,bre_slice,$(1),,$(2),$(KIT_LEF),$(3),$(4),$(5))

# CLOCK TREE
clock-slice: $(SLICE_CLOCK)/clock.odb

$(SLICE_CLOCK)/inputs.md5: $(SLICE_PLACE)/place.odb FORCE
	$(call stamp,$< flow/bre_slice/clock.tcl $(BACK_SCRIPTS) constraints/bre_slice.func.sdc $(SIGNOFF_SDC),$(BACK_SETTINGS))

$(SLICE_CLOCK)/clock.odb $(SLICE_CLOCK)/clock.def &: $(SLICE_CLOCK)/inputs.md5
	$(call back_stage,clock,constraints/bre_slice.func.sdc,,$(BACK_CORNERS))
	@grep -hE '^(clock (slow|fast)|RAM clock branch|after|.*hold cells)' $(SLICE_CLOCK)/clock.log

# ROUTING
# Global routing stops on overflow. The detailed router takes 20 to 40
# minutes on four threads.
route-slice: $(SLICE_ROUTE)/route.odb

$(SLICE_ROUTE)/inputs.md5: $(SLICE_CLOCK)/clock.odb FORCE
	$(call stamp,$< flow/bre_slice/route.tcl $(BACK_SCRIPTS) constraints/bre_slice.func.sdc $(SIGNOFF_SDC),$(BACK_SETTINGS))

$(SLICE_ROUTE)/route.odb $(SLICE_ROUTE)/route.def &: $(SLICE_ROUTE)/inputs.md5
	$(call back_stage,route,constraints/bre_slice.func.sdc,,$(BACK_CORNERS))
	@grep -hE '^(global route|wire length|worst mouth|route hold cells)' $(SLICE_ROUTE)/route.log
	@echo "router violations: $$(grep -c '^violation type' $(SLICE_ROUTE)/route_drc.rpt || true)"

# FILL AND OUTPUTS
finish-slice: $(SLICE_FINISH)/bre_slice.odb

$(SLICE_FINISH)/inputs.md5: $(SLICE_ROUTE)/route.odb FORCE
	$(call stamp,$< flow/bre_slice/finish.tcl $(BACK_SCRIPTS) $(KIT)/rcx_patterns.rules,$(BACK_SETTINGS))

$(SLICE_FINISH)/bre_slice.odb $(SLICE_FINISH)/bre_slice.def $(SLICE_FINISH)/bre_slice.v $(SLICE_FINISH)/bre_slice.spef &: \
    $(SLICE_FINISH)/inputs.md5
	$(call back_stage,finish,constraints/bre_slice.func.sdc,,$(BACK_CORNERS))
	@grep -hE '^(wire length|supplies|utilization|Design area)' $(SLICE_FINISH)/finish.log

# ECO
# The last misses are repaired on the routed database, with the parasitics
# extracted from it, and only the changed nets are routed again.
eco-slice: $(SLICE_ECO)/bre_slice.odb

$(SLICE_ECO)/inputs.md5: $(SLICE_FINISH)/bre_slice.odb $(SLICE_FINISH)/bre_slice.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/bre_slice/eco.tcl $(BACK_SCRIPTS) constraints/bre_slice.func.sdc $(SIGNOFF_SDC) $(KIT)/rcx_patterns.rules,$(BACK_SETTINGS))

$(SLICE_ECO)/bre_slice.odb $(SLICE_ECO)/bre_slice.def $(SLICE_ECO)/bre_slice.v $(SLICE_ECO)/bre_slice.spef &: \
    $(SLICE_ECO)/inputs.md5
	$(call back_stage,eco,constraints/bre_slice.func.sdc,,$(BACK_CORNERS))
	@grep -hE '^(eco|wire length)' $(SLICE_ECO)/eco.log

# GDS
# The kit has no layout for the RAM, which keeps its LEF view (outline, pins
# and labels).
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds-slice: $(SLICE_GDS)/bre_slice.gds

$(SLICE_GDS)/inputs.md5: $(SLICE_ECO)/bre_slice.def FORCE
	$(call stamp,$< flow/stream_gds.py $(KIT_LEF) $(KIT_GDS) $(KIT)/KLayout/asap7.lyt,)

$(SLICE_GDS)/bre_slice.gds: $(SLICE_GDS)/inputs.md5
	klayout -zz -r flow/stream_gds.py -rd def=$(SLICE_ECO)/bre_slice.def -rd out=$@ -rd top=bre_slice \
	    -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs='$(KIT_LEF)' -rd gds='$(KIT_GDS)' -rd abstract=fakeram7_64x256 \
	    > $(SLICE_GDS)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(SLICE_GDS)/gds.log; exit 1; }
	@test -s $@ || { tail -n 20 $(SLICE_GDS)/gds.log; exit 1; }
	@grep -vE '^Warning: DEF UNITS' $(SLICE_GDS)/gds.log

# TIMING ON EXTRACTED WIRES
# One session for each mode and corner, with that corner's Liberty alone, on
# the database before the ECO (finish) and after it (eco).
corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# $(call timing_report,stage folder,stage,mode,corner)
define timing_report
$(SLICE_TIMING)/$(2)/$(3)_$(4).rpt: $(1)/bre_slice.odb $(1)/bre_slice.spef flow/bre_slice/extracted.tcl flow/lib/extracted.tcl \
    constraints/bre_slice.$(3).sdc $(SIGNOFF_SDC)
	@mkdir -p $$(@D)
	$$(call layout,bre_slice,extracted,,constraints/bre_slice.$(3).sdc,$$(KIT_LEF),$$(call corner_liberty,$(call corner_code,$(4))),\
	    FLOW_CORNER=$(4) FLOW_MODE=$(3) FLOW_DB=$(1)/bre_slice.odb FLOW_SPEF=$(1)/bre_slice.spef FLOW_REPORT=$$@,_$(2)_$(3)_$(4))
	@cat $$@

TIMING_REPORTS += $(SLICE_TIMING)/$(2)/$(3)_$(4).rpt
endef

TIMING_REPORTS :=
$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(eval $(call timing_report,$(SLICE_FINISH),finish,$(mode),$(corner)))\
    $(eval $(call timing_report,$(SLICE_ECO),eco,$(mode),$(corner)))))

timing-slice: $(TIMING_REPORTS)

# ROUTED TIMING VIEWS
# As the placed views, one session for each corner and from the same
# constraints, but from the routed database after the ECO with its extracted
# parasitics.
views-routed-slice: $(SLICE_VIEWS_ROUTED)/bre_slice.lef \
    $(foreach corner,slow typical fast,$(SLICE_VIEWS_ROUTED)/bre_slice_$(corner).lib)

$(SLICE_VIEWS_ROUTED)/bre_slice_%.lib: $(SLICE_ECO)/bre_slice.odb $(SLICE_ECO)/bre_slice.spef \
    $(SLICE_VIEWS)/bre_slice.views.sdc flow/bre_slice/views-routed.tcl
	@mkdir -p $(@D)
	$(call layout,bre_slice,views-routed,,$(SLICE_VIEWS)/bre_slice.views.sdc,$(KIT_LEF),\
	    $(call corner_liberty,$(call corner_code,$*)),FLOW_CORNER=$* FLOW_DB=$< FLOW_SPEF=$(word 2,$^) FLOW_VIEWS=$(@D),_$*)

$(SLICE_VIEWS_ROUTED)/bre_slice.lef: $(SLICE_VIEWS_ROUTED)/bre_slice_slow.lib
