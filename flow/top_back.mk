# TOP BACK END
# Clock tree, routing, fill and outputs, the ECO on the routed database, the
# GDS and timing on extracted wires, on the placed top. The slices are timed by
# their routed views and merged from their GDS.
.PHONY: clock-top route-top finish-top eco-top gds-top timing-top picture-top-final

TOP_CLOCK := build/bre_top/clock$(VARIANT)
TOP_ROUTE := build/bre_top/route$(VARIANT)
TOP_FINISH := build/bre_top/finish$(VARIANT)
TOP_ECO := build/bre_top/eco$(VARIANT)
TOP_GDS := build/bre_top/gds$(VARIANT)
TOP_TIMING := build/bre_top/timing$(VARIANT)

# The slices' routed views by default. TOP_SLICE_VIEWS may name other views
# of the same slice, to start the top's back end before the slice is routed.
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS_ROUTED)
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/bre_slice.lef
TOP_SLICE_GDS ?= $(SLICE_GDS)/bre_slice.gds

TOP_SLOW_LIBERTY = $(call corner_liberty,SS) $(TOP_SLICE_VIEWS)/bre_slice_slow.lib
TOP_FAST_LIBERTY = $(call corner_liberty,FF) $(TOP_SLICE_VIEWS)/bre_slice_fast.lib
TOP_CORNERS = FLOW_SLOW_LIB_FILES='$(TOP_SLOW_LIBERTY)' FLOW_FAST_LIB_FILES='$(TOP_FAST_LIBERTY)'
TOP_BACK_LEF = $(KIT_LEF) $(TOP_SLICE_LEF)
TOP_BACK_SCRIPTS = flow/lib/finish.tcl flow/lib/extracted.tcl flow/lib/common.tcl flow/lib/back.tcl flow/lib/checks.tcl flow/lib/congestion.tcl \
    flow/bre_top/setup.tcl flow/bre_top/clock_report.tcl
TOP_BACK_SETTINGS = $(PNR_THREADS) $(TOP_BACK_LEF) $(TOP_SLOW_LIBERTY) $(TOP_FAST_LIBERTY) dirty=$(ALLOW_DIRTY_ROUTE)

# $(call top_stage,stage[,more variables,log suffix])
top_stage = $(call layout,bre_top,$(1),,constraints/bre_top.func.sdc,$(TOP_BACK_LEF),,$(TOP_CORNERS) $(2),$(3))

# CLOCK TREE
clock-top: $(TOP_CLOCK)/clock.odb

$(TOP_CLOCK)/inputs.md5: $(TOP_PLACE)/place.odb $(TOP_SLICE_VIEWS)/bre_slice_slow.lib $(TOP_SLICE_VIEWS)/bre_slice_fast.lib FORCE
	$(call stamp,$< flow/bre_top/clock.tcl $(TOP_BACK_SCRIPTS) $(TOP_SLOW_LIBERTY) $(TOP_FAST_LIBERTY) \
	    constraints/bre_top.func.sdc $(SIGNOFF_SDC),$(TOP_BACK_SETTINGS))

$(TOP_CLOCK)/clock.odb $(TOP_CLOCK)/clock.def &: $(TOP_CLOCK)/inputs.md5
	$(call top_stage,clock)
	@grep -hE '^(clock (slow|fast)|after)' $(TOP_CLOCK)/clock.log

# ROUTING
# Global routing stops on overflow. The detailed router takes 30 to 40
# minutes on four threads.
route-top: $(TOP_ROUTE)/route.odb

$(TOP_ROUTE)/inputs.md5: $(TOP_CLOCK)/clock.odb FORCE
	$(call stamp,$< flow/bre_top/route.tcl $(TOP_BACK_SCRIPTS) constraints/bre_top.func.sdc $(SIGNOFF_SDC),$(TOP_BACK_SETTINGS))

$(TOP_ROUTE)/route.odb $(TOP_ROUTE)/route.def &: $(TOP_ROUTE)/inputs.md5
	$(call top_stage,route)
	@grep -hE '^(global route|wire length|worst use|clock (slow|fast))' $(TOP_ROUTE)/route.log
	@echo "router violations: $$(grep -c '^violation type' $(TOP_ROUTE)/route_drc.rpt || true)"

# FILL AND OUTPUTS
finish-top: $(TOP_FINISH)/bre_top.odb

$(TOP_FINISH)/inputs.md5: $(TOP_ROUTE)/route.odb FORCE
	$(call stamp,$< flow/bre_top/finish.tcl $(TOP_BACK_SCRIPTS) $(KIT)/rcx_patterns.rules,$(TOP_BACK_SETTINGS))

