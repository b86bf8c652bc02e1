# Paths, wires and stations of every bus in the bus plan, at one corner

source [file join [file dirname [info script]] .. checks load.tcl]

set check [need_env REPORT_CHECK]
if {$check ni {setup hold}} {
  error "REPORT_CHECK is $check, not setup or hold"
}
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# objects of a pattern list: port:NAME for ports, anything else names cells
proc find_group {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      set objects [get_ports -quiet [string range $pattern 5 end]]
    } else {
      set objects [get_cells -quiet $pattern]
    }
    if {![llength $objects]} {
      error "bus pattern $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

proc pin_place {pin} {
  global dbu
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc cell_place {cell} {
  global dbu
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# routed length of a net on each layer, in um
proc layer_lengths {net} {
  global dbu
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths [dict create]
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
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set wide [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths [[odb::dbWirePathShape_layer_get $step] getName] [expr {$long - $wide}]
    }
  }
  return [dict map {layer length} $lengths {format %.2f [expr {$length / double($dbu)}]}]
}

set output [open [need_env REPORT_RESULTS] w]
set rows 0
proc emit {args} {
  global output rows
  puts $output [join $args "\t"]
  incr rows
}

set table [open [need_file [need_env REPORT_BUSES]]]
set header {}
foreach line [split [read $table] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
    continue
  }
  if {[llength $fields] != [llength $header]} {
    error "bus table line has [llength $fields] fields, not [llength $header]: $line"
  }
  lassign $fields bus hop from to

  set options [list -from [find_group $from] -path_delay $path_delay -endpoint_path_count 1 \
    -group_path_count 1000000 -sort_by_slack]
  if {$to ne "*"} {
    lappend options -to [find_group $to]
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    error "no timed path for $bus, $hop"
  }
  set endpoints [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  set worst [lindex $paths 0]
  emit path $bus $hop $check [format %.1f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [llength $endpoints]

  # Wires, repeaters and stations come from the setup session only.
  if {$check ne "setup"} {
    continue
  }
  set arcs [dict create]
  set cells [dict create]
  set nets [dict create]
  foreach path $paths {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set previous ""
    foreach pin $pins {
      set name [get_full_name $pin]
      set top [$pin is_top_level_port]
      if {!$top} {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {![dict exists $cells $cell_name]} {
          dict set cells $cell_name [list $cell [get_property $cell ref_name]]
        }
      }
      if {$previous ne "" && [get_property $pin direction] eq ($top ? "output" : "input")} {
        set key [list [get_full_name $previous] $name]
        if {![dict exists $arcs $key]} {
          # A port pin has no net of its own in the timer, so an output port takes its driver's.
          set net [get_nets -of_objects [expr {$top ? $previous : $pin}]]
          set net_name [get_full_name $net]
          lassign [pin_place $previous] x0 y0
          lassign [pin_place $pin] x1 y1
          dict set arcs $key [list $net_name [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
          if {![dict exists $nets $net_name]} {
            dict set nets $net_name [layer_lengths $net]
          }
        }
      }
      set previous $pin
    }
  }
  dict for {key value} $arcs {
    lassign $key driver load
    lassign $value net run
    emit arc $bus $hop $net $driver $load $run
  }
  dict for {net lengths} $nets {
    emit net $bus $hop $net {*}[lmap {layer length} $lengths {string cat $layer=$length}]
  }
  set start_cells [dict create]
  foreach path $paths {
    dict set start_cells [file dirname [get_full_name [get_property $path startpoint]]] 1
  }
  set end_cells [dict create]
  foreach pin $endpoints {
    dict set end_cells [file dirname $pin] 1
  }
  dict for {name value} $cells {
    lassign $value cell master
    if {[dict exists $end_cells $name]} {
      set role end
    } elseif {[dict exists $start_cells $name]} {
      set role start
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set role repeater
    } else {
      set role logic
    }
    emit cell $bus $hop $role $name $master {*}[lmap value [cell_place $cell] {format %.2f $value}]
  }
}
close $table

puts $output "end\t$rows"
close $output
puts "bus report: $rows rows in [need_env REPORT_RESULTS]"
