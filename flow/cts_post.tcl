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
proc macro_feed { pin_x pin_y } {
  upvar leaf_buffers leaf_buffers target target dbu dbu block block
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
  return [[[$block findInst $best] findITerm A] getNet]
}

# The stage is the macro's own clock gate, or for an ungated macro a clock
# buffer of its own beside its clock pins. A macro clock pin loads 25 fF, so
# on a leaf net it would slow that leaf's registers and break the clock slew
# limit. An entry of stages is {instance, input pin, macro, macro pin, sizes}.
set stages {}
set buffer_count 0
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

# A macro still late at the best size moves its feed one tree level up
set late [size_macro_stages $stages $target]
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
  if { $parent_input != "NULL" && ![string match clock_trunk* [[$parent_input getNet] getName]] } {
    $input disconnect
    $input connect [$parent_input getNet]
    puts "cts_post: [$macro getName] fed one level up from [[$parent_input getNet] getName]"
  }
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
