# Port buffers at their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find the buffer of each port
# A buffered port's net joins the pin to exactly one buffer.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] getName] eq $port_buffer_cell} {
    dict set port_buffers [$bterm getName] $inst
  }
}
puts "port buffers: [dict size $port_buffers] found"

# List the rows by their bottom edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find a free place in one row
# Returns the x of a place that holds the cell and touches no port buffer placed before.
proc free_place {y x width step} {
  global rows taken site_width
  foreach span [dict get $rows $y] {
    lassign $span left right orient
    for {set try 0} {$try < 8} {incr try} {
      set position [expr {$x + $try * $step}]
      set position [expr {$left + (($position - $left) / $site_width) * $site_width}]
      if {$position < $left || $position + $width > $right} {
        continue
      }
      set clear 1
      foreach interval [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $interval start end
        if {$position < $end && $start < $position + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $position $orient]
      }
    }
  }
  return {}
}

# Place each buffer in the row nearest its pin
# East and west buffers step inward along their row when a place is taken, north and south
# buffers step one row inward.
set taken {}
set buffer_names {}
dict for {port inst} $port_buffers {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set distances [dict create west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
    south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  switch $side {
    west { set x [$core xMin]; set step $width }
    east { set x [expr {[$core xMax] - $width}]; set step [expr {-$width}] }
    default { set x [expr {$pin_x - $width / 2}]; set step 0 }
  }
  if {$side in {west east}} {
    set candidates [lsort -integer -command [list apply {{target a b} {
      expr {abs($a - $target) - abs($b - $target)}}} [expr {$pin_y - $row_height / 2}]] $row_bottoms]
  } elseif {$side eq "north"} {
    set candidates [lsort -integer -decreasing $row_bottoms]
  } else {
    set candidates $row_bottoms
  }
  set place {}
  foreach y [lrange $candidates 0 7] {
    set place [free_place $y $x $width $step]
    if {[llength $place]} {
      break
    }
  }
  if {![llength $place]} {
    error "port buffers: no free place near $port"
  }
  lassign $place position orient
  $inst setOrient $orient
  $inst setLocation $position $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $position [expr {$position + $width}]]
  lappend buffer_names [$inst getName]
}

# Keep them through placement and repair
set_dont_touch $buffer_names
puts "port buffers: [llength $buffer_names] placed at their pins and held"
