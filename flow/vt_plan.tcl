# Vt plan on the routed database: SLVT stays in the clock tree and on the critical cones only
#
# A data cell is critical when the worst setup slack at slow through its output is under
# GWD_VT_PLAN_SLACK ps. Every other SLVT data cell takes its LVT twin, which has the same outline
# and pins, so no wire moves. Cells whose swap leaves a path under GWD_VT_PLAN_FLOOR ps go back to
# SLVT for good, and the rounds end when none does. Sourced by eco.tcl after the extraction; writes
# REPORT.tsv with every SLVT cell that stays, and why.

proc vt_plan { report_file } {
  set bound $::env(GWD_VT_PLAN_SLACK)
  set floor $::env(GWD_VT_PLAN_FLOOR)
  set block [ord::get_db_block]

  # clock tree: clock gates and the drivers of clock nets
  set clock_cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      dict set clock_cells [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        dict set clock_cells [$inst getName] 1
      }
    }
  }

  # logic cells: those with a signal output (no filler, decap or tap)
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
        lappend logic $inst
        break
      }
    }
  }

  set to_lvt [dict create]
  set needed [dict create]
  for { set round 1 } { $round <= 6 } { incr round } {
    set swapped {}
    foreach inst $logic {
      set master [[$inst getMaster] getName]
      if { ![string match *_ASAP7_75t_SL $master] || [dict exists $clock_cells [$inst getName]]
           || [dict exists $needed [$inst getName]] } {
        continue
      }
      set twin [string range $master 0 end-2]L
      if { [[ord::get_db] findMaster $twin] == "NULL" } {
        continue
      }
      if { [cell_slack $inst] < $bound } {
        continue
      }
      lappend swapped [list $inst $master]
    }
    foreach entry $swapped {
      lassign $entry inst master
      replace_cell [get_cells [$inst getName]] [get_lib_cells */[string range $master 0 end-2]L]
    }

    # A swap that leaves a path under the floor goes back.
    set back 0
    foreach entry $swapped {
      lassign $entry inst master
      if { [cell_slack $inst] < $floor } {
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
        dict set needed [$inst getName] 1
        incr back
      } else {
        dict set to_lvt [$inst getName] 1
      }
    }
    puts [format "vt_plan: round %d, %d SLVT cells to LVT, %d back" $round [expr { [llength $swapped] - $back }] $back]
    if { [llength $swapped] == 0 || $back == 0 } {
      break
    }
  }

  # every SLVT cell that stays, with its reason
  set output [open $report_file w]
  puts $output [join {cell master reason slack} "\t"]
  set kept 0
  set cells [llength $logic]
  foreach inst $logic {
    set master [$inst getMaster]
    if { ![string match *_ASAP7_75t_SL [$master getName]] } {
      continue
    }
    incr kept
    set reason [expr { [dict exists $clock_cells [$inst getName]] ? "clock tree" : "critical cone" }]
    puts $output [join [list [$inst getName] [$master getName] $reason [format %.1f [cell_slack $inst]]] "\t"]
  }
  puts $output "end\t$kept"
  close $output
  return [list [dict size $to_lvt] $kept $cells]
}

# worst setup slack at slow through the outputs of a cell, in ps
proc cell_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}
