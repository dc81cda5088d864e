# PICTURES
# Pictures of the layouts that the flow saved. Layouts are drawn by the open
# layout viewer from DEF, the congestion map from a global route in the layout
# tool. Each picture input may be given on the command line, to draw another
# run's layout.
.PHONY: pictures picture-slice-routed picture-slice-congestion picture-top-routed

PICTURE_PYTHON ?= python3
PICTURE_GUI ?= openroad -no_splash -gui -exit
PICTURE_WIDTH ?= 800
PICTURE_SLICE_DEF ?= $(SLICE_ECO)/bre_slice.def
PICTURE_SLICE_DB ?= $(SLICE_CLOCK)/clock.odb
PICTURE_TOP_DEF ?= $(TOP_ECO)/bre_top.def
PICTURE_TOP_LEF ?= $(TOP_BACK_LEF)
SLICE_PICTURES := build/bre_slice/pictures$(VARIANT)
TOP_PICTURES := build/bre_top/pictures$(VARIANT)
SLICE_SIGNAL_LAYERS := $(shell sed -n 's/^set slice_signal_layers //p' flow/bre_slice/setup.tcl)
TOP_SIGNAL_LAYERS := $(shell sed -n 's/^set top_signal_layers //p' flow/bre_top/setup.tcl)

pictures: picture-slice-routed picture-slice-congestion picture-top-routed
picture-slice-routed: $(SLICE_PICTURES)/routed.png
picture-slice-congestion: $(SLICE_PICTURES)/congestion.png
picture-top-routed: $(TOP_PICTURES)/routed.png

# $(call layout_picture,DEF,LEF files,picture,signal layers,columns,panels)
define layout_picture
@mkdir -p $(@D)
@rm -f $(3:.png=)_[0-9][0-9].ppm
QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(1) FLOW_LEF_FILES='$(2)' FLOW_PICTURE_PANELS=$(3:.png=) \
    FLOW_PICTURE_LAYERS='$(4)' FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) FLOW_PICTURE_COLUMNS=$(5) FLOW_PICTURE_CONTENT='$(6)' \
    timeout 10m $(PICTURE_GUI) flow/lib/picture_layout.tcl > $(3:.png=.log) 2>&1 \
    || { tail -n 20 $(3:.png=.log); exit 1; }
$(PICTURE_PYTHON) flow/pictures/join_panels.py --columns $(5) --out $(3) $$(ls $(3:.png=)_[0-9][0-9].ppm)
@rm -f $(3:.png=)_[0-9][0-9].ppm
endef

# ROUTED LAYOUTS
# The slice shows its cells, its clock nets and each of its layers in a grid
# of three columns, the strip its cells above its wires.
$(SLICE_PICTURES)/routed.png: $(PICTURE_SLICE_DEF) flow/lib/picture_layout.tcl flow/pictures/join_panels.py
	$(call layout_picture,$<,$(KIT_LEF),$@,$(SLICE_SIGNAL_LAYERS),3,cells clock layers)

$(TOP_PICTURES)/routed.png: $(PICTURE_TOP_DEF) flow/lib/picture_layout.tcl flow/pictures/join_panels.py
	$(call layout_picture,$<,$(PICTURE_TOP_LEF),$@,$(TOP_SIGNAL_LAYERS),1,cells wires)

# CONGESTION
# The clock-stage database is routed globally again with the route stage's
# settings, and the use of each gcell against its capacity is drawn per layer.
$(SLICE_PICTURES)/gcells.tsv $(SLICE_PICTURES)/floorplan.tsv &: $(PICTURE_SLICE_DB) flow/pictures/slice_gcells.tcl \
    flow/bre_slice/route.tcl $(BACK_SCRIPTS) constraints/bre_slice.func.sdc
	@mkdir -p $(@D)
	FLOW_PICTURE_DB=$< FLOW_PICTURE_DIR=$(@D) FLOW_SDC=constraints/bre_slice.func.sdc PLATFORM_DIR=$(KIT) \
	    FLOW_LEF_FILES='$(KIT_LEF)' $(BACK_CORNERS) \
	    timeout 30m $(PNR) flow/pictures/slice_gcells.tcl > $(@D)/gcells.log 2>&1 \
	    || { rm -f $(@D)/gcells.tsv; tail -n 30 $(@D)/gcells.log; exit 1; }
	@grep -hE '^(worst mouth|wrote .*gcells)' $(@D)/gcells.log

$(SLICE_PICTURES)/congestion.png: $(SLICE_PICTURES)/gcells.tsv $(SLICE_PICTURES)/floorplan.tsv flow/pictures/congestion_map.py
	$(PICTURE_PYTHON) flow/pictures/congestion_map.py --gcells $< --floorplan $(SLICE_PICTURES)/floorplan.tsv \
	    --title "bre_slice, global route of the clock-stage database with the route stage's settings" \
	    --width $(PICTURE_WIDTH) --out $@
