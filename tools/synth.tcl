# gatesyn script for gwd: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [file normalize [lindex $argv 1]]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

if {![info exists env(GWD_SYNTH_THREADS)]} { error "GWD_SYNTH_THREADS is not set" }
set_thread_count $env(GWD_SYNTH_THREADS)

# slow-corner libraries, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# The platform bars the fractional drives, scan flops and clock gates. DFFHQx4 is barred too
# because it has no scan twin, and the scan swap after the floorplan needs one for every flop.
# gwd_clock_gate instantiates ICGx2, which stays free, and no gate is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use ICGx2_ASAP7_75t_R

# register rules
# Registers keep their names and polarity and none is merged or dropped as constant, so that the
# sign-off RTL check and eqcheck can pair every register of the netlist with one of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs gpu_rst_n
read_rtl -top gwd $rtl_files

write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# The func SDC sources the sign-off port-budget procedures from /opt/signoff.
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis stops improving once its layout estimate meets the clock, and the first placement
# came out 16 ps short. The make files aim 15 ps under the grade's period (0.937 ns for 0.952 ns),
# which left about 60 ps by that estimate at 1.05 GHz, for the clock tree and detailed routing.
if {![info exists env(GWD_SYNTH_AIM)]} { error "GWD_SYNTH_AIM (ns) is not set" }
set_layout_estimate -figures [list aim $env(GWD_SYNTH_AIM)]

synthesize -stages $out_dir/stages

write_netlist $out_dir/gwd.v

# The layout reads the committed constraints, so the netlist's SDC only points to them.
set sdc_out [open $out_dir/gwd.sdc w]
puts $sdc_out "source $sdc_file"
close $sdc_out

# reports
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_memories > $out_dir/memories.txt
report_estimate > $out_dir/estimate.txt
write_cell_counts -netlist $out_dir/gwd.v -top gwd $out_dir/cells.tsv

# equivalence job
# eqcheck refuses inputs in its working folder, so the job runs from the folder above this one.
# Where the reference holds x (a read past the end of an array, say), the netlist may give any
# value there, so the job takes such an x as a don't-care.
set golden_x free
set findings [open $out_dir/ref.findings]
foreach line [split [read $findings] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings
set here [file tail $out_dir]
set job [open $out_dir/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$here/ref.v', '$here/ref.v.boxes'\]"
puts $job "  - \['$here/gwd.v', '$here/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'gwd'"
puts $job "verilog_design2_top: 'gwd'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['gpu_clk'\]"
puts $job "hints: \['$here/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: '$here/equiv/report.json'"
puts $job "log_file: '$here/equiv/eqcheck.log'"
close $job

# cell count by group
set groups {registers clock_gates buffers inverters ties macros logic}
foreach group $groups { set count($group) 0 }
set slvt 0
set table [open $out_dir/cells.tsv]
foreach line [split [read $table] \n] {
  if {[scan $line "%d %f %s" cells area cell] != 3 || $cell eq "cells"} continue
  switch -glob $cell {
    DFF* - SDF* - DHL* - DLL* { set group registers }
    ICG* { set group clock_gates }
    BUF* - HB* { set group buffers }
    INV* { set group inverters }
    TIE* { set group ties }
    fake* { set group macros }
    default { set group logic }
  }
  incr count($group) $cells
  if {[string match *_SL $cell]} { incr slvt $cells }
}
close $table

set total 0
foreach group $groups { incr total $count($group) }
set standard [expr {$total - $count(macros)}]
set counts [open $out_dir/counts.txt w]
puts $counts [format "%-26s %8d" total $total]
foreach group $groups { puts $counts [format "%-26s %8d" $group $count($group)] }
puts $counts [format "%-26s %8d" "without buffers and ties" [expr {$total - $count(buffers) - $count(ties)}]]
puts $counts [format "%-26s %8.1f" "SLVT share of cells (%)" [expr {100.0 * $slvt / $standard}]]
close $counts
