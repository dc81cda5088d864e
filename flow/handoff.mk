# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, in one folder,
# from the final database of each level. What a stage has already written is
# copied, and the rest is written in sessions of its own.
.PHONY: handoff check-handoff pin-order

# SOURCE DATABASES
# Each level's final database, its GDS and the slice's routed views: the
# slice after the disable ECO, its views, and the top's layout merged with
# it (flow/eco_disable.mk). The frozen design's views are built with
# HANDOFF_SLICE_DB=$(SLICE_ECO) and the rest set to match.
HANDOFF_SLICE_DB ?= $(DISABLE_LAYOUT)
HANDOFF_SLICE_GDS ?= $(DISABLE_GDS)
HANDOFF_SLICE_VIEWS ?= $(DISABLE_VIEWS)
HANDOFF_TOP_DB ?= $(TOP_ECO)
HANDOFF_TOP_GDS ?= $(DISABLE_BUILD)/top-gds

HANDOFF ?= build/handoff$(VARIANT)
HANDOFF_WORK := build/handoff-work$(VARIANT)
HANDOFF_LEVELS := bre_slice bre_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TOP_LEF = $(KIT_LEF) $(HANDOFF_SLICE_VIEWS)/bre_slice.lef

# Sessions that write no timing view load the slow corner.
HANDOFF_SLICE_SLOW = $(call corner_liberty,SS)
HANDOFF_TOP_SLOW = $(call corner_liberty,SS) $(HANDOFF_SLICE_VIEWS)/bre_slice_slow.lib

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
    gds/$(level).gds lef/$(level).lef netlist/$(level).v netlist/$(level)_physical.v \
    $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib spef/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),sdc/$(level).$(mode).sdc))

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@$(call check_views,$(HANDOFF))
	@{ echo "slice: $(HANDOFF_SLICE_DB), $(HANDOFF_SLICE_GDS), $(HANDOFF_SLICE_VIEWS)"; \
	    echo "top: $(HANDOFF_TOP_DB), $(HANDOFF_TOP_GDS)"; \
	    cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	        printf '%12d  %s  %s\n' $$(stat -c %s $$view) $$(md5sum < $$view | cut -c 1-32) $$view; \
	    done; } > $(HANDOFF_WORK)/manifest.txt
	mv $(HANDOFF_WORK)/manifest.txt $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

# Every view must be there and hold something. HANDOFF_CASE names a folder
# of views to check instead, as the case in tests/cases does, to see the
# check fail.
HANDOFF_CASE ?=

define check_views
missing=0; for view in $(HANDOFF_VIEWS); do \
    test -s $(1)/$$view || { echo "FAIL  hand-off view $(1)/$$view is missing or empty"; missing=$$((missing + 1)); }; \
done; \
test $$missing -eq 0 || { echo "hand-off: $$missing of $(words $(HANDOFF_VIEWS)) views missing"; exit 1; }; \
echo "hand-off: all $(words $(HANDOFF_VIEWS)) views written in $(1)"
endef

check-handoff:
	@$(call check_views,$(or $(HANDOFF_CASE),$(HANDOFF)))

# $(call handoff_session,level,script,LEF files,Liberty files,more variables,log name)
define handoff_session
@mkdir -p $(@D) $(HANDOFF_WORK)
FLOW_LEVEL=$(1) PLATFORM_DIR=$(KIT) FLOW_LEF_FILES='$(3)' FLOW_LIB_FILES='$(4)' FLOW_OUTPUT=$@ $(5) \
    timeout $(PNR_TIMEOUT) $(PNR) flow/handoff/$(2).tcl > $(HANDOFF_WORK)/$(6).log 2>&1 \
    || { rm -f $@; tail -n 40 $(HANDOFF_WORK)/$(6).log; exit 1; }
@test -s $@ || { echo "$@ was not written"; tail -n 20 $(HANDOFF_WORK)/$(6).log; exit 1; }
@grep -h '^hand-off' $(HANDOFF_WORK)/$(6).log
endef

define copy_view
@mkdir -p $(@D)
cp $< $@
endef

# GDS
# The top's GDS is the merge of the top with the slices' own GDS.
$(HANDOFF)/gds/bre_slice.gds: $(HANDOFF_SLICE_GDS)/bre_slice.gds
	$(copy_view)

$(HANDOFF)/gds/bre_top.gds: $(HANDOFF_TOP_GDS)/bre_top.gds
	$(copy_view)

# ABSTRACTS
$(HANDOFF)/lef/bre_slice.lef: $(HANDOFF_SLICE_VIEWS)/bre_slice.lef
	$(copy_view)

$(HANDOFF)/lef/bre_top.lef: $(HANDOFF_TOP_DB)/bre_top.odb flow/handoff/abstract.tcl
	$(call handoff_session,bre_top,abstract,$(HANDOFF_TOP_LEF),$(HANDOFF_TOP_SLOW),FLOW_DB=$<,abstract_bre_top)

# TIMING VIEWS
# The slice's are the routed views that the top was built against. The
# top's are written as the slice's are, one session for each corner with
# that corner's Liberty alone, from a copy of the functional constraints
# without the driving cell and the case analysis on scan_en, so that the
# view keeps its scan arcs for shift mode.
$(HANDOFF)/lib/bre_slice_%.lib: $(HANDOFF_SLICE_VIEWS)/bre_slice_%.lib
	$(copy_view)

