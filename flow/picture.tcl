# Pictures of a layout: placed, with its congestion estimate, or routed

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)
set name placed
if { [info exists ::env(PICTURE_NAME)] } {
  set name $::env(PICTURE_NAME)
}

# The script must run in the GUI (openroad -gui -exit), because the display
# controls take colours only there. Every image is given its area, since the
# offscreen window has no size of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]

# Supply grid, fillers and pin names hidden
foreach control {Nets/Power Nets/Ground "Shape Types/Special Routing/*" "Shape Types/Pin Names"
                 Layers/M1 Layers/M8 Layers/M9 Layers/Pad "Instances/Physical/*" "Blockages/*"
                 "Misc/Instances/Names" "Misc/Instances/Pins" "Misc/Instances/Blockages"} {
  gui::set_display_controls $control visible false
}

# Macros shaded
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    gui::highlight_inst [$inst getName] 7
  }
}

# Short macro names, such as "pos 3 lo" for g_bank[3].u_bank.u_pos_lo.u_mem
# and "tag 2.1" for u_reuse.u_tag_2_1.u_mem
proc label_macros { macros size } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $macros {
    set name [$inst getName]
    set leaf [lindex [split [regsub {\.u_mem$} $name {}] .] end]
    set words [split [regsub {^u_} $leaf {}] _]
    if { [regexp {g_bank\\?\[([0-9]+)} $name -> bank] } {
      set text [join [list [lindex $words 0] $bank {*}[lrange $words 1 end]] " "]
    } else {
      set text "[lindex $words 0] [join [lrange $words 1 end] .]"
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    add_label -position [list $x $y] -color white -size $size $text
  }
}

if { $name != "routed" } {
  # Placed layout and its RUDY wire-density estimate
  set area [list $die_left $die_bottom $die_right $die_top]
  label_macros $macros 7
  save_image -width 1400 -area $area $out/$name.png
  if { $name == "placed" } {
    save_image -width 1400 -area $area \
      -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $out/congestion_rudy.png
  }
  gui::clear_labels
  save_image -width 480 -area $area $out/${name}_small.png
} else {
  # Routed layout, with a legend strip below the die
  set legend_height 14.0
  set legend_y [expr { $die_bottom - $legend_height / 2.0 }]
  set area [list $die_left [expr { $die_bottom - $legend_height }] $die_right $die_top]
  set layer_colors {M2 909098 M3 909098 M4 a0a0b0 M5 20d0d0 M6 ffb000 M7 ff40ff}
  set legend {M5 #20d0d0 M6 #ffb000 M7 #ff40ff macros #6060ff}

  # Every wire is drawn at least one pixel wide, so a dense layer hides all
  # below it unless it is translucent. The opacity is given for 2000 pixels
  # and lowered for smaller images, where more wires share a pixel.
  set layer_opacity {M2 20 M3 20 M4 32 M5 64 M6 64 M7 64}

  foreach width {2000 700} suffix {"" _small} {
    foreach {layer rgb} $layer_colors {
      set alpha [expr { round([dict get $layer_opacity $layer] * sqrt($width / 2000.0)) }]
      gui::set_display_controls Layers/$layer color [format "#%s%02x" $rgb $alpha]
    }

    # The GUI leaves out cells of only a few pixels, so the small image has none
    set lower_text [expr { $width > 1000 ? "cells, M2 to M4" : "M2 to M4" }]
    set step [expr { ($die_right - $die_left) / 6.0 }]
    set x [expr { $die_left + $step }]
    foreach {text color} [list $lower_text #b0b0c0 {*}$legend] {
      add_label -position [list $x $legend_y] -color $color -size [expr { $width > 1000 ? 14 : 9 }] $text
      set x [expr { $x + $step }]
    }
    if { $width > 1000 } {
      label_macros $macros 9
    }

    save_image -width $width -area $area $out/${name}${suffix}.png
    gui::clear_labels
  }
}
