# Functional ECO on the released routed database: the plan of flow/eco_cone.py, placement of the new cells
# only, timing repair at both corners, routing of the touched nets, fill

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(GWD_ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
read_sdc $::env(GWD_SDC)
set_propagated_clock [all_clocks]
source $::env(GWD_FLOW)/grt_pre.tcl

set out $::env(RESULTS_DIR)/$::env(GWD_ECO_NAME)
set reports $::env(REPORTS_DIR)/$::env(GWD_ECO_NAME)
set report [open $reports.rpt w]
proc note { text } {
  puts $::report $text
  puts "eco: $text"
}

proc extract_both { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slack_summary { label } {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  note [format "%-7s setup at slow %7.1f ps, hold at fast %6.1f ps, hold at slow %6.1f ps" \
    $label $setup $hold $hold_slow]
}

proc count_hold_below { margin } {
  set count 0
  foreach path [find_timing_paths -path_delay min -corner fast \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    incr count
  }
  return $count
}

proc fixed_layout { block } {
  set fixed [list [[$block getDieArea] ll] [[$block getDieArea] ur]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend fixed [$inst getName] [$inst getLocation] [$inst getOrient]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend fixed [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $fixed
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no cell $name"
  }
  return $inst
}

# Wires of a net whose pins change are rebuilt by the router
proc touch { net } {
  dict set ::touched [$net getName] 1
}

# Timing before
extract_both $reports\_before.spef
slack_summary before
set fixed_before [fixed_layout $block]

# Cells of the release, with their masters, places and states
set cells_before [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}

source $::env(GWD_ECO_PLAN)
set touched [dict create]

remove_fillers
global_route -start_incremental

# New nets and cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
proc connect { inst pins } {
  foreach { pin name } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "eco: [$inst getName] has no pin $pin"
    }
    set net [find_net $name]
    $iterm connect $net
    touch $net
  }
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect $inst $pins
  lappend new_cells $inst
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master clock pins peers
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect $inst $pins
  lappend new_cells $inst
  lappend new_registers [list $inst $clock $peers]
}

# Data inputs of changed registers move to the new cones
foreach rewire $eco_rewired {
  lassign $rewire name pin net
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
}

# Gates that only the old cones read
set removed 0
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach other [$net getITerms] {
        if { [$other isInputSignal] && [lsearch -exact $eco_removed [[$other getInst] getName]] < 0 } {
          error "eco: $name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        error "eco: $name drives a port"
      }
    }
    touch $net
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
note "plan     [llength $eco_cells] gates and [llength $eco_registers] registers added, [llength $eco_rewired] inputs rewired, $removed gates removed"

# Start places: each new cell at the mean of what it connects to, the driver of each input net and the loads of
# each output net, so that a wide leaf net does not pull its new loads across the die. A first pass sets the cells
# next to placed ones, and later passes relax the whole cone.
proc ends_of { inst } {
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && ([$iterm isOutputSignal] || [$other isOutputSignal]) } {
        lappend ends $cell
      }
    }
  }
  return $ends
}
proc mean_place { ends } {
  set x 0
  set y 0
  set count 0
  foreach cell $ends {
    if { [dict exists $::place $cell] } {
      lassign [dict get $::place $cell] px py
    } elseif { [$cell isPlaced] } {
      lassign [$cell getLocation] px py
    } else {
      continue
    }
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}
set place [dict create]
set ends [dict create]
foreach inst $new_cells {
  dict set ends $inst [ends_of $inst]
}
set waiting $new_cells
while { [llength $waiting] > 0 } {
  set later {}
  set found {}
  foreach inst $waiting {
    set point [mean_place [dict get $ends $inst]]
    if { $point eq {} } {
      lappend later $inst
    } else {
      lappend found $inst $point
    }
  }
  if { [llength $found] == 0 } {
    error "eco: [llength $later] new cells connect to no placed cell"
  }
  foreach { inst point } $found {
    dict set place $inst $point
  }
  set waiting $later
}
for { set pass 0 } { $pass < $::env(GWD_ECO_PLACE_PASSES) } { incr pass } {
  foreach inst $new_cells {
    dict set place $inst [mean_place [dict get $ends $inst]]
  }
}
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
}

# Only new cells move, so the released cells and their wires stay. They are locked until the end.
foreach inst [$block getInsts] {
  if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
proc legalise_new { } {
  detailed_placement
  check_placement
}
legalise_new

# Each added register takes the clock net of the nearest register that shares its clock
foreach entry $new_registers {
  lassign $entry inst clock peers
  lassign [$inst getLocation] x y
  set best ""
  foreach name $peers {
    lassign [[find_inst $name] getLocation] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  set net [[[find_inst $best] findITerm CLK] getNet]
  [$inst findITerm $clock] connect $net
  touch $net
}
global_connect

# Wires of touched nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The released cells keep their masters in every repair, and nets between released cells alone keep
# their buffering, so that the repair reaches only what the patch connects to
proc repair { commands } {
  set held {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::cells_before [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
      continue
    }
    set released 1
    foreach iterm [$net getITerms] {
      if { ![dict exists $::cells_before [[$iterm getInst] getName]] } {
        set released 0
        break
      }
    }
    if { $released } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set new_before [dict create]
  foreach inst [$::block getInsts] {
    if { ![dict exists $::cells_before [$inst getName]] } {
      dict set new_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  global_route -start_incremental
  uplevel #0 $commands
  legalise_new

  # New cells that the repair added, resized or moved get their nets wired again
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::cells_before $name] } {
      continue
    }
    if { [dict exists $new_before $name]
         && [dict get $new_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# Setup repair on global routes, where buffers still find room
estimate_parasitics -global_routing
slack_summary placed
set_opt_config -area_per_period $::env(GWD_ECO_AREA_PER_PERIOD)
repair {
  repair_design
  repair_timing -setup -setup_margin $::env(GWD_ECO_GRT_SETUP_MARGIN)
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports\_drc_first.rpt
extract_both $reports\_routed.spef
slack_summary routed
note "routed   endpoints under the hold margin of $::env(GWD_ECO_HOLD_MARGIN) ps at fast: [count_hold_below $::env(GWD_ECO_HOLD_MARGIN)]"

# Repair on extracted wires, hold only where it misses the margin
repair {
  repair_design
  repair_timing -setup -setup_margin $::env(GWD_ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(GWD_ECO_HOLD_MARGIN) -setup_margin $::env(GWD_ECO_SETUP_MARGIN) -hold_missed_only
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] } {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}

set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  }
  if { $location ne [$inst getLocation] } {
    lappend moved $name
  }
}
if { [llength $moved] > 0 } {
  error "eco: [llength $moved] released cells moved, such as [lrange $moved 0 4]"
}
note "placed   $added cells added, $resized released cells resized, none moved"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports\_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if { [file size $reports\_drc.rpt] > 0 } {
  error "eco: the router left violations, see $reports\_drc.rpt"
}
if { [fixed_layout $block] ne $fixed_before } {
  error "eco: the outline, a macro or a pin has moved"
}
note "routing  no router violation, outline, macros and pins unchanged"

# Timing after
extract_both $out.spef
slack_summary after
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $reports\_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports\_setup.rpt
close $report

set_case_analysis 0 [get_ports scan_en]
write_db $out.odb
write_def $out.def
write_verilog $out.v
write_sdc $out.sdc
