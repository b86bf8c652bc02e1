# Bus stations held in placement regions, before the first global placement
#
# The flow sources this file inside a procedure, so the values that the procedures below share are
# global (::).
#
# Each group of flow/bus_stations.tsv gets an inclusive region: its flops must stay inside, other
# cells may join them. The boxes are found from the pins, the macros and the edge strips of the
# floorplan, so they follow the layout rather than fixed coordinates.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr { [$core xMin] / double($::dbu) }]
set ::core_y0 [expr { [$core yMin] / double($::dbu) }]
set ::core_x1 [expr { [$core xMax] / double($::dbu) }]
set ::core_y1 [expr { [$core yMax] / double($::dbu) }]
set ::die_x1 [expr { [[$block getDieArea] xMax] / double($::dbu) }]
set ::strip $::env(GWD_EDGE_STRIP)

# plain names: the database escapes the brackets of flattened names
proc plain { name } {
  return [string map {\\ ""} $name]
}

proc box_of { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

proc macro_box { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [plain [$inst getName]] eq $name } {
      return [box_of $inst]
    }
  }
  error "bus_stations: no macro $name"
}

# pins of the ports that match, as {side y_min y_max}
proc pin_span { pattern } {
  global dbu die_x1
  set ys {}
  set sides {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set box [$bterm getBBox]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lappend sides [expr { [$box xMin] / double($dbu) < $die_x1 / 2 ? "west" : "east" }]
  }
  if { [llength $ys] == 0 } {
    error "bus_stations: no port matches $pattern"
  }
  if { [llength [lsort -unique $sides]] != 1 } {
    error "bus_stations: the ports $pattern lie on both side edges"
  }
  return [list [lindex $sides 0] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# The spine lies between the west and the east bank fields.
set ::spine_x0 0
set ::spine_x1 $::die_x1
for { set bank 0 } { $bank < 8 } { incr bank } {
  foreach half {lo hi} {
    lassign [macro_box "g_bank\[$bank\].u_bank.u_pos_$half.u_mem"] x0 y0 x1 y1
    if { $bank < 4 } {
      set ::spine_x0 [expr { max($::spine_x0, $x1) }]
    } else {
      set ::spine_x1 [expr { min($::spine_x1, $x0) }]
    }
  }
}

# The spine ends 1 um below the lowest macro over it in the north band.
set ::spine_top $::core_y1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [box_of $inst] x0 y0 x1 y1
    if { $x0 < $::spine_x1 && $::spine_x0 < $x1 && $y0 > ($::core_y0 + $::core_y1) / 2 } {
      set ::spine_top [expr { min($::spine_top, $y0 - 1.0) }]
    }
  }
}

# box of one rule, in um
proc rule_box { rule } {
  global core_x0 core_y0 core_x1 core_y1 strip spine_x0 spine_x1 spine_top
  set words [split $rule]
  switch -- [lindex $words 0] {
    pins {
      # the outer half of the edge strip beside the ports' pins
      lassign [pin_span [lindex $words 1]] side y0 y1
      set half [expr { $strip / 2.0 }]
      if { $side eq "west" } {
        return [list $core_x0 $y0 [expr { $core_x0 + $half }] $y1]
      }
      return [list [expr { $core_x1 - $half }] $y0 $core_x1 $y1]
    }
    spine {
      # 6 um of the spine's edge on the ports' side, at the height of their pins
      # A box that would reach past the spine's north end is moved down whole.
      lassign [pin_span [lindex $words 1]] side y0 y1
      set shift [expr { max(0.0, $y1 - $spine_top) }]
      set y0 [expr { $y0 - $shift }]
      set y1 [expr { $y1 - $shift }]
      if { $side eq "west" } {
        return [list $spine_x0 $y0 [expr { $spine_x0 + 6.0 }] $y1]
      }
      return [list [expr { $spine_x1 - 6.0 }] $y0 $spine_x1 $y1]
    }
    trunk {
      # the inner half of the edge strip at its north end, 13 um tall
      set half [expr { $strip / 2.0 }]
      if { [lindex $words 1] eq "west" } {
        return [list [expr { $core_x0 + $half }] [expr { $core_y1 - 13.0 }] [expr { $core_x0 + $strip }] $core_y1]
      }
      return [list [expr { $core_x1 - $strip }] [expr { $core_y1 - 13.0 }] [expr { $core_x1 - $half }] $core_y1]
    }
    mouth {
      # 14 x 8 um in the gap beside the bank's row, 1.2 um off the macros, centred halfway from the
      # mouth of the bank's pin channel to the spine's edge (or at the mouth, with "at-mouth")
      set bank [lindex $words 1]
      lassign [macro_box "g_bank\[$bank\].u_bank.u_pos_lo.u_mem"] lo_x0 lo_y0 lo_x1 lo_y1
      lassign [macro_box "g_bank\[$bank\].u_bank.u_pos_hi.u_mem"] hi_x0 hi_y0 hi_x1 hi_y1
      set centre [expr { (min($lo_x1, $hi_x1) + max($lo_x0, $hi_x0)) / 2.0 }]
      if { [lindex $words 3] ne "at-mouth" } {
        set edge [expr { $bank < 4 ? $::spine_x0 : $::spine_x1 }]
        set centre [expr { ($centre + $edge) / 2.0 }]
      }
      if { [lindex $words 2] eq "north" } {
        set y0 [expr { max($lo_y1, $hi_y1) + 1.2 }]
        return [list [expr { $centre - 7.0 }] $y0 [expr { $centre + 7.0 }] [expr { $y0 + 8.0 }]]
      }
      set y1 [expr { min($lo_y0, $hi_y0) - 1.2 }]
      return [list [expr { $centre - 7.0 }] [expr { $y1 - 8.0 }] [expr { $centre + 7.0 }] $y1]
    }
    box {
      return [lrange $words 1 4]
    }
  }
  error "bus_stations: unknown rule '$rule'"
}

# groups: name, flop patterns (brackets are literal, * is the only wildcard), rule
set groups {}
set table [open $::env(GWD_BUS_STATIONS)]
foreach line [split [read $table] "\n"] {
  if { [string match "#*" $line] || [string trim $line] eq "" || [string match "group\t*" $line] } {
    continue
  }
  lappend groups [split $line "\t"]
}
close $table

set insts [$block getInsts]
set boxes {}
foreach entry $groups {
  lassign $entry name patterns rule
  lassign [rule_box $rule] x0 y0 x1 y1
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      error "bus_stations: the boxes of $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]

  set region [odb::dbRegion_create $block "station_$name"]
  odb::dbBox_create $region [expr { round($x0 * $::dbu) }] [expr { round($y0 * $::dbu) }] \
    [expr { round($x1 * $::dbu) }] [expr { round($y1 * $::dbu) }]
  set group [odb::dbGroup_create $region "station_$name"]
  set members 0
  set area 0.0
  foreach inst $insts {
    set inst_name [plain [$inst getName]]
    foreach pattern [split $patterns] {
      if { [string match [string map {[ \\[ ] \\]} $pattern] $inst_name] } {
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set area [expr { $area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu) }]
        break
      }
    }
  }
  if { $members == 0 } {
    error "bus_stations: no flop of $name matches $patterns"
  }
  puts [format "bus_stations: %-24s %4d flops, %6.1f um2 in %6.1f to %6.1f, %6.1f to %6.1f um (%.0f%% full)" \
    $name $members $area $x0 $x1 $y0 $y1 [expr { 100.0 * $area / (($x1 - $x0) * ($y1 - $y0)) }]]
}
