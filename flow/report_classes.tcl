# Setup endpoints of mode func under a slack bound, sorted into the classes of the speed grade's closure

source [file join [file dirname [info script]] .. checks load.tcl]

set limit [need_env REPORT_ENDPOINTS]
set bound [need_env REPORT_SLACK_MAX]
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
# Before the clock tree the clock is ideal, since the sign-off helper propagates it.
if {[need_env CHECK_SPEF] eq "placement"} {
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] path_classes.tcl]

set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set output [open [need_env REPORT_RESULTS] w]
puts $output [join {slack class start end cells} "\t"]
set count 0
foreach path $paths {
  set points [get_property $path points]
  set pins [lmap point $points {get_property $point pin}]
  set start [pin_name [lindex $pins 0]]
  set end [pin_name [lindex $pins end]]
  set cells [expr {([llength $pins] - 2) / 2}]
  puts $output [join [list [format %.1f [get_property $path slack]] [path_class $start $end] $start $end $cells] "\t"]
  incr count
}
puts $output "end\t$count"
close $output
if {$count >= $limit} {
  puts "note: the list stops at $limit endpoints"
}
puts "func setup: $count endpoints under $bound ps in [need_env REPORT_RESULTS]"
