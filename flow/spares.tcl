# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the clock port behind a register
# Before the tree a clock pin hangs on the port's net or on a clock gate's output.
proc clock_port_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm CLK]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Gather the logic in buckets
# Each bucket keeps its cell area, its centre of area and the clocks of its registers.
set bucket_size 10.0
set logic_area 0.0
array set bucket_area {}
array set bucket_x {}
array set bucket_y {}
array set bucket_clocks {}
# Port buffers are left out. They are fixed at the pins, and a fix changes the logic behind them.
proc is_port_buffer {inst} {
  if {![$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ${spare_prefix}_* [$inst getName]] || [is_port_buffer $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set key [expr {int(($x - $core_left) / $bucket_size)}],[expr {int(($y - $core_bottom) / $bucket_size)}]
  if {![info exists bucket_area($key)]} {
    set bucket_area($key) 0.0
    set bucket_x($key) 0.0
    set bucket_y($key) 0.0
    set bucket_clocks($key) {}
  }
  set bucket_area($key) [expr {$bucket_area($key) + $area}]
  set bucket_x($key) [expr {$bucket_x($key) + $x * $area}]
  set bucket_y($key) [expr {$bucket_y($key) + $y * $area}]
  set logic_area [expr {$logic_area + $area}]
  set clock [clock_port_of $inst]
  if {$clock ne "" && $clock ni $bucket_clocks($key)} {
    lappend bucket_clocks($key) $clock
  }
}
foreach key [array names bucket_area] {
  set bucket_x($key) [expr {$bucket_x($key) / $bucket_area($key)}]
  set bucket_y($key) [expr {$bucket_y($key) / $bucket_area($key)}]
}
puts [format "spares: %.0f um2 of logic in %d buckets of %.0f um" $logic_area [array size bucket_area] $bucket_size]

# Lay a diamond lattice over the core
# Sites stand on a square grid with a second grid shifted by half a step in both axes, so every
# point lies within half a step of a site. Each bucket joins its nearest site.
set step [expr {2.0 * $spare_build_reach}]
set sites {}
for {set row 0} {$core_bottom + $row * $step / 2 <= $core_top + $step / 2} {incr row} {
  set shift [expr {($row % 2) * $step / 2}]
  for {set x [expr {$core_left + $shift}]} {$x <= $core_right + $step / 2} {set x [expr {$x + $step}]} {
    lappend sites [list $x [expr {$core_bottom + $row * $step / 2}]]
  }
}
array set site_keys {}
foreach key [array names bucket_area] {
  set best 1e9
  set index 0
  foreach site $sites {
    lassign $site x y
    set distance [expr {abs($bucket_x($key) - $x) + abs($bucket_y($key) - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  lappend site_keys($nearest) $key
}

# Give each site groups by its logic area
# A site with one share of logic area or less gets one group, on the logic nearest the site, so
# the lattice keeps its reach. A site with more is cut from west to east into slices of equal
# logic area, one for each share, and each slice gets a group at its centre of area.
set group_points {}
foreach site [lsort -integer [array names site_keys]] {
  lassign [lindex $sites $site] site_x site_y
  set keys [lsort -command [list apply {{a b} {
    upvar #0 bucket_x bucket_x
    expr {$bucket_x($a) < $bucket_x($b) ? -1 : ($bucket_x($a) > $bucket_x($b) ? 1 : 0)}
  }}] $site_keys($site)]
  set area 0.0
  set best 1e9
  foreach key $keys {
    set area [expr {$area + $bucket_area($key)}]
    set distance [expr {abs($bucket_x($key) - $site_x) + abs($bucket_y($key) - $site_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $key
    }
  }
  if {$area < $spare_site_minimum} {
    continue
  }
  set slices [expr {max(1, round($area / $spare_logic_area))}]
  if {$slices == 1} {
    lappend group_points [list $bucket_x($nearest) $bucket_y($nearest)]
    continue
  }
  set slice [expr {$area / $slices}]
  set done 0
  set sum 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach key $keys {
    set sum [expr {$sum + $bucket_area($key)}]
    set sum_x [expr {$sum_x + $bucket_x($key) * $bucket_area($key)}]
    set sum_y [expr {$sum_y + $bucket_y($key) * $bucket_area($key)}]
    if {($sum >= $slice && $done < $slices - 1) || $key eq [lindex $keys end]} {
      lappend group_points [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
      incr done
      set sum 0.0
      set sum_x 0.0
      set sum_y 0.0
    }
  }
}
set grid_groups [llength $group_points]

# Measure each bucket's distance to the nearest group
proc nearest_distance {x y points} {
  set best 1e9
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
array set reach {}
foreach key [array names bucket_area] {
  set reach($key) [nearest_distance $bucket_x($key) $bucket_y($key) $group_points]
}

# Add groups where logic is still out of reach
# The farthest bucket gets a group of its own until every bucket lies within the build reach.
while {1} {
  set worst ""
  set worst_distance 0.0
  foreach key [lsort [array names reach]] {
    if {$reach($key) > $worst_distance} {
      set worst $key
      set worst_distance $reach($key)
    }
  }
  if {$worst_distance <= $spare_build_reach} {
    break
  }
  set point [list $bucket_x($worst) $bucket_y($worst)]
  lappend group_points $point
  foreach key [array names reach] {
    set distance [nearest_distance $bucket_x($key) $bucket_y($key) [list $point]]
    if {$distance < $reach($key)} {
      set reach($key) $distance
    }
  }
}
puts [format "spares: %d groups from %d lattice sites at a %.0f um step, %d added for reach, farthest bucket %.1f um" \
  $grid_groups [array size site_keys] $step [expr {[llength $group_points] - $grid_groups}] $worst_distance]

# Choose the clocks of a group's flops
# Each clock with registers within reach gets a flop. One clock alone gets both.
proc group_clocks {x y} {
  global bucket_x bucket_y bucket_clocks spare_build_reach clock_ports
  set clocks {}
  foreach key [array names bucket_clocks] {
    if {abs($bucket_x($key) - $x) + abs($bucket_y($key) - $y) > $spare_build_reach} {
      continue
    }
    foreach clock $bucket_clocks($key) {
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
  }
  set present {}
  foreach clock $clock_ports {
    if {$clock in $clocks} {
      lappend present $clock
    }
  }
  if {![llength $present]} {
    set present [lindex $clock_ports 0]
  }
  return $present
}

# Tie a spare's inputs
# A tie cell drives at most the kit's fanout limit, and a cell's inputs share one tie cell.
proc tie_inputs {inst group} {
  global db block spare_prefix spare_tie_cell spare_tie_pin spare_tie_fanout group_ties
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend inputs $iterm
    }
  }
  set tie [lindex $group_ties end]
  if {$tie eq "" || [llength [[lindex $tie 1] getITerms]] - 1 + [llength $inputs] > $spare_tie_fanout} {
    set index [llength $group_ties]
    set cell [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${spare_prefix}_${group}_tie_$index]
    set net [odb::dbNet_create $block ${spare_prefix}_${group}_low_$index]
    [$cell findITerm $spare_tie_pin] connect $net
    set tie [list $cell $net]
    lappend group_ties $tie
  }
  foreach iterm $inputs {
    $iterm connect [lindex $tie 1]
  }
}

# Place the groups
# A group's cells stand in short rows around its point, and legalization then spreads them.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spares {}
set group 0
foreach point [lsort -real -index 0 $group_points] {
  lassign $point x y
  set clocks [group_clocks $x $y]
  set group_ties {}
  set cells {}
  foreach {kind count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set name ${spare_prefix}_${group}_[string map {sg13g2_ ""} $kind]_$index
      set inst [odb::dbInst_create $block [$db findMaster $kind] $name]
      tie_inputs $inst $group
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set clock [lindex $clocks [expr {$index % [llength $clocks]}]]
        $clock_pin connect [[$block findBTerm $clock] getNet]
      }
      lappend cells $inst
    }
  }
  foreach tie $group_ties {
    lappend cells [lindex $tie 0]
  }
  set left [expr {$x - $spare_group_width / 2}]
  set offset 0.0
  set line 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$offset + $width > $spare_group_width} {
      set offset 0.0
      incr line
    }
    set cell_x [expr {min(max($left + $offset, $core_left), $core_right - $width)}]
    set cell_y [expr {min(max($y + ($line - 1) * $row_height, $core_bottom), $core_top - $row_height)}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
  }
  lappend spares {*}$cells
  incr group
}

# Keep the gates and ties through repair
# Spare flops stay free, because the tree builder refuses an untouchable sink. The clock stage
# marks them once the tree is built.
set spare_area 0.0
set kind_count_list {}
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr kind_count_list [$master getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
dict for {kind count} $kind_count_list {
  puts "spares: $count $kind"
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of the logic area" \
  $group [llength $spares] $spare_area [expr {100 * $spare_area / $logic_area}]]