$(TOP_FINISH)/bre_top.odb $(TOP_FINISH)/bre_top.def $(TOP_FINISH)/bre_top.v $(TOP_FINISH)/bre_top.spef &: \
    $(TOP_FINISH)/inputs.md5
	$(call top_stage,finish)
	@grep -hE '^(wire length|supplies|utilization|Design area)' $(TOP_FINISH)/finish.log

# ECO
# The last misses are repaired on the routed database, with the parasitics
# extracted from it, and only the changed nets are routed again.
eco-top: $(TOP_ECO)/bre_top.odb

# The slices' views time the top's paths into and out of them, so the repair
# runs again when they change.
$(TOP_ECO)/inputs.md5: $(TOP_FINISH)/bre_top.odb $(TOP_FINISH)/bre_top.spef $(TOP_SLICE_VIEWS)/bre_slice_slow.lib \
    $(TOP_SLICE_VIEWS)/bre_slice_fast.lib FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/bre_top/eco.tcl $(TOP_BACK_SCRIPTS) constraints/bre_top.func.sdc $(SIGNOFF_SDC) \
	    $(KIT)/rcx_patterns.rules,$(TOP_BACK_SETTINGS))

$(TOP_ECO)/bre_top.odb $(TOP_ECO)/bre_top.def $(TOP_ECO)/bre_top.v $(TOP_ECO)/bre_top.spef &: $(TOP_ECO)/inputs.md5
	$(call top_stage,eco)
	@grep -hE '^(eco|wire length)' $(TOP_ECO)/eco.log

# GDS
# The kit cells come from the kit's GDS and the slices from their own GDS, in
# which the RAMs keep their LEF view. The slice's GDS holds the kit cells too:
# they are placed from the top's one copy, where a merge of the whole tree
# would give each a second, renamed layout.
gds-top: $(TOP_GDS)/bre_top.gds

$(TOP_GDS)/inputs.md5: $(TOP_ECO)/bre_top.def $(TOP_SLICE_GDS) FORCE
	$(call stamp,$< $(TOP_SLICE_GDS) flow/bre_top/merge_gds.py $(TOP_BACK_LEF) $(KIT_GDS) $(KIT)/KLayout/asap7.lyt,)

$(TOP_GDS)/bre_top.gds: $(TOP_GDS)/inputs.md5
	klayout -zz -r flow/bre_top/merge_gds.py -rd def=$(TOP_ECO)/bre_top.def -rd out=$@ -rd top=bre_top \
	    -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs='$(TOP_BACK_LEF)' -rd gds='$(KIT_GDS)' -rd blocks='$(TOP_SLICE_GDS)' \
	    > $(TOP_GDS)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(TOP_GDS)/gds.log; exit 1; }
	@test -s $@ || { tail -n 20 $(TOP_GDS)/gds.log; exit 1; }
	@grep -vE '^Warning: DEF UNITS' $(TOP_GDS)/gds.log

# TIMING ON EXTRACTED WIRES
# One session for each mode and corner, with that corner's Liberty alone and
# the slice's view of that corner, before the ECO (finish) and after it (eco).
top_corner_liberty = $(call corner_liberty,$(call corner_code,$(1))) $(TOP_SLICE_VIEWS)/bre_slice_$(1).lib

# $(call top_timing_report,stage folder,stage,mode,corner)
define top_timing_report
$(TOP_TIMING)/$(2)/$(3)_$(4).rpt: $(1)/bre_top.odb $(1)/bre_top.spef flow/bre_top/extracted.tcl flow/lib/extracted.tcl \
    constraints/bre_top.$(3).sdc $(SIGNOFF_SDC)
	@mkdir -p $$(@D)
	$$(call layout,bre_top,extracted,,constraints/bre_top.$(3).sdc,$$(TOP_BACK_LEF),$$(call top_corner_liberty,$(4)),\
	    FLOW_CORNER=$(4) FLOW_MODE=$(3) FLOW_DB=$(1)/bre_top.odb FLOW_SPEF=$(1)/bre_top.spef FLOW_REPORT=$$@,_$(2)_$(3)_$(4))

TOP_TIMING_REPORTS += $(TOP_TIMING)/$(2)/$(3)_$(4).rpt
endef

TOP_TIMING_REPORTS :=
$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(eval $(call top_timing_report,$(TOP_FINISH),finish,$(mode),$(corner)))\
    $(eval $(call top_timing_report,$(TOP_ECO),eco,$(mode),$(corner)))))

timing-top: $(TOP_TIMING_REPORTS)
	@cat $^

# PICTURE
# The README shows the routed strip.
picture-top-final: $(TOP_ECO)/top_small.png

$(TOP_ECO)/top_small.png: $(TOP_ECO)/bre_top.def
	$(call picture,$<,$(TOP_BACK_LEF),$@,800)
