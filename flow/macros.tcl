# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set core_w [expr { $core_x1 - $core_x0 }]
set halo $::env(GWD_MACRO_HALO)
set bank_channel $::env(GWD_BANK_CHANNEL)
set small_channel $::env(GWD_SMALL_CHANNEL)
set edge_strip $::env(GWD_EDGE_STRIP)

# Macros by master and path
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {u_tag_([0-3])_([01])[./]u_mem$} $name -> lane way] } {
    dict set macros tag $lane $way $inst
  } elseif { [regexp {u_stage_([01])[./]u_mem$} $name -> k] } {
    dict set macros stage $k $inst
  } elseif { [regexp {g_bank\[([0-7])\][./]u_bank[./]u_pos_(lo|hi)[./]u_mem$} $name -> bank half] } {
    dict set macros pos $bank $half $inst
  } elseif { [regexp {g_bank\[([0-7])\][./]u_bank[./]u_attr[./]u_mem$} $name -> bank] } {
    dict set macros attr $bank $inst
  } elseif { [regexp {u_queue_([0-7])[./]u_mem$} $name -> k] } {
    dict set macros primq $k $inst
  } elseif { [$inst getMaster] != "NULL" && [[$inst getMaster] isBlock] } {
    utl::error FLW 1 "macro $name ($master) has no place in the floorplan"
  }
}
foreach {kind count} {tag 4 stage 2 pos 8 attr 8 primq 8} {
  if { ![dict exists $macros $kind] || [dict size [dict get $macros $kind]] != $count } {
    utl::error FLW 2 "expected $count $kind macro groups"
  }
}

# Widths are taken up to whole sites, so macros that abut stay on the site grid
proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr { ceil([$master getWidth] / double($dbu) / 0.054 - 1e-6) * 0.054 }]
  return [list $width [expr { [$master getHeight] / double($dbu) }]]
}

proc on_sites { x } {
  return [expr { round($x / 0.054) * 0.054 }]
}

# Macros go on the site grid in x and on the M4 pin tracks in y, so every
# pin of a mirrored copy lands on a track as well.
# The signal pins lie in a 24 nm strip along one edge, the west edge for R0
# and the east edge for MY. The register files' pins are only 144 nm apart,
# and the router reached them cleanly only with an M5 track 14 nm inside that
# edge, and for R0 also with no M3 track inside the strip (the nearest 1 nm
# outside it). A mirrored register file also needs its M3 track phase: one 17
# nm inside the east edge routed clean, one 5 nm inside left 120 corner
# spacing faults on M4. Each macro moves by less than 144 nm towards its
# channel to meet that.
proc track_phase { layer_name x } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  return [expr { ($x - $origin) % $step }]
}

