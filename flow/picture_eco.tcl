# Picture of the functional ECO: its new cells over the released layout, without wires

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]

foreach control {Nets/Power Nets/Ground "Shape Types/Special Routing/*" "Shape Types/Pin Names"
                 "Instances/Physical/*" "Blockages/*" "Misc/Instances/Names" "Misc/Instances/Pins"
                 "Misc/Instances/Blockages"} {
  gui::set_display_controls $control visible false
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  gui::set_display_controls Layers/$layer visible false
}

# Macros shaded, the copied cones and the new flops marked
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] } {
    gui::highlight_inst $name 7
  } elseif { [string match $::env(PICTURE_MARK) $name] || [string match {u_dispatch.tied*} $name] } {
    gui::highlight_inst $name 0
    incr marked
  }
}
puts "picture_eco: $marked cells marked"
save_image -width 1400 -area $area $out/$::env(PICTURE_NAME).png
