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

# Entries come from cts_pre.tcl: {macro, macro pin, moved instance, moved
# pin}. A macro behind clock gates has its gates' clock pins moved, one
# gate for each macro clock pin, and the macro pin is where the arrival is
# measured.
set halo [expr { round($::env(GWD_MACRO_HALO) * $dbu) }]
set buffer_sizes $::env(GWD_MACRO_CLOCK_BUFFERS)
set gate_sizes $::env(GWD_MACRO_CLOCK_GATES)
set first_master [[ord::get_db] findMaster [lindex $buffer_sizes 0]]
set row_height [[$first_master getSite] getHeight]

# The feed is the input net of the leaf buffer nearest the pin whose
# registers are near the mean, so the macro sits one stage below the same
# branch point as those registers. A micron of distance is weighed like
# 0.5 ps of arrival.
#
# With GWD_MACRO_FEED_LIMIT above 0, a feed net takes at most that many macro
# stages. Left open, one feed in the north band took all 16 tag gates and
# four bank gates (88 fF), and its slow edge put 100 ps on a subtree below it.
proc macro_feed { pin_x pin_y } {
  upvar leaf_buffers leaf_buffers target target dbu dbu block block feed_counts feed_counts
  set limit [expr { [info exists ::env(GWD_MACRO_FEED_LIMIT)] ? $::env(GWD_MACRO_FEED_LIMIT) : 0 }]
  set best ""
  set best_cost 1e30
  dict for {leaf place} $leaf_buffers {
    set feed [[[[$block findInst $leaf] findITerm A] getNet] getName]
    if { $limit > 0 && [dict exists $feed_counts $feed] && [dict get $feed_counts $feed] >= $limit } {
      continue
    }
    lassign $place x y mean
    set cost [expr { 0.5 * (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) + abs($mean - $target) }]
    if { $cost < $best_cost } {
      set best $leaf
      set best_cost $cost
    }
  }
  set feed [[[$block findInst $best] findITerm A] getNet]
  dict incr feed_counts [$feed getName]
  return $feed
}

# The stage is the macro's own clock gate, or for an ungated macro a clock
# buffer of its own beside its clock pins. A macro clock pin loads 25 fF, so
# on a leaf net it would slow that leaf's registers and break the clock slew
# limit. An entry of stages is {instance, input pin, macro, macro pin, sizes}.
set stages {}
set buffer_count 0
set feed_counts [dict create]
foreach entry $::gwd_macro_clock_pins {
  lassign $entry macro_name macro_pin inst_name pin_name
  set macro [$block findInst $macro_name]
  lassign [iterm_centre [$macro findITerm $macro_pin]] pin_x pin_y
  set feed [macro_feed $pin_x $pin_y]
  if { $inst_name ne $macro_name } {
    set gate [$block findInst $inst_name]
    [$gate findITerm $pin_name] connect $feed
    lappend stages [list $gate $pin_name $macro $macro_pin $gate_sizes]
    continue
  }

  # Just outside the halo on the pin side, on a whole row
  set macro_box [$macro getBBox]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set x [expr { [$macro_box xMin] - $halo - [$first_master getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $halo }]
  }
  set core [$block getCoreArea]
  set y [expr { [$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height }]
  set buffer [odb::dbInst_create $block $first_master "clock_macro_buffer_$buffer_count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "clock_macro_$buffer_count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm $macro_pin] connect $net
  lappend stages [list $buffer A $macro $macro_pin $buffer_sizes]
  incr buffer_count
}
detailed_placement

# Each stage takes the size of its list that brings its macro pin nearest the mean
proc size_macro_stages { stages target } {
  set choice [dict create]
  set most 0
  foreach stage $stages {
    set most [expr { max($most, [llength [lindex $stage 4]]) }]
  }
  for { set k 0 } { $k < $most } { incr k } {
    foreach stage $stages {
      set sizes [lindex $stage 4]
      [lindex $stage 0] swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { min($k, [llength $sizes] - 1) }]]]
    }
    estimate_parasitics -placement
    foreach stage $stages {
      lassign $stage inst pin macro macro_pin
      set off [expr { [clock_arrival [$macro findITerm $macro_pin]] - $target }]
      set name [$inst getName]
      if { ![dict exists $choice $name] || abs($off) < abs([lindex [dict get $choice $name] 1]) } {
        dict set choice $name [list [[$inst getMaster] getName] $off]
      }
    }
  }
  set late {}
  foreach stage $stages {
    set inst [lindex $stage 0]
    lassign [dict get $choice [$inst getName]] master_name off
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    if { $off > $::env(GWD_MACRO_CLOCK_LATE) } {
      lappend late $stage
    }
  }
  return $late
}

