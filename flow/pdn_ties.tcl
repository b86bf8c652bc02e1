# M8 ties and bump straps, drawn after the grid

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

# bump straps
# The M9 strap nearest each bump column is widened to 1.4 um, the most that
# keeps the 1.0 um spacing of a wide strap to its neighbours' via stacks. A
# separate wide strap there was dropped by the grid builder, since it
# overlapped the narrow one.
set bump_width [expr { round(1.4 * $dbu) }]
set half_pitch [expr { round($::env(GWD_BUMP_PITCH) / 2.0 * $dbu) }]
set centre [expr { [[$block getDieArea] xMax] / 2 }]
set bump_tolerance [expr { round(0.5 * $dbu) }]
set bump_count 0
set k [expr { int(ceil(double([$core xMin] - $centre) / $half_pitch)) }]
for { set x [expr { $centre + $k * $half_pitch }] } { $x < [$core xMax] } { incr x $half_pitch } {
  set net_name [expr { $k % 2 == 0 ? "VDD" : "VSS" }]
  incr k
  foreach strap $straps {
    lassign $strap strap_net sx0 sx1 sy0 sy1
    set middle [expr { ($sx0 + $sx1) / 2 }]
    if { $strap_net ne $net_name || abs($middle - $x) > $bump_tolerance } continue
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $m9 [expr { $middle - $bump_width / 2 }] $sy0 \
      [expr { $middle + $bump_width / 2 }] $sy1 STRIPE
    incr bump_count
  }
}
puts "pdn: $bump_count bump straps"

# M8 ties
# Narrow M8 straps tie the M9 straps together, so that each bump feeds every
# M9 strap near it and not only the one under it. Each lies over a rail of
# its own net and clear of the other net's stacks, and it joins the M9 straps
# through the rail's own via stacks, which pass through it. The grid builder
# takes a core layer parallel to the rails for one that the rails must reach,
# so the ties are drawn here. They stop short of the macros, whose own M8
# straps carry both nets, and end between M9 straps to keep clear of the
# stacks' landing pads. A piece that crosses no M9 strap of its net is left
# out, since nothing would feed it.
set tie_width [expr { round(0.3 * $dbu) }]
set tie_pitch [expr { round(1.62 * $dbu) }]
set row_height [expr { round(0.27 * $dbu) }]
set keepout [expr { round(1.0 * $dbu) }]
set pad_clearance [expr { round(0.3 * $dbu) }]

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
      [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]]
  }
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

set tie_count 0
foreach net_name {VSS VDD} first_rail {2 5} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for { set y [expr { [$core yMin] + $first_rail * $row_height }] } { $y < [$core yMax] } { incr y $tie_pitch } {
    set y0 [expr { $y - $tie_width / 2 }]
    set y1 [expr { $y + $tie_width / 2 }]
    set spans {}
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 [lmap box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if { $by0 < $y1 && $by1 > $y0 } { list $bx0 $bx1 } else { continue } }]] {
      lassign $cut cx0 cx1
      if { $cx0 > $x } { lappend spans [list $x $cx0] }
      set x [expr { max($x, $cx1) }]
    }
    if { [$core xMax] > $x } { lappend spans [list $x [$core xMax]] }
    foreach span $spans {
      lassign $span x0 x1
      set x0 [clear_end $x0 1]
      set x1 [clear_end $x1 -1]
      if { $x1 - $x0 < $keepout } continue
      set crossings 0
      foreach strap $straps {
        lassign $strap strap_net sx0 sx1 sy0 sy1
        if { $strap_net eq $net_name && $sx0 > $x0 && $sx1 < $x1 && $sy0 < $y0 && $sy1 > $y1 } {
          incr crossings
        }
      }
      if { $crossings == 0 } continue
      odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
      incr tie_count
    }
  }
}
puts "pdn: $tie_count M8 ties"
