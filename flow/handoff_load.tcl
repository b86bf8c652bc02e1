# One corner's libraries and the routed design, for the hand-off sessions

proc handoff_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc handoff_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Writes text with a header line of its own in place of the writer's stamp, so that the view
# holds no tool version, date or path.
proc handoff_restamp {raw path header stamp} {
  set handle [open $raw r]
  set text [read $handle]
  close $handle
  set first [string range $text 0 [string first "\n" $text]]
  if {[string match $stamp $first]} {
    set text [string range $text [string length $first] end]
  }
  set handle [open $path w]
  puts -nonewline $handle "$header\n$text"
  close $handle
  file delete $raw
}

# Only the libraries of this corner are read, cells and macros alike, so that no arc of a view
# can take a delay from another corner.
foreach lib [handoff_env HANDOFF_LIBS] {
  read_liberty [handoff_file $lib]
}

if {[info exists ::env(HANDOFF_NETLIST_IN)]} {
  read_verilog [handoff_file $::env(HANDOFF_NETLIST_IN)]
  link_design [handoff_env HANDOFF_TOP]
} else {
  read_db [handoff_file [handoff_env HANDOFF_ODB]]
}
