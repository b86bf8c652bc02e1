# Pictures of the placed layout and its congestion estimate

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)

# Supply nets hidden, so that cells and signal pins show
set plain {}
foreach control {Nets/Power Nets/Ground} {
  lappend plain -display_option [list $control false]
}
save_image -width 1400 {*}$plain $out/placed.png
save_image -width 480 {*}$plain $out/placed_small.png

# RUDY wire-density estimate over the placed cells
save_image -width 1400 {*}$plain \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $out/congestion_rudy.png
