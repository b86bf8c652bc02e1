# Clock arrival at the registers of the routed layout, at one corner in one mode

source [file join [file dirname [info script]] handoff_load.tcl]
read_spef [handoff_file [handoff_env HANDOFF_SPEF]]

# The constraints take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc [handoff_file [handoff_env HANDOFF_SDC]]
set_propagated_clock [all_clocks]

set clock [handoff_env HANDOFF_CLOCK]
set mean [mean_clock_arrival $clock]
if {![string is double -strict $mean] || $mean <= 0} {
  error "no mean arrival of $clock on this layout: '$mean'"
}

# The constraints refer the budgets to a register near the mean, whose early arrival the timer
# takes for hold and whose late arrival it takes for setup, derates included.
set words [at_mean_arrival $clock]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  error "the constraints give $clock no reference register: $words"
}
set pin [lindex $words $at+1]
with_output_to_variable text {report_arrival -digits 3 $pin}
if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
  error "cannot read the arrival at [get_full_name $pin] from: $text"
}
puts [format "%s: mean arrival %.3f ps, at %s early %.3f and late %.3f ps" \
  $clock $mean [get_full_name $pin] $early $late]

set handle [open [handoff_env HANDOFF_ARRIVAL] w]
puts $handle [format "%s %.3f %.3f %.3f" $clock $mean $early $late]
close $handle
