# Macro clock pins onto the register tree, then timing repair against the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Mean arrival over every register clock pin is the aim for the macros
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    set total [expr { $total + [clock_arrival [$inst findITerm CLK]] }]
    incr count
  }
}
set target [expr { $total / $count }]

# Leaf buffers of the free clock: the drivers of the clock pins of ungated
# registers, each with its place and its registers' mean arrival
set leaf_arrivals [dict create]
set leaf_places [dict create]
foreach name $::gwd_free_registers {
  set clock_pin [[$block findInst $name] findITerm CLK]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [[$iterm getInst] getName]
      dict set leaf_places $leaf [iterm_centre $iterm]
      dict lappend leaf_arrivals $leaf [clock_arrival $clock_pin]
    }
  }
}
set leaf_buffers [dict create]
dict for {leaf arrivals} $leaf_arrivals {
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  dict set leaf_buffers $leaf [concat [dict get $leaf_places $leaf] $mean]
}

# Each macro gets a clock buffer of its own beside its clock pins, driven from
# the net that feeds a nearby leaf buffer whose registers are near the mean,
# so the macro sits one buffer below the same branch point as those
# registers. A micron of distance is weighed like 0.5 ps of arrival. A macro
# clock pin loads 25 fF, so on a leaf net it would slow that leaf's registers
# and break the clock slew limit.
set macro_pins [dict create]
foreach entry $::gwd_macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set halo [expr { round($::env(GWD_MACRO_HALO) * $dbu) }]
set sizes $::env(GWD_MACRO_CLOCK_BUFFERS)
set first_master [[ord::get_db] findMaster [lindex $sizes 0]]
set row_height [[$first_master getSite] getHeight]
set macro_buffers {}
set index 0
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pins 0]]
  lassign [iterm_centre $iterm] pin_x pin_y
  set best ""
  set best_cost 1e30
  dict for {leaf place} $leaf_buffers {
    lassign $place x y mean
    set cost [expr { 0.5 * (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) + abs($mean - $target) }]
    if { $cost < $best_cost } {
      set best $leaf
      set best_cost $cost
    }
  }
  set feed [[[$block findInst $best] findITerm A] getNet]

  # Just outside the halo on the pin side, on a whole row
  set macro_box [$inst getBBox]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set x [expr { [$macro_box xMin] - $halo - [$first_master getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $halo }]
  }
  set core [$block getCoreArea]
  set y [expr { [$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height }]
  set buffer [odb::dbInst_create $block $first_master "clock_macro_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $net
  }
  lappend macro_buffers [list $buffer $inst $pins]
  incr index
}
detailed_placement

# Each macro buffer takes the size that brings its macro nearest the mean
proc size_macro_buffers { entries target } {
  set choice [dict create]
  foreach master_name $::env(GWD_MACRO_CLOCK_BUFFERS) {
    set master [[ord::get_db] findMaster $master_name]
    foreach entry $entries {
      [lindex $entry 0] swapMaster $master
    }
    estimate_parasitics -placement
    foreach entry $entries {
      lassign $entry buffer inst pins
      set off [expr { [clock_arrival [$inst findITerm [lindex $pins 0]]] - $target }]
      set name [$buffer getName]
      if { ![dict exists $choice $name] || abs($off) < abs([lindex [dict get $choice $name] 1]) } {
        dict set choice $name [list $master $off]
      }
    }
  }
  set late {}
  foreach entry $entries {
    set buffer [lindex $entry 0]
    lassign [dict get $choice [$buffer getName]] master off
    $buffer swapMaster $master
    if { $off > $::env(GWD_MACRO_CLOCK_LATE) } {
      lappend late $entry
    }
  }
  return $late
}

# A macro still late with the largest buffer moves its feed one tree level up
set late [size_macro_buffers $macro_buffers $target]
foreach entry $late {
  set input [[lindex $entry 0] findITerm A]
  set feed [$input getNet]
  set parent_input NULL
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent_input [[$iterm getInst] findITerm A]
    }
  }
  if { $parent_input != "NULL" && ![string match clock_trunk* [[$parent_input getNet] getName]] } {
    $input disconnect
    $input connect [$parent_input getNet]
    puts "cts_post: [[lindex $entry 1] getName] fed one level up from [[$parent_input getNet] getName]"
  }
}
if { [llength $late] > 0 } {
  size_macro_buffers $late $target
}
detailed_placement
set_dont_touch [get_cells clock_macro_buffer_*]

estimate_parasitics -placement
set worst 0.0
foreach entry $::gwd_macro_clock_pins {
  lassign $entry inst_name pin_name
  set arrival [clock_arrival [[$block findInst $inst_name] findITerm $pin_name]]
  if { abs($arrival - $target) > abs($worst) } {
    set worst [expr { $arrival - $target }]
  }
}
puts [format "cts_post: %d macro clock pins on %d buffers, register mean arrival %.1f, worst macro pin off by %.1f" \
  [llength $::gwd_macro_clock_pins] [llength $macro_buffers] $target $worst]
report_clock_latency
report_clock_skew

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here. SDC_FILE is unset in
# this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(GWD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
