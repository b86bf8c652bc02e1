# Scan flops in place of the plain flops

source $::env(GWD_FLOW)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Until the chains are stitched after placement, each SI is tied to the
# flop's own D net; SE is held low in mode func, so nothing changes.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![gwd_is_flop $master] || [string match SDF* [$master getName]] } {
    continue
  }
  set twin [gwd_scan_twin [$master getName]]
  if { $twin == "" } {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan_insert: $swapped flops swapped for scan flops"
if { [llength $kept] > 0 } {
  utl::error FLW 6 "flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
