# Setup and hold of the whole layout in one mode at one corner

source [file join [file dirname [info script]] load.tcl]

set mode [need_env CHECK_MODE]
set corner [need_env CHECK_CORNERS]
if {[llength $corner] != 1} {
  error "one corner per run, not $corner"
}

# Port budgets count from the mean clock arrival, which the constraints find only on a built tree.
set ::clock_tree_built [expr {$parasitics ne "placement"}]
read_sdc [need_file [need_env CHECK_SDC]]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: ideal clocks, the layout has no clock tree yet"
}

set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  error "no timed endpoint"
}

proc figure {command pattern} {
  with_output_to_variable text {{*}$command -digits 3}
  if {![regexp $pattern $text -> value]} {
    error "cannot read '$text' from $command"
  }
  return $value
}

set lines {}
puts [format "\n%-6s %-8s %-6s %10s %12s %10s" mode corner check "WNS (ps)" "TNS (ps)" violations]
foreach {check side} {setup max hold min} {
  set worst [figure [list report_worst_slack -$side] {worst slack \S+ (\S+)}]
  set total [figure [list report_tns -$side] {tns \S+ (\S+)}]
  set violations [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    error "$check slack is $worst, TNS $total"
  }
  puts [format "%-6s %-8s %-6s %10.1f %12.1f %10d" $mode $corner $check $worst $total $violations]
  set status [expr {$worst < 0 ? "fail" : "pass"}]
  lappend lines [list check-timing/$check/$mode/$corner [format "%.1f ps" $worst] ">= 0 ps" $status \
    [format "TNS %.1f ps, %d of %d endpoints violate" $total $violations $endpoints]]
}

# worst paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -format end
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_results [need_env CHECK_RESULTS] $lines