proc put_macro { inst x y orient } {
  set x [on_sites $x]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_dbu [expr { round($x * $dbu) }]
  set width [[$inst getMaster] getWidth]
  set register_file [string match fakeregfile* [[$inst getMaster] getName]]
  for { set shift 0 } { $shift < 144 } { incr shift } {
    if { $orient == "MY" } {
      set candidate [expr { $x_dbu + $shift }]
      set edge [expr { $candidate + $width }]
      if { [track_phase M5 [expr { $edge - 14 }]] == 0
           && (!$register_file || [track_phase M3 [expr { $edge - 17 }]] == 0) } {
        break
      }
    } else {
      set candidate [expr { $x_dbu - $shift }]
      if { [track_phase M5 [expr { $candidate + 14 }]] == 0 && [track_phase M3 [expr { $candidate - 1 }]] == 0 } {
        break
      }
    }
  }
  set x_dbu $candidate
  set x [expr { $x_dbu / double($dbu) }]
  set y [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
  set core [[ord::get_db_block] getCoreArea]
  if { $y * [[ord::get_db_block] getDbUnitsPerMicron] < [$core yMin] } {
    set y [expr { $y + 0.048 }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr { round($::env(GWD_MACRO_HALO) * $dbu) }]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# A facing pair: the west macro is mirrored so that both pin edges face the
# channel between them. Returns the x just east of the pair.
proc put_pair { west east x y channel } {
  lassign [macro_size $west] west_w west_h
  lassign [macro_size $east] east_w east_h
  put_macro $west $x $y MY
  put_macro $east [expr { $x + $west_w + $channel }] $y R0
  return [expr { $x + $west_w + $channel + $east_w }]
}

proc pair_width { west east channel } {
  return [expr { [lindex [macro_size $west] 0] + $channel + [lindex [macro_size $east] 0] }]
}

# Bank fields, banks 0 to 3 west and 4 to 7 east
set pos_w [lindex [macro_size [dict get $macros pos 0 lo]] 0]
set pos_h [lindex [macro_size [dict get $macros pos 0 lo]] 1]
set bank_pair [expr { 2 * $pos_w + $bank_channel }]
set spine_w [expr { $core_w - 2 * $edge_strip - 4 * $bank_pair }]
set north_h [lindex [macro_size [dict get $macros stage 0]] 1]
set south_h [lindex [macro_size [dict get $macros attr 0]] 1]
# Macros that would abut keep two halos apart, because the pins next to a
# shared edge were reachable only through the other macro's obstruction.
set macro_gap [expr { 2 * $halo }]
set field_gap [expr { ($core_y1 - $core_y0 - $north_h - $south_h - 2 * $pos_h - $macro_gap) / 2.0 }]
if { $spine_w < 30.0 || $field_gap < 8.0 } {
  utl::error FLW 3 [format "core too small for the bank fields: spine %.1f um, gaps %.1f um" $spine_w $field_gap]
}
set field_top [expr { $core_y1 - $north_h - $field_gap }]
for { set bank 0 } { $bank < 8 } { incr bank } {
  set slot [expr { $bank % 4 }]
  set row [expr { $slot / 2 }]
  set column [expr { $slot % 2 }]
  set y [expr { $field_top - ($row + 1) * $pos_h - $row * $macro_gap }]
  if { $bank < 4 } {
    set x [expr { $core_x0 + $edge_strip + $column * $bank_pair }]
  } else {
    set x [expr { $core_x1 - $edge_strip - ($column + 1) * $bank_pair }]
  }
  put_pair [dict get $macros pos $bank lo] [dict get $macros pos $bank hi] $x $y $bank_channel
}
set spine_x0 [on_sites [expr { $core_x0 + $edge_strip + 2 * $bank_pair }]]
set spine_x1 [on_sites [expr { $core_x1 - $edge_strip - 2 * $bank_pair }]]

# North band: tag pairs, one per lane, around the index pins, then staging
set tag_pair [pair_width [dict get $macros tag 0 0] [dict get $macros tag 0 1] $small_channel]
set tag_h [lindex [macro_size [dict get $macros tag 0 0]] 1]
set stage_pair [pair_width [dict get $macros stage 0] [dict get $macros stage 1] $small_channel]
set centre_x [on_sites [expr { ($core_x0 + $core_x1) / 2.0 }]]
set index_gap 16.2
set x [expr { $centre_x - $index_gap / 2.0 - 2 * $tag_pair }]
for { set lane 0 } { $lane < 4 } { incr lane } {
  if { $lane == 2 } {
    set x [expr { $x + $index_gap }]
  }
  set x [put_pair [dict get $macros tag $lane 0] [dict get $macros tag $lane 1] \
    $x [expr { $core_y1 - $tag_h }] $small_channel]
}
set x [expr { $x + $index_gap }]
put_pair [dict get $macros stage 0] [dict get $macros stage 1] $x [expr { $core_y1 - $north_h }] $small_channel

# South band: injector over the tile pins in line with the spine,
# attribute pairs beside it and primitive-queue pairs outside those
set x [expr { $spine_x0 }]
foreach pair {{attr 2 3} {attr 0 1} {primq 2 3} {primq 0 1}} {
  lassign $pair kind west east
  set width [pair_width [dict get $macros $kind $west] [dict get $macros $kind $east] $small_channel]
  set x [expr { $x - $width - ($x < $spine_x0 ? $macro_gap : 0) }]
  put_pair [dict get $macros $kind $west] [dict get $macros $kind $east] $x $core_y0 $small_channel
}
set south_west_edge [expr { $x - $core_x0 }]
set x [expr { $spine_x1 }]
foreach pair {{attr 4 5} {attr 6 7} {primq 4 5} {primq 6 7}} {
  lassign $pair kind west east
  set x [expr { [put_pair [dict get $macros $kind $west] [dict get $macros $kind $east] $x $core_y0 $small_channel] + $macro_gap }]
}
set south_east_edge [expr { $core_x1 - $x + $macro_gap }]
if { $south_west_edge < 2 * $halo || $south_east_edge < 2 * $halo } {
  utl::error FLW 4 [format "south band overruns the core by %.1f um" [expr { -min($south_west_edge, $south_east_edge) }]]
}

puts [format "macros: spine %.1f to %.1f um, field gaps %.1f um, south edges %.1f and %.1f um" \
  $spine_x0 $spine_x1 $field_gap $south_west_edge $south_east_edge]
