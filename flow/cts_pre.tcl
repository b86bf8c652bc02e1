# Clock trunk to the die centre and macro clock pins off the tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm gpu_clk]
set clock_net [$clock_port getNet]

# Clock wires are estimated on M5, where the upper tree levels are routed
set_wire_rc -clock -layer M5

# Macro clocks are taken off the clock net here and joined to leaves of the
# register tree in cts_post.tcl. Left on, the tree builder gives them a branch
# of their own, which it balances against the registers only loosely. Each
# macro clock pin hangs behind a clock gate of its wrapper, so the gate's clock
# pin is the one taken off. An entry is {macro, macro pin, moved instance,
# moved pin}.
proc gwd_macro_clock_entries { block clock_net } {
  set entries {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm isOutputSignal] } {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if { $net == $clock_net } {
        lappend entries [list [$inst getName] $pin_name [$inst getName] $pin_name]
        continue
      }
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if { [$driver isOutputSignal] && [regexp {^ICG} [[$gate getMaster] getName]] \
               && [[$gate findITerm CLK] getNet] == $clock_net } {
          lappend entries [list [$inst getName] $pin_name [$gate getName] CLK]
        }
      }
    }
  }
  return $entries
}
set ::gwd_macro_clock_pins [gwd_macro_clock_entries $block $clock_net]
foreach entry $::gwd_macro_clock_pins {
  lassign $entry macro_name macro_pin inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts_pre: [llength $::gwd_macro_clock_pins] macro clocks taken off gpu_clk"

# Registers on the free clock, whose leaves can take the macros later
set ::gwd_free_registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [regexp {^(DFF|SDF)} [$master getName]] } {
    lappend ::gwd_free_registers [[$iterm getInst] getName]
  }
}

# Trunk from the clock pin at the north centre down to the die centre. Its
# buffers are spread evenly along the pin's column, on whole rows and sites.
set trunk_master [$db findMaster $::env(GWD_TRUNK_BUFFER)]
set stages $::env(GWD_TRUNK_STAGES)
set site_width [[$trunk_master getSite] getWidth]
set row_height [[$trunk_master getSite] getHeight]
set core [$block getCoreArea]
set die [$block getDieArea]
set pin_x [expr { ([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2 }]
set top_y [expr { [$core yMax] - 2 * $row_height }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set x [expr { (($pin_x - [$trunk_master getWidth] / 2 - [$core xMin]) / $site_width) * $site_width + [$core xMin] }]

set sinks [$clock_net getITerms]
set previous $clock_net
for { set stage 0 } { $stage < $stages } { incr stage } {
  set y [expr { $top_y - $stage * ($top_y - $centre_y) / max(1, $stages - 1) }]
  set y [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$stage"]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      $buffer setOrient [$row getOrient]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "clock_trunk_$stage"]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
}
set root $previous
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
set_dont_touch [get_cells clock_trunk_buffer_*]
puts [format "cts_pre: trunk of %d %s from x %.2f, y %.2f to y %.2f um, root net %s with %d sinks" \
  $stages [$trunk_master getName] [expr { $x / double($dbu) }] [expr { $top_y / double($dbu) }] \
  [expr { $centre_y / double($dbu) }] [$root getName] [llength [$root getITerms]]]

# The tree builder keeps the trunk, which it may not touch, and builds the
# tree below it, behind every clock gate too.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(GWD_CTS_MAX_SKEW) \
  -repair_clock_nets -sink_clustering_enable]
