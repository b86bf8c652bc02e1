# Scan chains stitched by location after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(GWD_SCAN_CHAINS)

# Scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set total [llength $flops]
if { $total < $chains } {
  utl::error FLW 7 "only $total scan flops for $chains chains"
}

# Each chain takes a vertical strip of equal flop count, west to east. Inside
# a strip it runs south down the west half in rows of 5 um and back north up
# the east half, so both of its ends are near the scan pins on the north edge.
set band [expr { 5 * $dbu }]
set by_x [lsort -integer -index 1 $flops]
set orders {}
for { set k 0 } { $k < $chains } { incr k } {
  set first [expr { $k * $total / $chains }]
  set last [expr { ($k + 1) * $total / $chains - 1 }]
  set strip [lrange $by_x $first $last]
  set middle [expr { [llength $strip] / 2 }]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr { $middle - 1 }]]]
  set up [lsort -integer -index 2 [lrange $strip $middle end]]
  set order {}
  foreach {part direction} [list $down -1 $up 1] {
    set rows [dict create]
    foreach flop $part {
      dict lappend rows [expr { [lindex $flop 2] / $band }] $flop
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if { $direction < 0 } {
      set row_keys [lreverse $row_keys]
    }
    set i 0
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if { $i % 2 } {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row { lindex $flop 0 }]
      incr i
    }
  }

  # A chain must not end on the first stage of a synchronizer, since the
  # scan output would then sample an asynchronous input directly.
  set tail [lindex $order end]
  if { [regexp {u_sync[./]stage1} [$tail getName]] } {
    set order [concat [lrange $order 0 end-2] [list $tail [lindex $order end-1]]]
  }
  lappend orders $order
}

# Stitching: scan_in[k], SI to the previous QN, the last QN to scan_out[k]
set buffer [$db findMaster $::env(GWD_SCAN_BUFFER)]
for { set k 0 } { $k < $chains } { incr k } {
  set order [lindex $orders $k]
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_term getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low; that tie and its buffers give way to the chain.
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$k"]
  $out_term connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $k has [llength $order] flops, ends on [[lindex $order end] getName]"
}

# scan_en drives every scan flop and clock gate. One buffer at its pin takes
# all of them, and the placement's repair builds the tree below it.
set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
set scan_en_root [odb::dbInst_create $block $buffer scan_en_buffer]
set scan_en_loads [$scan_en_net getITerms]
set tree_net [odb::dbNet_create $block scan_en_tree]
foreach iterm $scan_en_loads {
  $iterm disconnect
  $iterm connect $tree_net
}
[$scan_en_root findITerm A] connect $scan_en_net
[$scan_en_root findITerm Y] connect $tree_net
set pin_box [$scan_en_term getBBox]
$scan_en_root setLocation [$pin_box xMin] [expr { [[$block getCoreArea] yMax] - [[$buffer getSite] getHeight] }]
$scan_en_root setPlacementStatus PLACED
set_dont_touch [get_cells scan_en_buffer]
puts "scan_stitch: scan_en_buffer drives [llength $scan_en_loads] scan enables"

# Ties left without loads by the old scan outputs
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}
global_connect
