# Wide M9 straps, M8 ties and full-width macro M8 straps, drawn after the grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]

# M9 straps of both nets, as {net x0 x1 y0 y1}
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# wide M9
# M9 is thin in the kit's extraction rules (0.4 ohm a square), and at 0.4 um
# a strap has 1 ohm per um. Each full-height strap is widened to 0.96 um, the
# widest that keeps the 0.5 um spacing class, or less where a short strap of
# the channel repair stands 0.5 um away. Drawn by the grid builder at that
# width, the straps lost the via stacks of several narrow row pieces
# (PDN-0179).
set wide_half [expr { round(0.96 * $dbu) / 2 }]
set wide_space [expr { round(0.5 * $dbu) }]
set widened {}
foreach strap $straps {
  lassign $strap net_name sx0 sx1 sy0 sy1
  if { $sy0 > [$core yMin] || $sy1 < [$core yMax] } {
    lappend widened $strap
    continue
  }
  set middle [expr { ($sx0 + $sx1) / 2 }]
  set half $wide_half
  foreach other $straps {
    lassign $other other_net ox0 ox1 oy0 oy1
    if { $other eq $strap || $oy1 <= $sy0 || $oy0 >= $sy1 } continue
    if { $ox0 >= $sx1 } {
      set half [expr { min($half, $ox0 - $wide_space - $middle) }]
    } elseif { $ox1 <= $sx0 } {
      set half [expr { min($half, $middle - $ox1 - $wide_space) }]
    }
  }
  set half [expr { $half / 2 * 2 }]
  if { $half <= ($sx1 - $sx0) / 2 } {
    lappend widened $strap
    continue
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $m9 [expr { $middle - $half }] $sy0 [expr { $middle + $half }] $sy1 STRIPE
  lappend widened [list $net_name [expr { $middle - $half }] [expr { $middle + $half }] $sy0 $sy1]
}
set straps $widened
puts "pdn: [llength $straps] M9 straps, full-height ones widened up to 0.96 um"

# macro M8 ends
# The grid builder ends a macro's M8 straps at the outermost M5 straps of
# their net, so an M9 strap that crosses the macro outside that span, up to
# 1.4 um from its edge, gets no via to it. Each such strap is extended to the
# macro's edge and joined to those M9 straps with the builder's own M8 to M9
# via for the strap's width.
set macro_vias {}
foreach via [$block getVias] {
  if { [[$via getBottomLayer] getName] ne "M8" || [[$via getTopLayer] getName] ne "M9" } continue
  set box [$via getBBox]
  if { [$box xMax] - [$box xMin] == round(0.4 * $dbu) } {
    dict set macro_vias [expr { [$box yMax] - [$box yMin] }] $via
  }
}
set wide_m8 [expr { round(0.5 * $dbu) }]
set extended 0
set joined 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pieces {}
    foreach wire [$net getSWires] {
      foreach piece [$wire getWires] {
        if { [$piece isVia] || [[$piece getTechLayer] getName] ne "M8" } continue
        if { ![dict exists $macro_vias [expr { [$piece yMax] - [$piece yMin] }]] } continue
        if { [$piece yMax] - [$piece yMin] < $wide_m8 } continue
        if { [$piece yMin] < [$box yMin] || [$piece yMax] > [$box yMax] } continue
        if { [$piece xMax] <= [$box xMin] || [$piece xMin] >= [$box xMax] } continue
        lappend pieces [list [$piece xMin] [$piece xMax] [$piece yMin] [$piece yMax]]
      }
    }
    if { ![llength $pieces] } continue
    set wire [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
      lassign $piece px0 px1 py0 py1
      odb::dbSBox_create $wire $m8 [$box xMin] $py0 [$box xMax] $py1 STRIPE
      incr extended
      foreach strap $straps {
        lassign $strap strap_net sx0 sx1 sy0 sy1
        set middle [expr { ($sx0 + $sx1) / 2 }]
        if { $strap_net ne $net_name || $sy0 > $py0 || $sy1 < $py1 } continue
        if { $middle - round(0.2 * $dbu) < [$box xMin] || $middle + round(0.2 * $dbu) > [$box xMax] } continue
        if { $middle + round(0.2 * $dbu) > $px0 && $middle - round(0.2 * $dbu) < $px1 } continue
        odb::dbSBox_create $wire [dict get $macro_vias [expr { $py1 - $py0 }]] $middle [expr { ($py0 + $py1) / 2 }] STRIPE
        incr joined
      }
    }
  }
}
puts "pdn: $extended macro M8 straps taken to the macro edges, $joined more M9 straps joined"

# M8 ties
# Narrow M8 straps tie the M9 straps together, so that each bump feeds every
# M9 strap near it and not only the one under it. One lies over every rail
# of its net, clear of the other net's stacks, and it joins the M9 straps
# through the rail's own via stacks, which pass through it. At 0.22 um the
# ties of the two nets stand 0.05 um apart. The grid builder takes a core
# layer parallel to the rails for one that the rails must reach,
# so the ties are drawn here. They end between M9 straps to keep clear of
# the stacks' landing pads, and a piece that crosses no M9 strap of its net
# and meets no macro strap is left out, since nothing would feed it.
set tie_width [expr { round(0.22 * $dbu) }]
set tie_pitch [expr { round(0.54 * $dbu) }]
set row_height [expr { round(0.27 * $dbu) }]
set keepout [expr { round(1.1 * $dbu) }]
set pad_clearance [expr { round(0.3 * $dbu) }]

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
      [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }] \
      [list [$box xMin] [$box xMax]]]
  }
}

