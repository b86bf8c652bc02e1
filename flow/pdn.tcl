# Power grid: rails on M1 and M2, straps on M9 down to the rails, macros joined through M5 and M8

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr { [[$block getDieArea] xMax] / double($dbu) }]
set core_x0 [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_x1 [expr { [[$block getCoreArea] xMax] / double($dbu) }]

# Bump columns alternate VDD and VSS every half bump pitch, centred on the
# die. M8 runs parallel to the rails, so only M9 can drop via stacks to them:
# M9 straps at an odd fraction of the half pitch (GWD_M9_STEPS) alternate
# the nets under the bump columns and put both nets over every row piece of
# 4.3 um or more, the narrowest being those in the macro pin channels.
# pdn_ties.tcl widens them afterwards.
set half_pitch [expr { $::env(GWD_BUMP_PITCH) / 2.0 }]
set fine_step [expr { $half_pitch / $::env(GWD_M9_STEPS) }]
set centre [expr { $die_w / 2.0 }]
set fine_width 0.4

proc first_column { step width } {
  upvar centre centre core_x0 core_x0
  set k [expr { int(ceil(($core_x0 + $width / 2.0 - $centre) / $step)) }]
  return [list [expr { $centre + $k * $step }] [expr { $k % 2 == 0 ? "POWER" : "GROUND" }]]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

lassign [first_column $fine_step $fine_width] fine_x fine_net
add_pdn_stripe -grid core -layer M9 -width $fine_width -pitch [expr { 2 * $fine_step }] \
  -spacing [expr { $fine_step - $fine_width }] -starts_with $fine_net \
  -offset [expr { $fine_x - $fine_width / 2.0 - $core_x0 }]

# Via cut pitches: V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm,
# which the default arrays break. Each rail stack is one cut wide, so that it
# blocks little of M3 to M7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.12 0.12} -max_columns 1 -max_rows 1

# Macros: M5 over each macro to its M4 supply pins, M8 across it to the M9 straps
# The V5 cut of each M5 to M8 stack stays single (the kit's via rule spaces a
# second cut out), so V6 and V7 get two cut rows. The M8 straps are 1.7 um
# wide, which needs the 1 um spacing class, so that they carry current
# sideways to the ties of the logic around the macro (pdn_ties.tcl).
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.44 -spacing 0.60 -offset 0.5
add_pdn_stripe -grid macros -layer M8 -width 1.7 -pitch 5.4 -spacing 1.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.12 0.12} -max_rows 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.12 0.12}

puts [format "pdn: M9 straps every %.3f um from x %.3f (%s)" $fine_step $fine_x $fine_net]