$(HANDOFF_WORK)/bre_top.views.sdc: constraints/bre_top.func.sdc flow/handoff.mk
	@mkdir -p $(@D)
	test $$(grep -Ec '$(view_constraints_dropped)' $<) -eq 2
	{ echo "# Made by flow/handoff.mk from $< without set_driving_cell and the case analysis on scan_en, for the timing views."; \
	    grep -Ev '$(view_constraints_dropped)' $<; } > $@

$(HANDOFF)/lib/bre_top_%.lib: $(HANDOFF_TOP_DB)/bre_top.odb $(HANDOFF_TOP_DB)/bre_top.spef \
    $(HANDOFF_WORK)/bre_top.views.sdc $(HANDOFF_SLICE_VIEWS)/bre_slice_%.lib $(SIGNOFF_SDC) flow/handoff/views.tcl
	$(call handoff_session,bre_top,views,$(HANDOFF_TOP_LEF),\
	    $(call corner_liberty,$(call corner_code,$*)) $(HANDOFF_SLICE_VIEWS)/bre_slice_$*.lib,\
	    FLOW_CORNER=$* FLOW_DB=$< FLOW_SPEF=$(word 2,$^) FLOW_SDC=$(word 3,$^),views_bre_top_$*)

# NETLISTS
# The stage's netlist leaves out fillers, taps and supplies; the physical
# netlist has them all.
$(HANDOFF)/netlist/bre_slice.v: $(HANDOFF_SLICE_DB)/bre_slice.v
	$(copy_view)

$(HANDOFF)/netlist/bre_top.v: $(HANDOFF_TOP_DB)/bre_top.v
	$(copy_view)

$(HANDOFF)/netlist/bre_slice_physical.v: $(HANDOFF_SLICE_DB)/bre_slice.odb flow/handoff/netlist.tcl
	$(call handoff_session,bre_slice,netlist,$(KIT_LEF),$(HANDOFF_SLICE_SLOW),FLOW_DB=$<,netlist_bre_slice)

$(HANDOFF)/netlist/bre_top_physical.v: $(HANDOFF_TOP_DB)/bre_top.odb flow/handoff/netlist.tcl
	$(call handoff_session,bre_top,netlist,$(HANDOFF_TOP_LEF),$(HANDOFF_TOP_SLOW),FLOW_DB=$<,netlist_bre_top)

# PARASITICS
# The stage's extraction serves as the slow corner's. The other two are
# extracted again with the same rules, one session each; the top's SPEF
# holds its own nets, and the slices' come from the slice's.
$(HANDOFF)/spef/bre_slice_slow.spef: $(HANDOFF_SLICE_DB)/bre_slice.spef
	$(copy_view)

$(HANDOFF)/spef/bre_top_slow.spef: $(HANDOFF_TOP_DB)/bre_top.spef
	$(copy_view)

$(HANDOFF)/spef/bre_slice_%.spef: $(HANDOFF_SLICE_DB)/bre_slice.odb $(KIT)/rcx_patterns.rules flow/handoff/extract.tcl
	$(call handoff_session,bre_slice,extract,$(KIT_LEF),$(HANDOFF_SLICE_SLOW),FLOW_CORNER=$* FLOW_DB=$<,extract_bre_slice_$*)

$(HANDOFF)/spef/bre_top_%.spef: $(HANDOFF_TOP_DB)/bre_top.odb $(KIT)/rcx_patterns.rules flow/handoff/extract.tcl
	$(call handoff_session,bre_top,extract,$(HANDOFF_TOP_LEF),$(HANDOFF_TOP_SLOW),FLOW_CORNER=$* FLOW_DB=$<,extract_bre_top_$*)

# CONSTRAINTS
# Each mode's constraints as read on the routed database and its
# extraction, with the port delays resolved.
$(HANDOFF)/sdc/bre_slice.%.sdc: $(HANDOFF_SLICE_DB)/bre_slice.odb $(HANDOFF_SLICE_DB)/bre_slice.spef \
    constraints/bre_slice.%.sdc $(SIGNOFF_SDC) flow/handoff/constraints.tcl
	$(call handoff_session,bre_slice,constraints,$(KIT_LEF),$(HANDOFF_SLICE_SLOW),\
	    FLOW_MODE=$* FLOW_DB=$< FLOW_SPEF=$(word 2,$^) FLOW_SDC=$(word 3,$^),constraints_bre_slice_$*)

$(HANDOFF)/sdc/bre_top.%.sdc: $(HANDOFF_TOP_DB)/bre_top.odb $(HANDOFF_TOP_DB)/bre_top.spef \
    constraints/bre_top.%.sdc $(SIGNOFF_SDC) flow/handoff/constraints.tcl $(HANDOFF_SLICE_VIEWS)/bre_slice_slow.lib
	$(call handoff_session,bre_top,constraints,$(HANDOFF_TOP_LEF),$(HANDOFF_TOP_SLOW),\
	    FLOW_MODE=$* FLOW_DB=$< FLOW_SPEF=$(word 2,$^) FLOW_SDC=$(word 3,$^),constraints_bre_top_$*)

# PIN ORDER
# The pin tables in doc/ come from the same routed DEFs.
pin-order: $(HANDOFF_SLICE_DB)/bre_slice.def $(HANDOFF_TOP_DB)/bre_top.def
	tclsh flow/pin_order.tcl $(HANDOFF_SLICE_DB)/bre_slice.def bre_slice doc/pin_order_bre_slice.rst
	tclsh flow/pin_order.tcl $(HANDOFF_TOP_DB)/bre_top.def bre_top doc/pin_order_bre_top.rst
