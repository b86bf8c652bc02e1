# Die and core from the netlist's area

source $::env(GWD_FLOW)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Cell, scan and macro area
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set twin [gwd_scan_twin [$master getName]]
  if { $twin != "" } {
    set twin_master [$db findMaster $twin]
    set twin_area [expr { [$twin_master getWidth] * [$twin_master getHeight] / double($dbu) / $dbu }]
    set scan_growth [expr { $scan_growth + $twin_area - $area }]
    incr flops
  }
}

# Outline sizing
lassign [split $::env(GWD_ASPECT) :] aspect_w aspect_h
set ratio [expr { double($aspect_w) / $aspect_h }]
set margin $::env(GWD_CORE_MARGIN)
set target [expr { $::env(GWD_UTILIZATION) / 100.0 }]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { [$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu }]

# Taps are not placed yet. Each row is counted with one tap per two pitches of
# its width plus three more for the pieces between macros, which is close to
# what tapcell.tcl places.
# The die has the ratio, so the core is wider by the side margins: its height
# solves ratio * h^2 + 2 * margin * (ratio - 1) * h = core area.
proc core_height { area ratio margin } {
  set b [expr { 2.0 * $margin * ($ratio - 1.0) }]
  return [expr { (-$b + sqrt($b * $b + 4.0 * $ratio * $area)) / (2.0 * $ratio) }]
}
set needed [expr { ($cell_area + $scan_growth + $macro_area) / $target }]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set height [core_height $needed $ratio $margin]
  set width [expr { $needed / $height }]
  set rows [expr { int(ceil($height / $row_height)) }]
  set taps [expr { $rows * (ceil($width / (2.0 * $::env(GWD_TAP_PITCH))) + 3) }]
  set needed [expr { ($cell_area + $scan_growth + $macro_area + $taps * $tap_area) / $target }]
}

# Rows and sites are whole; the die keeps the exact ratio through the side margins
set rows [expr { int(round([core_height $needed $ratio $margin] / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]
set sites [expr { int(round(($die_height * $ratio - 2 * $margin) / $site_width)) }]
set core_width [expr { $sites * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
puts [format "outline: 62%% of this netlist gives a die of %.3f x %.3f um" $die_width $die_height]

# From RTL freeze on, the die is the one that the frozen RTL gave, so that a
# later netlist keeps the floorplan.
if { [info exists ::env(GWD_OUTLINE)] && $::env(GWD_OUTLINE) ne "" } {
  lassign $::env(GWD_OUTLINE) die_width die_height
  set rows [expr { int(round(($die_height - 2 * $margin) / $row_height)) }]
  set sites [expr { int(round(($die_width - 2 * $margin) / $site_width)) }]
  set core_height [expr { $rows * $row_height }]
  set core_width [expr { $sites * $site_width }]
  if { abs($core_height + 2 * $margin - $die_height) > 1e-6 || abs($core_width + 2 * $margin - $die_width) > 1e-6 } {
    error "outline: GWD_OUTLINE $die_width x $die_height is not whole rows and sites inside the margins"
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "outline: cells %.1f um2, scan swap +%.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_growth $flops $macro_area]
puts [format "outline: about %d taps, %.1f um2" [expr { int($taps) }] [expr { $taps * $tap_area }]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "outline: utilization at floorplan %.2f %%" \
  [expr { 100.0 * ($cell_area + $scan_growth + $macro_area + $taps * $tap_area) / ($core_width * $core_height) }]]
