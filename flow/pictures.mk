# PICTURES
# Pictures of the layouts that the flow saved, drawn by the open layout viewer
# from DEF. Each picture input may be given on the command line, to draw
# another run's layout.
.PHONY: pictures picture-slice-routed picture-top-routed

PICTURE_PYTHON ?= python3
PICTURE_GUI ?= openroad -no_splash -gui -exit
PICTURE_WIDTH ?= 800
PICTURE_SLICE_DEF ?= $(SLICE_ECO)/bre_slice.def
PICTURE_TOP_DEF ?= $(TOP_ECO)/bre_top.def
PICTURE_TOP_LEF ?= $(TOP_BACK_LEF)
SLICE_PICTURES := build/bre_slice/pictures$(VARIANT)
TOP_PICTURES := build/bre_top/pictures$(VARIANT)
SLICE_SIGNAL_LAYERS := $(shell sed -n 's/^set slice_signal_layers //p' flow/bre_slice/setup.tcl)
TOP_SIGNAL_LAYERS := $(shell sed -n 's/^set top_signal_layers //p' flow/bre_top/setup.tcl)

pictures: picture-slice-routed picture-top-routed
picture-slice-routed: $(SLICE_PICTURES)/routed.png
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
