# Rows around the macros and taps in every row piece

# The stock tapcell drops row pieces under about 14 um, which would empty the
# macro pin channels. Instead every piece gets evenly spaced taps, enough that
# no site is further than GWD_TAP_PITCH from a tap in its own row.
set halo $::env(GWD_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set db [ord::get_db]
set block [ord::get_db_block]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_sites [expr { [$tap getWidth] / [[$tap getSite] getWidth] }]
set reach [expr { round($::env(GWD_TAP_PITCH) * [$block getDbUnitsPerMicron]) }]
set count 0
foreach row [$block getRows] {
  set site_w [[$row getSite] getWidth]
  set sites [$row getSiteCount]
  if { $sites < $tap_sites } {
    continue
  }
  set taps [expr { max(1, int(ceil($sites * $site_w / (2.0 * $reach)))) }]
  lassign [$row getOrigin] row_x row_y
  for { set i 0 } { $i < $taps } { incr i } {
    set site [expr { int(($i + 0.5) * $sites / double($taps)) - $tap_sites / 2 }]
    set site [expr { max(0, min($sites - $tap_sites, $site)) }]
    set inst [odb::dbInst_create $block $tap "TAP_[incr count]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr { $row_x + $site * $site_w }] $row_y
    $inst setPlacementStatus LOCKED
    $inst setSourceType DIST
  }
}
puts "tapcell: $count taps in [llength [$block getRows]] row pieces"