# The macro grids' M8 straps run past the top edge of some macros. From
# 0.5 um wide they need 0.5 um to a tie alongside them, and from 1 um, 1 um.
set macro_extents [lmap inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M8" } continue
      set height [expr { [$box yMax] - [$box yMin] }]
      if { $height < $wide_m8 } continue
      set inside 0
      foreach extent $macro_extents {
        lassign $extent mx0 my0 mx1 my1
        if { [$box xMin] >= $mx0 && [$box xMax] <= $mx1 && [$box yMin] >= $my0 && [$box yMax] <= $my1 } {
          set inside 1
        }
      }
      if { $inside } continue
      set strap_space [expr { round(($height < $dbu ? 0.55 : 1.05) * $dbu) }]
      lappend macro_boxes [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $strap_space }] \
        [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $strap_space }] {}]
    }
  }
}

# The macro box of the cut that ends (side 1) or starts (side 0) at x, when
# no strap keepout cuts the tie there too
proc cut_macro { cuts x side } {
  set found {}
  foreach cut $cuts {
    lassign $cut cx0 cx1 macro
    if { $cx0 < $x && $cx1 > $x } { return {} }
    if { ($side ? $cx1 : $cx0) != $x } continue
    if { $macro eq "" } { return {} }
    set found $macro
  }
  return $found
}

proc clear_end { x step } {
  upvar straps straps pad_clearance pad_clearance
  set moved 1
  while { $moved } {
    set moved 0
    foreach strap $straps {
      lassign $strap net sx0 sx1
      if { $x > $sx0 - $pad_clearance && $x < $sx1 + $pad_clearance } {
        set x [expr { $step > 0 ? $sx1 + $pad_clearance : $sx0 - $pad_clearance }]
        set moved 1
      }
    }
  }
  return $x
}

# A tie that lies within a macro M8 strap of its own net runs on across
# the macro's halo into the strap, so that the macro grid feeds the logic
# beside it sideways and not only through the M9 straps. Other ties stop
# short of the macro. A tie closer than the 40 nm minimum step to the
# strap's edge stops short too.
proc own_strap_end { net_name y0 y1 edge } {
  upvar macro_straps macro_straps min_step min_step
  foreach piece $macro_straps {
    lassign $piece piece_net px0 px1 py0 py1
    if { $piece_net ne $net_name || ($px0 != $edge && $px1 != $edge) } continue
    if { $y0 - $py0 >= $min_step && $py1 - $y1 >= $min_step } {
      return 1
    }
  }
  return 0
}

set macro_straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M8" } continue
      if { [$box yMax] - [$box yMin] < $wide_m8 } continue
      lappend macro_straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}

set tie_count 0
set joined_ties 0
set overlap [expr { round(0.1 * $dbu) }]
set min_step [expr { round(0.04 * $dbu) }]
foreach net_name {VSS VDD} first_rail {2 3} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for { set y [expr { [$core yMin] + $first_rail * $row_height }] } { $y < [$core yMax] } { incr y $tie_pitch } {
    set y0 [expr { $y - $tie_width / 2 }]
    set y1 [expr { $y + $tie_width / 2 }]
    set cuts [lsort -integer -index 0 [lmap box $macro_boxes {
        lassign $box bx0 by0 bx1 by1 macro
        if { $by0 < $y1 && $by1 > $y0 } { list $bx0 $bx1 $macro } else { continue } }]]
    set spans {}
    set x [$core xMin]
    set left {}
    foreach cut $cuts {
      lassign $cut cx0 cx1 macro
      if { $cx0 > $x } {
        lappend spans [list $x $cx0 $left [cut_macro $cuts $cx0 0]]
      }
      if { $cx1 > $x } {
        set x $cx1
        set left [cut_macro $cuts $cx1 1]
      }
    }
    if { [$core xMax] > $x } { lappend spans [list $x [$core xMax] $left {}] }
    foreach span $spans {
      lassign $span x0 x1 left_macro right_macro
      set joins 0
      if { $left_macro ne "" && [own_strap_end $net_name $y0 $y1 [lindex $left_macro 1]] } {
        set x0 [expr { [lindex $left_macro 1] - $overlap }]
        incr joins
      } else {
        set x0 [clear_end $x0 1]
      }
      if { $right_macro ne "" && [own_strap_end $net_name $y0 $y1 [lindex $right_macro 0]] } {
        set x1 [expr { [lindex $right_macro 0] + $overlap }]
        incr joins
      } else {
        set x1 [clear_end $x1 -1]
      }
      if { $x1 - $x0 < $keepout } continue
      set crossings $joins
      foreach strap $straps {
        lassign $strap strap_net sx0 sx1 sy0 sy1
        if { $strap_net eq $net_name && $sx0 > $x0 && $sx1 < $x1 && $sy0 < $y0 && $sy1 > $y1 } {
          incr crossings
        }
      }
      if { $crossings == 0 } continue
      odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
      incr tie_count
      incr joined_ties $joins
    }
  }
}
puts "pdn: $tie_count M8 ties, $joined_ties ends joined to macro M8 straps"

