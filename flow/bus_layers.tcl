# Layers of the bus plan for the long runs of each hop (flow/buses.tsv)
#
# A hop's wires are found as the bus report finds them: the worst path to every endpoint of the hop,
# from its start group to its end group. Each net on those paths that spans more than
# GWD_BUS_LAYER_RUN um gets the hop's layers, from the lowest to the highest that the plan names. A
# hop without layers (-) is left to the router.
# The layer command itself is the layout tool's (tools/hooks/layout.tcl).

source $::env(GWD_TOOL_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set least_run $::env(GWD_BUS_LAYER_RUN)

proc find_group { patterns } {
  set found {}
  foreach pattern $patterns {
    if { [string match port:* $pattern] } {
      set objects [get_ports -quiet [string range $pattern 5 end]]
    } else {
      set objects [get_cells -quiet $pattern]
    }
    if { ![llength $objects] } {
      error "bus_layers: pattern $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

# span of a net's pins, half perimeter in um
proc net_span { db_net } {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
}

set layered [dict create]
set table [open $::env(GWD_BUS_TABLE)]
set header {}
foreach line [split [read $table] "\n"] {
  if { [string trim $line] eq "" || [string match "#*" $line] } {
    continue
  }
  set fields [split $line "\t"]
  if { $header eq "" } {
    set header $fields
    continue
  }
  lassign $fields bus hop from to layers
  if { $layers eq "-" } {
    continue
  }
  set options [list -from [find_group $from] -path_delay max -endpoint_path_count 1 -group_path_count 1000000]
  if { $to ne "*" } {
    lappend options -to [find_group $to]
  }
  set bottom [lindex [lsort -dictionary $layers] 0]
  set top [lindex [lsort -dictionary $layers] end]
  set nets {}
  foreach path [find_timing_paths {*}$options] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      set name [get_full_name $net]
      if { [dict exists $layered $name] || $name in $nets } {
        continue
      }
      if { [net_span [sta::sta_to_db_net $net]] > $least_run } {
        lappend nets $name
      }
    }
  }
  foreach name $nets {
    dict set layered $name "$bottom-$top"
  }
  if { [llength $nets] } {
    gwd_net_layers $nets $bottom $top
  }
  puts [format "bus_layers: %-28s %-44s %4d nets on %s to %s" $bus $hop [llength $nets] $bottom $top]
}
close $table
puts "bus_layers: [dict size $layered] nets in all"
