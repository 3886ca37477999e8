# Tpoh floorplan

source [file join [file dirname [info script]] settings.tcl]
read_views
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
# Flops are counted at the size of their scan twin, because the swap comes before placement.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_cell_map $name]} {
    set master [$db findMaster [dict get $scan_cell_map $name]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d flops, cells %.0f um2 with scan, macros %.0f um2" \
  $flop_count $cell_area $macro_area]

# Size the core
foreach lib [$db getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_target / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
puts [format "floorplan: %.0f%% of the cells and macros asks for a core of %.2f x %.2f um" \
  [expr {100 * $utilization}] $core_width $core_height]

# Hold the outline of RTL freeze
# Later RTL changes keep the die, and the start utilization moves with the cell area instead.
lassign $core_size_frozen core_width core_height
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
set core_left $die_margin_x
set core_bottom $die_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%% at the start" \
  $core_width $core_height [expr {100 * $start_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Make tracks
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# Find macros by master
set trace_macros {}
set vt_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $trace_j1_master} {
    set trace_macros [linsert $trace_macros 0 $inst]
  } elseif {$master_name eq $trace_j2_master} {
    lappend trace_macros $inst
  } elseif {$master_name eq $vt_context_master} {
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
      error "floorplan: no lane in the name of [$inst getName]"
    }
    dict set vt_macros $lane $inst
  }
}
if {[llength $trace_macros] != $tile_count || [dict size $vt_macros] != $tile_count} {
  error "floorplan: expected $tile_count trace and $tile_count context macros,\
    found [llength $trace_macros] and [dict size $vt_macros]"
}

# Check that each macro fits its tile
set tile_width [expr {$core_width / $tile_count}]
foreach inst [concat $trace_macros [dict values $vt_macros]] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$width + 2 * $macro_halo > $tile_width} {
    error "floorplan: [$inst getName] with its halo is wider than a tile of $tile_width um"
  }
}

# Place the trace row
# The trace macros stand at the west end of their tiles, unrotated, so their pins face the band.
# A macro sits on the placement grid, so its top edge stays less than a row below the core edge.
set north_bottom $core_top
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set inst [lindex $trace_macros $tile]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_left + $tile * $tile_width}]
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + floor(($core_height - $height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set north_bottom [expr {min($north_bottom, $y)}]
  puts [format "floorplan: %s at %.2f %.2f R0" [$inst getName] $x $y]
}

# Place the context row
# Mirrored about x so that the pins face north, at the east end of each tile.
set south_top $core_bottom
for {set lane 0} {$lane < $tile_count} {incr lane} {
  set inst [dict get $vt_macros $lane]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_left + ($lane + 1) * $tile_width - $width}]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set south_top [expr {max($south_top, $core_bottom + $height)}]
  puts [format "floorplan: %s at %.2f %.2f MX" [$inst getName] $x $core_bottom]
}
set band_bottom [expr {$south_top + $macro_halo}]
set band_top [expr {$north_bottom - $macro_halo}]
if {$band_top - $band_bottom < $macro_halo} {
  error "floorplan: the band between the macro rows is [expr {$band_top - $band_bottom}] um high"
}
puts [format "floorplan: band %.2f um high" [expr {$band_top - $band_bottom}]]

# Cut rows under the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Find the channels of each row
# A channel lies between the halos of two macros, or between a halo and the core edge.
proc row_channels {macros left right halo dbu} {
  set channels {}
  set x $left
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    set macro_left [expr {[$box xMin] / double($dbu) - $halo}]
    if {$macro_left - $x > 1.0} {
      lappend channels [list $x $macro_left]
    }
    set x [expr {[$box xMax] / double($dbu) + $halo}]
  }
  if {$right - $x > 1.0} {
    lappend channels [list $x $right]
  }
  return $channels
}
set north_channels [row_channels $trace_macros $core_left $core_right $macro_halo $dbu]
set south_channels [row_channels [dict values $vt_macros] $core_left $core_right $macro_halo $dbu]
if {[llength $north_channels] != $tile_count || [llength $south_channels] != $tile_count} {
  error "floorplan: expected $tile_count channels in each row"
}

# Block the inner channels softly
# Channels between two macros get a soft blockage so that the placer keeps logic out of their
# mouths. The two end channels stay open for the link logic (east) and the clock entry (west).
set inner_north [lrange $north_channels 0 end-1]
set inner_south [lrange $south_channels 1 end]
foreach channel $inner_north {
  lassign $channel x1 x2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($north_bottom * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}
foreach channel $inner_south {
  lassign $channel x1 x2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($south_top * $dbu)}]]
  $blockage setSoft
}

# Spread pins over an edge interval
proc spread_pins {names side from to layer pitch die_width die_height} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {round($position / $pitch) * $pitch}]
    switch $side {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east { set location [list $die_width $position] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Expand a bus into bit names
proc bits {bus high low} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Place payload pins in each lane's channels
for {set lane 0} {$lane < $tile_count} {incr lane} {
  set north_pins [concat \
    [bits pay_in_data [expr {8 * $lane + 7}] [expr {8 * $lane}]] \
    [bits pay_in_tag [expr {16 * $lane + 15}] [expr {16 * $lane}]]]
  set south_pins [bits pay_out_data [expr {8 * $lane + 7}] [expr {8 * $lane}]]
  if {$lane == 0} {
    lappend north_pins pay_in_valid pay_in_ready
    lappend south_pins pay_out_valid pay_out_sof pay_out_ready
  }
  lassign [lindex $north_channels $lane] x1 x2
  spread_pins $north_pins north $x1 $x2 $pin_layer_north_south $track_pitch_x $die_width $die_height
  lassign [lindex $south_channels $lane] x1 x2
  spread_pins $south_pins south $x1 $x2 $pin_layer_north_south $track_pitch_x $die_width $die_height
}

# Place link pins on the east edge
set east_pins [concat [bits rx_data 31 0] rx_valid rx_ready [bits ret_data 31 0] ret_valid ret_ready]
spread_pins $east_pins east $band_bottom $band_top $pin_layer_east_west $track_pitch_y $die_width $die_height

# Place clock, reset and scan pins on the west edge
set west_pins [concat [bits scan_in 7 0] scan_en scan_mode rst_core_n clk_core clk_rx rst_rx_n [bits scan_out 7 0]]
spread_pins $west_pins west $band_bottom $band_top $pin_layer_east_west $track_pitch_y $die_width $die_height

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Insert taps
# The kit's cells tie their own wells, so taps are inserted only if the library has a tap cell.
set tap_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend tap_masters [$master getName]
    }
  }
}
if {[llength $tap_masters]} {
  tapcell -tapcell_master [lindex $tap_masters 0] -distance 14
} else {
  puts "floorplan: the library has no tap cell, none inserted"
}

write_db $flow_dir/1_floorplan.odb
puts "floorplan: written $flow_dir/1_floorplan.odb"
