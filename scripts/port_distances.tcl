# Distance from each port to its buffer and register

read_db $::env(DISTANCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report $::env(DISTANCE_REPORT)
set repeaters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc is_repeater {inst} {
  global repeaters
  foreach pattern $repeaters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Follow a port through repeaters
# An input is followed forward to every cell that is not a repeater, an output back to its driver.
proc port_cells {bterm} {
  set first ""
  set ends {}
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {$first eq ""} {
        set first $inst
      }
      if {![is_repeater $inst]} {
        lappend ends $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [list $first $ends]
}

# Measure every data port
set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$bterm getName]
  if {$name in {clk_core clk_rx}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set distances [dict create west [expr {$x - [$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu) - $x}] \
    south [expr {$y - [$die yMin] / double($dbu)}] north [expr {[$die yMax] / double($dbu) - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  lassign [port_cells $bterm] first ends
  if {$first eq ""} {
    error "port_distances: no cell on port $name"
  }
  lassign [centre $first] fx fy
  set buffer [expr {abs($fx - $x) + abs($fy - $y)}]
  set far 0.0
  set far_name ""
  foreach inst $ends {
    lassign [centre $inst] ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$distance >= $far} {
      set far $distance
      set far_name [$inst getName]
    }
  }
  lappend rows [list $name $side $buffer $far $far_name]
}

# Write the table and the summary of each side
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  expr {$count % 2 ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
set channel [open $report w]
puts $channel [format "%-16s %-6s %10s %10s  %s" port side buffer_um cell_um farthest_cell]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name side buffer far far_name
  puts $channel [format "%-16s %-6s %10.1f %10.1f  %s" $name $side $buffer $far $far_name]
}
foreach side {north south east west} {
  set buffers {}
  set cells {}
  foreach row $rows {
    if {[lindex $row 1] eq $side} {
      lappend buffers [lindex $row 2]
      lappend cells [lindex $row 3]
    }
  }
  if {![llength $buffers]} {
    continue
  }
  set line [format "%-5s %3d ports: buffer worst %.1f um, median %.1f um; first cell worst %.1f um, median %.1f um" \
    $side [llength $buffers] [tcl::mathfunc::max {*}$buffers] [median $buffers] [tcl::mathfunc::max {*}$cells] [median $cells]]
  puts $channel $line
  puts "port_distances: $line"
}
close $channel
puts "port_distances: [llength $rows] ports in $report"
