# Pin placement: links on the side edges in core order, index and clock north, tiler south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr { [$die xMax] / double($dbu) }]
set die_h [expr { [$die yMax] / double($dbu) }]

# Ports of one bus, bit 0 first
proc bus_ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      regexp {\[([0-9]+)\]$} $name -> bit
      if { ![info exists bit] } {
        set bit -1
      }
      lappend names [list $bit $name]
      unset bit
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }]
}

# Pins alternate between two layers, each snapped to its own tracks; the
# pitch along the edge is the span over the pin count.
proc place_row { names edge from to } {
  set layers [expr { $edge in {left right} ? {M4 M6} : {M5 M7} }]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr { ($to - $from) / double([llength $names]) }]
  set i 0
  foreach name $names {
    set layer_name [lindex $layers [expr { $i % 2 }]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { $edge in {left right} } {
      set origin [lindex [$grid getGridPatternY 0] 0]
      set pitch [lindex [$grid getGridPatternY 0] 2]
    } else {
      set origin [lindex [$grid getGridPatternX 0] 0]
      set pitch [lindex [$grid getGridPatternX 0] 2]
    }
    set along [expr { $from + ($i + 0.5) * $step }]
    set track [expr { round(($along * $dbu - $origin) / double($pitch)) * $pitch + $origin }]
    set track [expr { $track / double($dbu) }]
    switch $edge {
      left { set location [list 0 $track] }
      right { set location [list [expr { [$die xMax] / double($dbu) }] $track] }
      top { set location [list $track [expr { [$die yMax] / double($dbu) }]] }
      bottom { set location [list $track 0] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr i
  }
}

# Core links: west for cores 0 to 3, east for 4 to 7, core 0 and core 4
# northmost. Each core's return pins follow its dispatch pins. The south band
# of attribute and queue macros is left free of link pins.
set south_band [expr { [[[ord::get_db] findMaster fakeram7_256x34] getHeight] / double($dbu) }]
set link_top [expr { $die_h - 4.0 }]
set link_bottom [expr { $::env(GWD_CORE_MARGIN) + $south_band + 2.0 }]
set segment [expr { ($link_top - $link_bottom) / 4.0 }]
for { set core 0 } { $core < 8 } { incr core } {
  set names [concat \
    [bus_ports disp${core}_valid] [bus_ports disp${core}_data*] [bus_ports disp${core}_credit] \
    [bus_ports ret${core}_valid] [bus_ports ret${core}_data*] [bus_ports ret${core}_credit]]
  set top [expr { $link_top - ($core % 4) * $segment }]
  # north to south: the first pin of the list is the northmost
  set names [lreverse $names]
  place_row $names [expr { $core < 4 ? "left" : "right" }] [expr { $top - $segment }] $top
}

# North edge: clock and reset at the centre, index link around them,
# scan in the outer thirds
set index_names [concat [bus_ports idx_valid] [bus_ports idx_ready] [bus_ports idx_cfg] \
  [bus_ports idx_last] [bus_ports idx_keep*] [bus_ports idx_data*]]
set half [expr { [llength $index_names] / 2 }]
set centre [expr { $die_w / 2.0 }]
set pin_step 0.192
place_row [list gpu_rst_n gpu_clk] top [expr { $centre - 2 * $pin_step }] $centre
place_row [lrange $index_names 0 [expr { $half - 1 }]] top \
  [expr { $centre - (2 + $half) * $pin_step }] [expr { $centre - 2 * $pin_step }]
place_row [lrange $index_names $half end] top \
  $centre [expr { $centre + ([llength $index_names] - $half) * $pin_step }]

set third [expr { $die_w / 3.0 }]
set scan_west [concat [bus_ports scan_en] [lrange [bus_ports scan_in*] 0 7] [lrange [bus_ports scan_out*] 0 7]]
set scan_east [concat [lrange [bus_ports scan_in*] 8 15] [lrange [bus_ports scan_out*] 8 15]]
place_row $scan_west top [expr { $third / 2.0 - 4.0 }] [expr { $third / 2.0 + 4.0 }]
place_row $scan_east top [expr { $die_w - $third / 2.0 - 4.0 }] [expr { $die_w - $third / 2.0 + 4.0 }]

# South edge: tiler link over the injector
set tile_names [concat [bus_ports tile_valid] [bus_ports tile_ready] [bus_ports tile_data*]]
set tile_span [expr { [llength $tile_names] * $pin_step / 2.0 }]
place_row $tile_names bottom [expr { $centre - $tile_span / 2.0 }] [expr { $centre + $tile_span / 2.0 }]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 5 "port [$bterm getName] has no pin position"
  }
}
