# Layout, libraries and parasitics for the checks that time the design

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc write_results {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle [join $line "\t"]
  }
  puts $handle "end\t[llength $lines]"
  close $handle
}

# layout
foreach lef [need_env CHECK_LEFS] {
  read_lef [need_file $lef]
}
set corners [need_env CHECK_CORNERS]
define_corners {*}$corners

# The macros have one view, which serves every corner.
foreach corner $corners {
  foreach lib [concat [need_env CHECK_LIBS_$corner] [need_env CHECK_MACRO_LIBS]] {
    read_liberty -corner $corner [need_file $lib]
  }
}
read_def [need_file [need_env CHECK_DEF]]

# parasitics
source [need_file [need_env CHECK_RC_TCL]]
set parasitics [need_env CHECK_SPEF]
if {$parasitics eq "placement"} {
  puts "note: parasitics are estimated from the placement, not extracted"
  estimate_parasitics -placement
} else {
  read_spef [need_file $parasitics]

  # Drivers without a load have no wire to extract, so only loaded nets must be annotated.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated} $text -> partial] || $partial > 0} {
    error "parasitics of $parasitics are partial or unreadable: [string range $text 0 200]"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set pattern [string map {\[ \\\[ \] \\\]} $name]
    set driver [get_pins -quiet $pattern]
    if {![llength $driver]} {
      set driver [get_ports -quiet $pattern]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 1}]
    if {$loads} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded nets have no parasitics in $parasitics, first the one of [lindex $loaded 0]"
  }
}