# A macro still late at the best size moves its feed one tree level up, where that net has room
set feed_limit [expr { [info exists ::env(GWD_MACRO_FEED_LIMIT)] ? $::env(GWD_MACRO_FEED_LIMIT) : 0 }]
set late [size_macro_stages $stages $target]

# Where the upper feed is full, the nearest upper feed with room within GWD_MACRO_FEED_REACH um:
# the input nets of the drivers of the leaf buffers' feeds, each placed at its driver
set upper_places [dict create]
dict for {leaf place} $leaf_buffers {
  foreach iterm [[[[$block findInst $leaf] findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set upper [[[$iterm getInst] findITerm A] getNet]
      if { $upper != "NULL" && ![string match clock_trunk* [$upper getName]] } {
        dict set upper_places [$upper getName] [iterm_centre $iterm]
      }
    }
  }
}
proc upper_feed { place } {
  upvar upper_places upper_places feed_counts feed_counts feed_limit feed_limit block block
  lassign $place pin_x pin_y
  set best NULL
  set best_distance 1e30
  set reach [expr { $::env(GWD_MACRO_FEED_REACH) * [$block getDbUnitsPerMicron] }]
  dict for {name driver} $upper_places {
    if { [dict exists $feed_counts $name] && [dict get $feed_counts $name] >= $feed_limit } {
      continue
    }
    lassign $driver x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance && $distance <= $reach } {
      set best [$block findNet $name]
      set best_distance $distance
    }
  }
  return $best
}
foreach stage $late {
  lassign $stage inst pin macro
  set input [$inst findITerm $pin]
  set feed [$input getNet]
  set parent_input NULL
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent_input [[$iterm getInst] findITerm A]
    }
  }
  if { $parent_input == "NULL" || [string match clock_trunk* [[$parent_input getNet] getName]] } {
    continue
  }
  set parent_net [$parent_input getNet]
  set parent_name [$parent_net getName]
  if { $feed_limit > 0 && [dict exists $feed_counts $parent_name] && [dict get $feed_counts $parent_name] >= $feed_limit } {
    set parent_net [upper_feed [iterm_centre [$macro findITerm [lindex $stage 3]]]]
    if { $parent_net == "NULL" } {
      puts "cts_post: [$macro getName] stays on [$feed getName], every upper feed holds $feed_limit macro stages"
      continue
    }
    set parent_name [$parent_net getName]
  }
  $input disconnect
  $input connect $parent_net
  dict incr feed_counts [$feed getName] -1
  dict incr feed_counts $parent_name
  puts "cts_post: [$macro getName] fed one level up from $parent_name"
}

# The tree builder sized each buffer for its registers alone. With GWD_MACRO_FEED_DRIVER set, every
# buffer that drives macro stages takes that cell: a BUFx4 that took four tag gates on top of its
# registers made its whole subtree 40 ps late.
if { [info exists ::env(GWD_MACRO_FEED_DRIVER)] } {
  set driver_master [[ord::get_db] findMaster $::env(GWD_MACRO_FEED_DRIVER)]
  set upsized 0
  foreach stage $stages {
    foreach iterm [[[[lindex $stage 0] findITerm [lindex $stage 1]] getNet] getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match clkbuf* [$driver getName]] && [$driver getMaster] != $driver_master } {
        $driver swapMaster $driver_master
        incr upsized
      }
    }
  }
  puts "cts_post: $upsized drivers of macro feeds now $::env(GWD_MACRO_FEED_DRIVER)"
}
if { [llength $late] > 0 } {
  size_macro_stages $late $target
}
detailed_placement
foreach stage $stages {
  [lindex $stage 0] setDoNotTouch 1
}

estimate_parasitics -placement
set worst 0.0
foreach entry $::gwd_macro_clock_pins {
  lassign $entry macro_name macro_pin
  set arrival [clock_arrival [[$block findInst $macro_name] findITerm $macro_pin]]
  if { abs($arrival - $target) > abs($worst) } {
    set worst [expr { $arrival - $target }]
  }
}
puts [format "cts_post: %d macro clock pins, %d behind own buffers, register mean arrival %.1f, worst macro pin off by %.1f" \
  [llength $::gwd_macro_clock_pins] $buffer_count $target $worst]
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
