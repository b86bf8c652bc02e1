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

# Supply nets hidden, so that cells and signal pins show
set plain {}
foreach control {Nets/Power Nets/Ground} {
  lappend plain -display_option [list $control false]
}
save_image -width 1400 {*}$plain $out/$name.png
save_image -width 480 {*}$plain $out/${name}_small.png

# RUDY wire-density estimate over the placed cells
if { $name == "placed" } {
  save_image -width 1400 {*}$plain \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $out/congestion_rudy.png
}
