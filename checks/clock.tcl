# Clock insertion delay and skew over every sink of the tree, registers and macros alike

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]

# The limits are on the tree's own delays, so the OCV derates of the constraints are taken off.
unset_timing_derate

set clock_name [need_env CHECK_CLOCK]
set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
  error "no clock $clock_name"
}
set insertion_limit [need_env CHECK_INSERTION_PS]
set skew_limit [need_env CHECK_SKEW_PS]

# sinks by active source edge
set sinks {}
foreach {edge mark} {rise ^ fall v} {
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    set block [expr {[get_property $instance is_macro] || [get_property $instance is_memory]}]
    set kind [expr {$block ? "macros" : "registers"}]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    lappend sinks [list $pin [get_full_name $pin] $kind $mark $edge_time]
  }
}
if {![llength $sinks]} {
  error "$clock_name reaches no register"
}

set lines {}
foreach corner $corners {
  set arrivals {}
  set missing {}
  foreach sink $sinks {
    lassign $sink pin name kind mark edge_time
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set latest ""

    # One line per source edge, with the rise and fall arrivals at the pin as early:late
    foreach line [split $text "\n"] {
      if {[string first "($clock_name $mark)" $line] != 0} {
        continue
      }
      foreach {transition times} [lrange $line 2 end] {
        if {[scan $times "%f:%f" early late] == 2 && ($latest eq "" || $late > $latest)} {
          set latest $late
        }
      }
    }
    if {$latest eq ""} {
      lappend missing $name
    } else {
      lappend arrivals [list [expr {$latest - $edge_time}] $name $kind]
    }
  }

  set arrivals [lsort -real -index 0 $arrivals]
  puts "\n$clock_name at corner $corner, propagated through the extracted wires, without derates (ps)"
  puts [format "%-10s %7s %9s %9s %9s" group sinks minimum maximum skew]
  foreach group {registers macros all} {
    set values [lmap arrival $arrivals {
      if {$group ne "all" && [lindex $arrival 2] ne $group} continue
      lindex $arrival 0
    }]
    if {![llength $values]} {
      puts [format "%-10s %7d" $group 0]
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-10s %7d %9.1f %9.1f %9.1f" $group [llength $values] $low $high [expr {$high - $low}]]
  }
  puts "earliest sinks:"
  foreach arrival [lrange $arrivals 0 2] {
    puts [format "  %9.1f  %s" {*}[lrange $arrival 0 1]]
  }
  puts "latest sinks:"
  foreach arrival [lreverse [lrange $arrivals end-2 end]] {
    puts [format "  %9.1f  %s" {*}[lrange $arrival 0 1]]
  }
  puts ""

  # results
  set count "[llength $arrivals] sinks"
  if {[llength $missing]} {
    puts "sinks without an arrival: [llength $missing], first [lindex $missing 0]"
    lappend lines [list check-clock/insertion/$corner - "<= $insertion_limit" fail \
      "[llength $missing] sinks without a clock arrival, first [lindex $missing 0]"]
    lappend lines [list check-clock/skew/$corner - "<= $skew_limit" fail "insertion delay incomplete"]
    continue
  }
  set low [lindex $arrivals 0 0]
  set high [lindex $arrivals end 0]
  set skew [expr {$high - $low}]
  lappend lines [list check-clock/insertion/$corner [format "%.1f ps" $high] "<= $insertion_limit ps" \
    [expr {$high <= $insertion_limit ? "pass" : "fail"}] "$count, latest [lindex $arrivals end 1]"]
  lappend lines [list check-clock/skew/$corner [format "%.1f ps" $skew] "<= $skew_limit ps" \
    [expr {$skew <= $skew_limit ? "pass" : "fail"}] "$count, [format %.1f $low] to [format %.1f $high] ps"]
}

write_results [need_env CHECK_RESULTS] $lines
