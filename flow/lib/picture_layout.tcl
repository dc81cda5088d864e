# LAYOUT PANELS
foreach lef $::env(FLOW_LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SIGNAL LAYERS
# Given as a range (M2-M5) or a list, as the setup files give them.
set layers $::env(FLOW_PICTURE_LAYERS)
if {[regexp {^(\S+)-(\S+)$} $layers -> lowest highest]} {
  set layers {}
  for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
}
set colors {#4070ff #ff4040 #30c030 #ffa000 #d050ff #00c8c8}
if {[llength $layers] == 0 || [llength $layers] > [llength $colors]} {
  error "expected 1 to [llength $colors] signal layers, got '$::env(FLOW_PICTURE_LAYERS)'"
}

# VIEW
# A band below the layout holds the panel's key.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set x1 [expr {double([$die xMin]) / $units}]
set y1 [expr {double([$die yMin]) / $units}]
set x2 [expr {double([$die xMax]) / $units}]
set y2 [expr {double([$die yMax]) / $units}]
set columns $::env(FLOW_PICTURE_COLUMNS)
set panel_width [expr {($::env(FLOW_PICTURE_WIDTH) - 8 * ($columns - 1)) / $columns}]
set scale [expr {($x2 - $x1) / $panel_width}]
set key_height [expr {16 * $scale}]
set area [list $x1 [expr {$y1 - $key_height}] $x2 $y2]

set panel_count 0
proc save_panel {key} {
  set x $::x1
  set labels {}
  foreach {text color} $key {
    lappend labels [add_label -position [list $x [expr {$::y1 - $::key_height / 2}]] -anchor "left center" \
      -color $color -size 9 $text]
    set x [expr {$x + (10 + 6 * [string length $text]) * $::scale}]
  }
  incr ::panel_count
  save_image -area $::area -width $::panel_width [file normalize [format %s_%02d.ppm $::env(FLOW_PICTURE_PANELS) $::panel_count]]
  foreach label $labels {
    gui::delete_label $label
  }
}

foreach control {Nets/Power Nets/Ground "Misc/Scale bar" "Misc/Instances/Names" "Misc/Instances/Pins"
    "Misc/Instances/Blockages" "Blockages/Placement" "Blockages/Routing" "Shape Types/Special Routing/Segments"
    "Shape Types/Routing/Vias"} {
  gui::set_display_controls $control visible false
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] visible false
  }
}

# BLOCKS
# A block is named where its name fits inside it, with the RAM wrapper's
# macro level left out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [regsub {[./]u_macro$} [string map {\\ {}} [$inst getName]] {}]
  set box [$inst getBBox]
  if {6 * [string length $name] * $scale < double([$box xMax] - [$box xMin]) / $units} {
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
      -anchor center -color #ffffff -size 9 $name
  }
}

# CELLS
# The viewer draws no standard cell at this scale, so the cells are drawn as
# highlights. Its groups 1, 2, 4, 5 and 7 are yellow, cyan, red, dark green
# and blue.
proc highlight_cells {} {
  set groups {flops 1 buffers 2 clock 4 logic 5 blocks 7}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set kind ""
    if {[$master getType] eq "BLOCK"} {
      set kind blocks
    } elseif {[$master getType] eq "CORE"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set kind [expr {[[$iterm getNet] getSigType] eq "CLOCK" ? "clock" : "logic"}]
          break
        }
      }
    }
    if {$kind eq "logic"} {
      if {[$master isSequential]} {
        set kind flops
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set kind buffers
      }
    }
    if {$kind ne ""} {
      gui::highlight_inst [$inst getName] [dict get $groups $kind]
    }
  }
}

# WIRES
# Layers are drawn from the lowest up, each in its own colour.
set key {}
foreach layer $layers color [lrange $colors 0 [llength $layers]-1] {
  gui::set_display_controls Layers/$layer color $color
  lappend key $layer $color
}
proc show_layers {shown} {
  foreach layer $::layers {
    gui::set_display_controls Layers/$layer visible [expr {$layer in $shown}]
  }
}

# PANELS
# In the order given: the cells by kind (cells), the signal wires (wires),
# the clock nets alone (clock) and each layer alone (layers).
foreach panel $::env(FLOW_PICTURE_CONTENT) {
  switch $panel {
    cells {
      show_layers {}
      highlight_cells
      save_panel {flops #ffff00 buffers #00ffff clock #ff0000 logic #00c000 blocks #4060ff}
      gui::clear_highlights -1
    }
    wires {
      show_layers $layers
      save_panel $key
    }
    clock {
      gui::set_display_controls Nets/Signal visible false
      show_layers $layers
      save_panel [list "clock nets" #ffffff {*}$key]
      gui::set_display_controls Nets/Signal visible true
    }
    layers {
      foreach {layer color} $key {
        show_layers $layer
        save_panel [list $layer $color]
      }
    }
    default {
      error "unknown panel $panel"
    }
  }
}
