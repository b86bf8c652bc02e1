# Where the SLVT cells of the Vt plan went: each cell that the plan kept on a critical cone, with
# the closure class of the worst setup path through it (mode func, SS)

source [file join [file dirname [info script]] .. checks load.tcl]
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] path_classes.tcl]

set kept [open [need_file [need_env REPORT_VT_CELLS]]]
set output [open [need_env REPORT_RESULTS] w]
puts $output [join {cell reason class slack} "\t"]
set count 0
foreach line [lrange [split [read $kept] "\n"] 1 end] {
  lassign [split $line "\t"] cell master reason
  if {$cell eq "" || $cell eq "end"} {
    continue
  }
  set class "clock tree"
  set slack ""
  if {$reason ne "clock tree"} {
    set pins [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      error "report_vt: no timed path through $cell"
    }
    set points [get_property $path points]
    set class [path_class [pin_name [get_property [lindex $points 0] pin]] [pin_name [get_property [lindex $points end] pin]]]
    set slack [format %.1f [get_property $path slack]]
  }
  puts $output [join [list $cell $reason $class $slack] "\t"]
  incr count
}
close $kept
puts $output "end\t$count"
close $output
puts "report_vt: $count SLVT cells in [need_env REPORT_RESULTS]"
