# East-end region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tell sequential cells and memories from logic
proc is_sequential {inst} {
  global sequential_patterns
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern $sequential_patterns {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Mark the logic in the input cones of some endpoints
# The walk goes back from each endpoint's inputs and stops at registers, memories and ports.
proc mark_cones {endpoints mark} {
  upvar $mark marked
  set queue $endpoints
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[info exists marked($name)] || [is_sequential $source]} {
          continue
        }
        set marked($name) 1
        lappend queue $source
      }
    }
  }
}

# Find the east-end units by their hierarchical names
# The netlist is flat, and registers keep their module's instance path.
set east_seeds {}
set other_endpoints {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $east_end_units} {
    lappend east_seeds $inst
  } else {
    lappend other_endpoints $inst
  }
}

# Add the logic that only the east-end units read
# A gate that also feeds a register elsewhere stays outside the region, so the placer can put it
# between the two.
array set east_cone {}
array set other_cone {}
mark_cones $east_seeds east_cone
mark_cones $other_endpoints other_cone
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![is_sequential $inst]} {
      set other_cone([$inst getName]) 1
      mark_cones [list $inst] other_cone
    }
  }
}
set east_members $east_seeds
foreach name [array names east_cone] {
  if {![info exists other_cone($name)]} {
    lappend east_members [$block findInst $name]
  }
}

# Sum the area that the region holds
set east_area 0.0
foreach inst $east_members {
  set master [$inst getMaster]
  set east_area [expr {$east_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Find the band between the macro rows
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + round($macro_halo * $dbu))}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - round($macro_halo * $dbu))}]
  }
}

# Keep the region to whole rows of the band
# The halos need not end on the row grid, and a row that the region only partly covers would let
# the placer put a cell of the region partly outside the band. The top edge ends one unit below a
# row edge, because the placer takes a row that starts on the region's top edge as inside it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom [expr {[$core yMin] + (($band_bottom - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set band_top [expr {[$core yMin] + (($band_top - [$core yMin]) / $row_height) * $row_height - 1}]

# Draw the region at the east end of the band
set region_left [expr {[$core xMax] - round($east_end_width * $dbu)}]
set region_area [expr {($east_end_width * ($band_top - $band_bottom)) / $dbu}]
set region_utilization [expr {$east_area / $region_area}]
puts [format "east end: %d registers, %d gates, %.0f um2 in %.1f x %.1f um, %.0f%% full" \
  [llength $east_seeds] [expr {[llength $east_members] - [llength $east_seeds]}] $east_area \
  $east_end_width [expr {($band_top - $band_bottom) / double($dbu)}] [expr {100 * $region_utilization}]]
if {$region_utilization > $utilization} {
  error "east end: the units fill [format %.0f [expr {100 * $region_utilization}]]% of the region,\
    over the planned [format %.0f [expr {100 * $utilization}]]%"
}
set east_region [odb::dbRegion_create $block east_end]
$east_region setRegionType EXCLUSIVE
odb::dbBox_create $east_region $region_left $band_bottom [$core xMax] $band_top
set east_group [odb::dbGroup_create $east_region east_end]
foreach inst $east_members {
  $east_group addInst $inst
}
