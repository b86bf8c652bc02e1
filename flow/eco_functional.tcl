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

# Released flops that become scan flops: the scan twin takes the flop's name, place and nets, and
# moves only as far as legalising its larger cell needs
set scan_swapped [dict create]
set scan_nets [dict create]
if { [info exists ::env(GWD_ECO_SCAN_FLOPS)] && $::env(GWD_ECO_SCAN_FLOPS) ne "" } {
  source $::env(GWD_FLOW)/scan_cells.tcl
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if { ![gwd_is_flop $master] || [string match SDF* [$master getName]] } {
      continue
    }
    if { ![string match $::env(GWD_ECO_SCAN_FLOPS) $name] } {
      continue
    }
    set twin [gwd_scan_twin [$master getName]]
    if { $twin eq "" } {
      error "eco: $name ([$master getName]) has no scan twin"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for { pin net } $nets {
      [$inst findITerm $pin] connect $net
      touch $net
    }
    dict set scan_swapped $name $inst
  }
  note "scan     [dict size $scan_swapped] released flops swapped for their scan twins"
}

# Only new cells move, so the released cells and their wires stay. They are locked until the end.
foreach inst [$block getInsts] {
  if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
       && ![dict exists $scan_swapped [$inst getName]] } {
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

# Clock leaves of swapped and added flops
# Each joins the nearest leaf of its own clock, judged from the leaf's driver, that still has room
# under the limit. A leaf's clock is found through the buffers above it, so a gated leaf never
# takes an ungated flop.
proc clock_source { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc leaf_sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      incr count
    }
  }
  return $count
}
set leaf_moves {}
if { [info exists ::env(GWD_ECO_LEAF_LIMIT)] && $::env(GWD_ECO_LEAF_LIMIT) ne "" } {
  source $::env(GWD_FLOW)/scan_cells.tcl
  set limit $::env(GWD_ECO_LEAF_LIMIT)
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if { $clk eq "NULL" || ![gwd_is_flop [$inst getMaster]] || [$clk getNet] eq "NULL" } {
      continue
    }
    set net [$clk getNet]
    if { ![dict exists $leaves [$net getName]] } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        continue
      }
      dict set leaves [$net getName] [list [clock_source $net] [[$driver getInst] getLocation] [leaf_sinks $net]]
    }
  }
  set movers [dict values $scan_swapped]
  foreach entry $new_registers {
    lappend movers [lindex $entry 0]
  }
  foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $movers] {
    set clk [$inst findITerm CLK]
    set old [$clk getNet]
    set source [lindex [dict get $leaves [$old getName]] 0]
    lassign [$inst getLocation] x y
    set best ""
    foreach name [lsort [dict keys $leaves]] {
      lassign [dict get $leaves $name] leaf_source location sinks
      if { $leaf_source ne $source || ($name ne [$old getName] && $sinks >= $limit)
           || ($name eq [$old getName] && $sinks > $limit) } {
        continue
      }
      lassign $location lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $name
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      error "eco: no leaf of [$old getName]'s clock has room for [$inst getName]"
    }
    if { $best ne [$old getName] } {
      $clk disconnect
      $clk connect [find_net $best]
      touch $old
      touch [find_net $best]
      dict set leaves [$old getName] [lreplace [dict get $leaves [$old getName]] 2 2 \
        [expr { [lindex [dict get $leaves [$old getName]] 2] - 1 }]]
      dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr { [lindex [dict get $leaves $best] 2] + 1 }]]
      lappend leaf_moves [list [$inst getName] [$old getName] $best]
    }
  }
  set largest 0
  dict for { name entry } $leaves {
    set largest [expr { max($largest, [lindex $entry 2]) }]
  }
  note "clock    [llength $leaf_moves] flops moved to another leaf, largest leaf now $largest sinks (limit $limit)"
}

