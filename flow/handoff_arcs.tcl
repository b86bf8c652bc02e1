# Port timing at one corner, of the routed netlist with its parasitics or of the timing model alone

source [file join [file dirname [info script]] handoff_load.tcl]

set design [handoff_env HANDOFF_ARCS_DESIGN]
if {$design eq "netlist"} {
  read_spef [handoff_file [handoff_env HANDOFF_SPEF]]
} elseif {$design ne "model"} {
  error "HANDOFF_ARCS_DESIGN is netlist or model, not $design"
}

# The model is timed with the block's derates, as a top with the same variation would time it.
# Its clock-to-output and clock tree arcs are written without derates and take them here, while
# its setup and hold arcs already hold those of the paths inside and take none.
read_sdc [handoff_file [handoff_env HANDOFF_SDC]]

# Arcs count from the block's clock pin, with no external delay and no uncertainty, so that each
# one follows from the slack of the worst path through its port and the period.
set clock [get_clocks [handoff_env HANDOFF_CLOCK]]
if {[llength $clock] != 1} {
  error "no clock [handoff_env HANDOFF_CLOCK]"
}
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

# The slack is read at once, because a timer may free a path when it is asked for the next one.
proc worst_slack {side direction port} {
  set path [lindex [find_timing_paths -$direction $port -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

set lines {}
set untimed 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set setup [worst_slack max from $port]
  set hold [worst_slack min from $port]
  if {$setup eq "" && $hold eq ""} {
    incr untimed
    continue
  }
  if {$setup ne ""} {
    lappend lines [list $name setup [format %.2f [expr {$period - $setup}]]]
  }
  if {$hold ne ""} {
    lappend lines [list $name hold [format %.2f [expr {-$hold}]]]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set late [worst_slack max to $port]
  set early [worst_slack min to $port]
  if {$late eq "" && $early eq ""} {
    incr untimed
    continue
  }
  if {$late ne ""} {
    lappend lines [list $name clock_to_output_max [format %.2f [expr {$period - $late}]]]
  }
  if {$early ne ""} {
    lappend lines [list $name clock_to_output_min [format %.2f $early]]
  }
}
puts "ports timed: [llength $lines] arcs, $untimed ports without a path"

# clock tree: earliest and latest arrival at the register clock pins, with the derates and without
proc clock_latency {clock} {
  with_output_to_variable text {report_clock_latency -clock $clock -digits 2}
  if {![regexp {rise -> rise.*?\n\s*(\S+)\s+(\S+)\s+latency\n} $text -> early late]} {
    error "cannot read the clock latency from: [string range $text 0 400]"
  }
  return [list $early $late]
}

if {$design eq "netlist"} {
  set name [get_full_name $clock]
  lassign [clock_latency $clock] early late
  lappend lines [list $name latency_min $early] [list $name latency_max $late]
  unset_timing_derate
  lassign [clock_latency $clock] early late
  lappend lines [list $name nominal_latency_min $early] [list $name nominal_latency_max $late]
}

set handle [open [handoff_env HANDOFF_ARCS] w]
foreach line $lines {
  puts $handle [join $line "\t"]
}
close $handle
