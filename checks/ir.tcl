# Static IR drop of each supply rail, fed at the bumps

source [file join [file dirname [info script]] load.tcl]

set corner [need_env CHECK_CORNERS]
if {[llength $corner] != 1} {
  error "one power corner, not $corner"
}
set ::clock_tree_built [expr {$parasitics ne "placement"}]
read_sdc [need_file [need_env CHECK_SDC]]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# cell power
# No workload activity is read here, so every net toggles at the stated rate per clock period.
set activity [need_env CHECK_ACTIVITY]
set_power_activity -global -activity $activity
with_output_to_variable power_text {report_power -corner $corner -digits 4}
puts $power_text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_watts]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> library_macro_watts]} {
  error "no total or macro line in the power report"
}
set cell_watts [expr {$total_watts - $library_macro_watts}]

# macro power
# The macro views are placeholders, so each macro draws the figure of the specification instead.
set macro_mw [need_env CHECK_MACRO_MW]
set macro_watts 0.0
set macro_count 0
set macro_names {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $watts -corner $corner
    dict set macro_names [get_full_name $instance] 1
    set macro_watts [expr {$macro_watts + $watts}]
    incr macro_count
  }
}
if {$macro_count == 0} {
  error "no instance of [dict keys $macro_mw]"
}
puts [format "power at %s: cells %.4g mW at activity %s, %d macros %.4g mW (%.4g mW by their views)" \
  $corner [expr {$cell_watts * 1e3}] $activity $macro_count [expr {$macro_watts * 1e3}] \
  [expr {$library_macro_watts * 1e3}]]

# grid resistance
foreach script [need_env CHECK_GRID_RC_TCL] {
  source [need_file $script]
}

# drop per rail
set supply [need_env CHECK_SUPPLY_V]
set limit_pct [need_env CHECK_IR_LIMIT_PCT]
set limit_mv [expr {$supply * $limit_pct * 10.0}]
set out [file dirname [need_env CHECK_RESULTS]]
set lines {}
foreach {net volts} [list [need_env CHECK_POWER_NET] $supply [need_env CHECK_GROUND_NET] 0.0] {
  set sources [need_file [need_env CHECK_VSRC_$net]]
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
  file delete $out/$net.unconnected.rpt
  with_output_to_variable text {
    analyze_power_grid -net $net -corner $corner -vsrc $sources \
      -error_file $out/$net.unconnected.rpt -voltage_file $out/$net.voltage.csv
  }
  puts $text
  if {![regexp -line {Worstcase IR drop\s*:\s*(\S+)} $text -> drop]} {
    error "no worst drop in the analysis of $net"
  }

  # The report rounds to three digits, so the worst pin is taken from the voltage file.
  set handle [open $out/$net.voltage.csv]
  gets $handle
  set worst_mv -1.0
  set cell_mv -1.0
  while {[gets $handle line] >= 0} {
    set fields [split $line ","]
    set pin_mv [expr {abs($volts - [lindex $fields end]) * 1e3}]
    if {$pin_mv > $worst_mv} {
      set worst_mv $pin_mv
      set worst_pin "[lindex $fields 0]/[lindex $fields 1]"
    }
    set instance [string map {\\ ""} [lindex $fields 0]]
    if {$pin_mv > $cell_mv && ![dict exists $macro_names $instance]} {
      set cell_mv $pin_mv
      set cell_pin "[lindex $fields 0]/[lindex $fields 1]"
    }
  }
  close $handle
  if {$worst_mv < 0 || abs($worst_mv - $drop * 1e3) > 0.01 * $worst_mv + 0.5} {
    error "$net.voltage.csv gives [format %.2f $worst_mv] mV against the report's $drop V"
  }
  set drop_mv $worst_mv
  set status [expr {$drop_mv <= $limit_mv ? "pass" : "fail"}]
  set detail "[format %.2f [expr {100.0 * $drop_mv / ($supply * 1e3)}]] % of $supply V, worst at $worst_pin"
  if {$cell_mv >= 0 && $cell_pin ne $worst_pin} {
    append detail ", worst cell [format %.2f $cell_mv] mV at $cell_pin"
  }
  if {[file exists $out/$net.unconnected.rpt] && [file size $out/$net.unconnected.rpt] > 0} {
    set status fail
    append detail ", unconnected parts in $out/$net.unconnected.rpt"
  }
  lappend lines [list check-ir/$net [format "%.2f mV" $drop_mv] [format "<= %.1f mV" $limit_mv] $status $detail]
}

write_results [need_env CHECK_RESULTS] $lines
