# Worst paths of one mode at one corner, split into the parts that make up their delay

source [file join [file dirname [info script]] .. checks load.tcl]

set mode [need_env REPORT_MODE]
set check [need_env REPORT_CHECK]
if {$check ni {setup hold}} {
  error "REPORT_CHECK is $check, not setup or hold"
}
set count [need_env REPORT_PATH_COUNT]
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_name [get_name [lindex [all_clocks] 0]]
set period [get_property [get_clocks $clock_name] period]

# macro outlines, for the wire that runs over them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $macro_boxes]} {
  error "no macro in the layout"
}

# Ports are timed against the mean clock arrival at the registers (see the constraints).
set mean [mean_clock_arrival $clock_name]
if {![string is double -strict $mean] || $mean <= 0} {
  error "mean clock arrival is '$mean'"
}

# early or late arrival of the rising clock edge at a clock pin, in ps
proc clock_arrival {pin side} {
  set arrival [get_property $pin [expr {$side eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]: '$arrival'"
  }
  return $arrival
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $cell]"
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match *ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  return register
}

proc pin_place {pin} {
  global dbu
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# routed length of a net that lies over a macro, in um
proc over_macros {net} {
  global dbu macro_boxes
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set over 0
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        continue
      }
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {min($x1, [$shape xMax]) - max($x0, [$shape xMin])}]
        set dy [expr {min($y1, [$shape yMax]) - max($y0, [$shape yMin])}]
        if {$dx > 0 && $dy > 0} {
          incr over [expr {max($dx, $dy)}]
        }
      }
    }
  }
  return [expr {$over / double($dbu)}]
}

set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set launch_side [expr {$check eq "setup" ? "late" : "early"}]
set capture_side [expr {$check eq "setup" ? "early" : "late"}]
set paths [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  error "only [llength $paths] $check paths, not $count"
}
# Each path group gives its own worst paths, so the list is cut after sorting. Everything is
# read off the paths before the clock arrivals are asked for, because a new arrival search
# frees the path objects in some versions of the timer.
set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
set found {}
foreach entry [lrange $ranked 0 $count-1] {
  set path [lindex $entry 1]
  set points [get_property $path points]
  lappend found [dict create slack [lindex $entry 0] crpr [expr {[$path check_crpr] * 1e12}] \
    required [expr {[$path data_required_time] * 1e12}] clocked [expr {![$path is_path_delay]}] \
    pins [lmap point $points {get_property $point pin}] \
    arrivals [lmap point $points {get_property $point arrival}]]
}

set output [open [need_env REPORT_RESULTS] w]
puts $output [join {rank slack start end start_kind end_kind clocked period required launch capture crpr first_arc
  cells cell_delay wire_delay longest_run over_macros} "\t"]
set rank 0
foreach path $found {
  incr rank
  set pins [dict get $path pins]
  set arrivals [dict get $path arrivals]
  set start [lindex $pins 0]
  set end [lindex $pins end]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]

  # A path under set_max_delay -ignore_clock_latency has no clock at either end.
  set launch 0.0
  set capture 0.0
  if {[dict get $path clocked]} {
    set launch $mean
    set capture $mean
    if {$start_kind ne "port"} {
      set launch [clock_arrival [clock_pin [get_cells -of_objects $start]] $launch_side]
    }
    if {$end_kind ne "port"} {
      set capture [clock_arrival [clock_pin [get_cells -of_objects $end]] $capture_side]
    }
  }

  # walk the data path: a step into an input pin or an output port is wire, into an output pin a cell
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set longest 0.0
  set over 0.0
  set seen {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    set step [expr {[lindex $arrivals $i] - [lindex $arrivals $i-1]}]
    set load [expr {[$pin is_top_level_port] || [get_property $pin direction] eq "input"}]
    if {!$load} {
      incr cells
      set cell_delay [expr {$cell_delay + $step}]
      continue
    }
    set wire_delay [expr {$wire_delay + $step}]
    lassign [pin_place [lindex $pins $i-1]] x0 y0
    lassign [pin_place $pin] x1 y1
    set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
    # A port pin has no net of its own in the timer, so an output port takes its driver's.
    set net [get_nets -of_objects [expr {[$pin is_top_level_port] ? [lindex $pins $i-1] : $pin}]]
    set net_name [get_full_name $net]
    if {$net_name ni $seen} {
      lappend seen $net_name
      set over [expr {$over + [over_macros $net]}]
    }
  }

  puts $output [join [list $rank [format %.1f [dict get $path slack]] [get_full_name $start] [get_full_name $end] \
    $start_kind $end_kind [dict get $path clocked] [format %.1f $period] [format %.1f [dict get $path required]] \
    [format %.1f $launch] [format %.1f $capture] [format %.1f [dict get $path crpr]] \
    [format %.1f [expr {[lindex $arrivals 0] - $launch}]] $cells [format %.1f $cell_delay] [format %.1f $wire_delay] \
    [format %.1f $longest] [format %.1f $over]] "\t"]
}
puts $output "end\t$rank"
close $output
puts "$mode $check: $rank paths in [need_env REPORT_RESULTS]"
