# Delay and slew of the scan_en tree from its pin to every scan flop and clock gate

source [file join [file dirname [info script]] .. checks load.tcl]

set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]

# Both modes hold scan_en constant, which leaves its tree untimed. The session lifts the constant
# and starts the pin at the clock edge, so that every load gets an arrival and a slew.
set port [get_ports -quiet scan_en]
if {![llength $port]} {
  error "no scan_en port in the layout"
}
unset_case_analysis $port
set_input_delay 0 -clock [lindex [all_clocks] 0] $port

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

proc pin_place {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    return [box_centre [sta::sta_to_db_pin $pin]]
  }
  return [list [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]]
}

# tree walk from the pin, breadth first
# Buffers and inverters are stages of the tree, and every other input pin that it reaches is a load.
set stages {}
set loads {}
set front [list [list [get_nets -of_objects $port] 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net depth
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend stages [list $cell $master [expr {$depth + 1}] [get_nets -of_objects $output]]
        lappend next [list [get_nets -of_objects $output] [expr {$depth + 1}]]
      } else {
        lappend loads [list $pin $master $depth]
      }
    }
  }
  set front $next
}
set gates 0
set flops 0
foreach load $loads {
  lassign $load pin master
  set lib_pin [get_property $pin lib_pin_name]
  if {[string match ICG* $master] && $lib_pin eq "SE"} {
    incr gates
  } elseif {[string match SDF* $master] && $lib_pin eq "SE"} {
    incr flops
  }
}
if {!$gates && !$flops} {
  error "scan_en reaches no scan flop or clock gate ([llength $loads] other loads)"
}

# The tree is only worth measuring with the routed wires.
if {[need_env CHECK_SPEF] eq "placement"} {
  error "the scan_en tree needs extracted parasitics, not placement estimates"
}

# arrivals and slews, in ps from the pin
proc worst {object kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $object ${kind}_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      error "no $kind at [get_full_name $object]: '$value'"
    }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

set start [worst $port arrival]
set rows [list [list port scan_en [format %.2f $start] [format %.2f [worst $port slew]] \
  {*}[box_centre [sta::sta_to_db_port $port]]]]
foreach stage $stages {
  lassign $stage cell master depth net
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  lappend rows [list stage [get_full_name $cell] $master $depth $fanout \
    [format %.2f [expr {[worst $input arrival] - $start}]] [format %.2f [worst $input slew]] {*}[pin_place $input]]
}
foreach load $loads {
  lassign $load pin master depth
  lappend rows [list load [get_full_name $pin] $master [get_property $pin lib_pin_name] $depth \
    [format %.2f [expr {[worst $pin arrival] - $start}]] [format %.2f [worst $pin slew]] {*}[pin_place $pin]]
}
write_results [need_env REPORT_RESULTS] $rows
puts "scan_en tree: [llength $stages] buffers and inverters, [llength $loads] loads ($flops scan flops,\
  $gates clock gates)"
