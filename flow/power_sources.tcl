# Tpoh supply feed points

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Lay the assumed chip straps
# The chip's TopMetal2 straps alternate between the two nets every half pitch, VDD first, so
# each net has one strap a pitch.
set chip_pitch 100.0
set chip_offset {VDD 0.25 VSS 0.75}

# Find the crossings with the block's TopMetal1 straps
set sources {}
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      for {set y [expr {[dict get $chip_offset $net] * $chip_pitch}]} {$y < $die_height} {set y [expr {$y + $chip_pitch}]} {
        if {$y >= $bottom && $y <= $top} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "power sources: no TopMetal1 strap of $net crosses the assumed chip straps"
  }
  dict set sources $net $points
  puts "power sources: $net fed at [llength $points] points"
}

# Write the table for the sign-off configuration
set channel [open $flow_dir/power_sources.toml w]
puts $channel "\[power\]"
dict for {net points} $sources {
  puts $channel "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $channel
puts "power sources: written $flow_dir/power_sources.toml"
