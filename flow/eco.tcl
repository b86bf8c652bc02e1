# Post-route timing ECO on the routed database, with extracted parasitics at both corners

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Constraints of mode func, with scan_en left free by the global route
# settings so that the scan shift paths are repaired as well. The port
# budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(GWD_SDC)
set_propagated_clock [all_clocks]
source $::env(GWD_FLOW)/grt_pre.tcl

set out $::env(RESULTS_DIR)/7_eco
set reports $::env(REPORTS_DIR)/7_eco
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

# Timing before
extract_both $reports\_before.spef
set hold_margin $::env(GWD_ECO_HOLD_MARGIN)
set setup_margin $::env(GWD_ECO_SETUP_MARGIN)
slack_summary before
note "before  endpoints under the hold margin of $hold_margin ps at fast: [count_hold_below $hold_margin]"

# Outline, macros and pins, which the ECO must leave where they are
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
set fixed_before [fixed_layout $block]

# Cells before the repair, with their masters
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [llength [$block getNets]]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Only new and resized cells move in legalisation, so the wires of the others stay.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    incr added
  } elseif { [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
note "repair   $added cells added, $resized resized, [expr { [llength [$block getNets]] - $nets_before }] nets added"

global_route -end_incremental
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
note "after   endpoints under the hold margin of $hold_margin ps at fast: [count_hold_below $hold_margin]"

# Vt plan, where the grade sets one: the swaps keep every outline and pin, so the wires stay
if { [info exists ::env(GWD_VT_PLAN_SLACK)] } {
  source $::env(GWD_FLOW)/vt_plan.tcl
  lassign [vt_plan $reports\_vt.tsv] to_lvt kept cells
  note [format "vt plan  %d SLVT cells to LVT, %d of %d cells SLVT (%.2f%%), each in the clock tree or a cone under %s ps" \
    $to_lvt $kept $cells [expr { 100.0 * $kept / $cells }] $::env(GWD_VT_PLAN_SLACK)]
  slack_summary "vt plan"
}
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $reports\_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports\_setup.rpt
close $report

# Mode func constraints back before they are written
set_case_analysis 0 [get_ports scan_en]
write_db $out.odb
write_def $out.def
write_verilog $out.v
write_sdc $out.sdc