# Scan chains through the swapped and added flops
# Each flop goes into the hop of a chain that passes nearest, where the detour A-N-B against A-B is
# shortest, among the chains that stay within the floorplan check's balance bound.
proc scan_stage_loads { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A" } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } {
        lappend found {*}[scan_stage_loads $out]
      }
    }
  }
  return $found
}
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc manhattan { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
set scan_added {}
if { [dict size $scan_swapped] > 0 || ([info exists ::env(GWD_ECO_SCAN_FLOPS)] && [llength $new_registers] > 0) } {
  set chains $::env(GWD_SCAN_CHAINS)
  set hops {}
  set lengths {}
  for { set k 0 } { $k < $chains } { incr k } {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set previous ""
    set length 0
    while { 1 } {
      set stages [scan_stage_loads $net]
      if { [llength $stages] != 1 } {
        error "eco: chain $k forks or stops after $length flops"
      }
      lassign [lindex $stages 0] kind target
      if { $kind eq "port" } {
        break
      }
      if { $previous ne "" } {
        lappend hops [list $k $previous $target]
      }
      set previous $target
      incr length
      set net [[$target findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set cap [expr { $shortest + max(2, int(0.01 * $shortest)) }]
  set movers [dict values $scan_swapped]
  foreach entry $new_registers {
    lappend movers [lindex $entry 0]
  }
  foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $movers] {
    set point [centre $inst]
    set best ""
    set index 0
    foreach hop $hops {
      lassign $hop k from to
      if { [lindex $lengths $k] < $cap } {
        set a [centre $from]
        set b [centre $to]
        set detour [expr { [manhattan $a $point] + [manhattan $point $b] - [manhattan $a $b] }]
        if { $best eq "" || $detour < $best_detour } {
          set best $index
          set best_detour $detour
        }
      }
      incr index
    }
    if { $best eq "" } {
      error "eco: no chain has room for [$inst getName]"
    }
    lassign [lindex $hops $best] k from to
    set si [$to findITerm SI]
    set hop_net [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $hop_net
    set q [[$inst findITerm QN] getNet]
    if { $q eq "NULL" } {
      set q [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $q
    }
    $si connect $q
    [$inst findITerm SE] connect [[$to findITerm SE] getNet]
    foreach net [list $hop_net $q [[$to findITerm SE] getNet]] {
      touch $net
      dict set scan_nets [$net getName] 1
    }
    set hops [lreplace $hops $best $best [list $k $from $inst] [list $k $inst $to]]
    lset lengths $k [expr { [lindex $lengths $k] + 1 }]
    lappend scan_added [list [$inst getName] $k [$from getName] [$to getName] [expr { $best_detour / 1000.0 }]]
  }
  note "scan     [llength $scan_added] flops put on chains, lengths now [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths] (bound [expr { $cap - $shortest }] over the shortest)"
  set total 0.0
  set largest 0.0
  foreach entry $scan_added {
    set total [expr { $total + [lindex $entry 4] }]
    set largest [expr { max($largest, [lindex $entry 4]) }]
  }
  note "scan     largest detour $largest um, mean [format %.1f [expr { $total / [llength $scan_added] }]] um"
}

# Leaf moves and scan hops, one line each
if { [llength $leaf_moves] > 0 || [llength $scan_added] > 0 } {
  set listing [open $reports\_scan.txt w]
  foreach entry $leaf_moves {
    puts $listing "leaf [join $entry { }]"
  }
  foreach entry $scan_added {
    puts $listing "hop [join $entry { }]"
  }
  close $listing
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
    if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $::scan_nets [$net getName]] } {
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
set swapped_moved {}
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
    if { [dict exists $scan_swapped $name] } {
      lappend swapped_moved $name
    } else {
      lappend moved $name
    }
  }
}
if { [llength $moved] > 0 } {
  error "eco: [llength $moved] released cells moved, such as [lrange $moved 0 4]"
}
note "placed   $added cells added, $resized released cells resized, none moved"
if { [dict size $scan_swapped] > 0 } {
  note "placed   [llength $swapped_moved] of [dict size $scan_swapped] swapped flops moved by legalising"
}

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
