# Closure classes of a path by its start and end (report_classes.tcl, report_vt.tcl)

# bus hops of the bus plan: name, start patterns and end patterns
set hops {}
set table [open [need_file [need_env REPORT_BUSES]]]
foreach line [split [read $table] "\n"] {
  if {[string match "#*" $line] || [string match "bus\t*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] bus hop from to
  lappend hops [list "$bus, $hop" $from $to]
}
close $table

proc pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return "port:[get_full_name $pin]"
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {$pattern eq "*" || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The first class that a path fits is its class.
proc path_class {start end} {
  global hops
  if {[string match {u_reuse.u_tag_*} $start]} {
    return "reuse loop after the tag read"
  }
  if {[string match u_reuse.* $start] || [string match u_reuse.* $end]} {
    return "reuse unit, other"
  }
  if {$start eq "port:tile_ready"} {
    return "tile_ready to the output registers"
  }
  if {[string match port:* $start] || [string match port:* $end]} {
    return "other port paths"
  }
  foreach hop $hops {
    lassign $hop name from to
    if {[matches $start $from] && [matches $end $to]} {
      return "bus hop: $name"
    }
  }
  if {[string match *.u_mem $start]} {
    return "macro read, other"
  }
  return "internal, [lindex [split $start .] 0]"
}

