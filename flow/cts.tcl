# Tpoh clock tree

source [file join [file dirname [info script]] settings.tcl]
read_corner_views
read_db $flow_dir/placed.odb
read_sdc $func_sdc
source $wire_rc
set_dont_use $dont_use_cells
file mkdir $flow_dir/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set tile_width [expr {($core_right - $core_left) / $tile_count}]

# Find the band between the macro rows
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $macro_halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $macro_halo)}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
puts [format "clock tree: band %.1f to %.1f um" $band_bottom $band_top]

# Add a spine buffer and return the net it drives
# The buffer and its net get different names, because a netlist reader refuses a cell and a net of one name.
proc add_spine_buffer {name point input} {
  global db block dbu spine_cell spine_buffers
  lassign $point x y
  set inst [odb::dbInst_create $block [$db findMaster $spine_cell] ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend spine_buffers $inst
  return $output
}

# Run the spine from one point to another
# Buffers stand at equal steps of at most one spine stage, the last one on the far point.
proc add_spine_run {name from to input} {
  global spine_stage
  lassign $from x1 y1
  lassign $to x2 y2
  set steps [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $spine_stage)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set point [list [expr {$x1 + ($x2 - $x1) * $step / double($steps)}] \
      [expr {$y1 + ($y2 - $y1) * $step / double($steps)}]]
    set net [add_spine_buffer ${name}_$step $point $net]
  }
  return $net
}

# Move sinks to the nearest tap
proc hang_sinks {sinks taps} {
  global dbu
  set counts {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    set nearest ""
    foreach {name tap} $taps {
      lassign $tap point net
      set distance [expr {abs($x / double($dbu) - [lindex $point 0])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $name
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [lindex [dict get $taps $nearest] 1]
    dict incr counts $nearest
  }
  return $counts
}

# Find the root pin
proc clock_root {port} {
  global block dbu core_left
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] ok x y
  return [list [$bterm getNet] [list [expr {$core_left + 2.0}] [expr {$y / double($dbu)}]]]
}

set spine_buffers {}
set unit [expr {$tile_width / 2}]

# Build the clk_core spine
# The root drives to the middle of the band. From there each half reaches the boundary between its
# two tiles, and one stage on drives each tile's tap, so every tile sees the same stages and wire.
lassign [clock_root clk_core] core_net root_point
set core_sinks [$core_net getITerms]
set root_net [add_spine_buffer clk_core_root $root_point $core_net]
set middle [list [expr {$core_left + 4 * $unit}] $band_middle]
set middle_net [add_spine_run clk_core_trunk $root_point $middle $root_net]
set core_taps {}
foreach {side quarter tiles} {west 2 {0 1} east 6 {2 3}} {
  set node [list [expr {$core_left + $quarter * $unit}] $band_middle]
  set node_net [add_spine_run clk_core_$side $middle $node $middle_net]
  dict set nodes $side [list $node $node_net]
  foreach tile $tiles {
    set point [list [expr {$core_left + (2 * $tile + 1) * $unit}] $band_middle]
    dict set core_taps tile$tile [list $point [add_spine_run clk_core_tile$tile $node $point $node_net]]
  }
}

# Add the east end tap
# The link, merge and configuration logic sits in the last half tile. Its tap is fed from the east
# node over one more stage, because it lies farther out than the tile taps.
lassign [dict get $nodes east] node node_net
set point [list [expr {$core_right - $unit / 2}] $band_middle]
dict set core_taps east [list $point [add_spine_run clk_core_end $node $point $node_net]]
foreach {tap count} [hang_sinks $core_sinks $core_taps] {
  puts "clock tree: clk_core tap $tap drives $count sinks"
}

# Build the clk_rx trunk
# Its registers sit at the east end, so the trunk runs straight to their centre.
lassign [clock_root clk_rx] rx_net root_point
set rx_sinks [$rx_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $rx_sinks {
  lassign [$iterm getAvgXY] ok x y
  set sum_x [expr {$sum_x + $x / double($dbu)}]
  set sum_y [expr {$sum_y + $y / double($dbu)}]
}
set point [list [expr {$sum_x / [llength $rx_sinks]}] [expr {$sum_y / [llength $rx_sinks]}]]
puts [format "clock tree: clk_rx tap at %.1f %.1f um, the mean of %d sinks" {*}$point [llength $rx_sinks]]
set root_net [add_spine_buffer clk_rx_root $root_point $rx_net]
set rx_taps [dict create east [list $point [add_spine_run clk_rx_trunk $root_point $point $root_net]]]
foreach {tap count} [hang_sinks $rx_sinks $rx_taps] {
  puts "clock tree: clk_rx tap $tap drives $count sinks"
}
puts "clock tree: [llength $spine_buffers] spine buffers"

# Legalize the spine and hold it
detailed_placement
foreach inst $spine_buffers {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $spine_buffers {$inst getName}]

# Hold the tree to the kit's fanout limit
set_max_fanout 8 [current_design]

# Build the gated branches
# Their trees are built first, so that the taps' trees can start each gate early by the delay
# of the branch behind it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_cells \
  -sink_clustering_size $leaf_cluster_size {*}$tree_options
puts "clock tree: [llength $gated_nets] gated branches built"

# Build the leaves below the taps
# The kit's fanout limit of 8 holds on clock nets too.
set tap_nets {}
foreach tap [concat [dict values $core_taps] [dict values $rx_taps]] {
  lappend tap_nets [[lindex $tap 1] getName]
}
clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_cells \
  -sink_clustering_size $leaf_cluster_size {*}$tree_options
puts "clock tree: leaves built below [llength $tap_nets] taps"

# Find the registers below a net
# The walk passes the tree's buffers and the clock gates. Memories are left out.
proc register_pins_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $cell]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$cell eq "sg13g2_slgcp_1"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Average the clock pin latency
# Each pin counts the midpoint of its early and late rising arrival, as the clock report does.
proc mean_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 4 $pin]
    regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Add a trim buffer
# It stands at the tap and takes over all of the tap's loads.
proc add_trim_buffer {name point net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set output [add_spine_buffer $name $point $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Trim the clk_core taps to the latest
# The tree builder balances the leaves of each tap on their own, and the taps' leaves differ in
# insertion delay by up to 0.3 ns, so equal spine stages do not give equal arrival. A trim buffer
# adds about 0.1 ns at the slow corner, so a tap more than 50 ps early gets one, in up to three
# rounds.
set trim_corner slow
set trim_tolerance 0.05
set trim_start [llength $spine_buffers]
set tap_pins {}
dict for {tap entry} $core_taps {
  dict set tap_pins $tap [register_pins_below [lindex $entry 1]]
}
for {set round 1} {$round <= 3} {incr round} {

  # Measure each tap
  estimate_parasitics -placement
  set means {}
  dict for {tap pins} $tap_pins {
    dict set means $tap [mean_latency $pins $trim_corner]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "clock tree: trim round $round, tap means [dict map {tap mean} $means {format %.3f $mean}] ns"

  # Delay the early taps
  set trimmed 0
  dict for {tap mean} $means {
    if {$target - $mean <= $trim_tolerance} {
      continue
    }
    lassign [dict get $core_taps $tap] point net
    dict set core_taps $tap [list $point [add_trim_buffer clk_core_${tap}_trim_$round $point $net]]
    incr trimmed
  }
  if {!$trimmed} {
    break
  }
}
set trim_buffers [lrange $spine_buffers $trim_start end]
puts "clock tree: [llength $trim_buffers] trim buffers"

# Hold the trim buffers
detailed_placement
foreach inst $trim_buffers {
  $inst setPlacementStatus FIRM
}
if {[llength $trim_buffers]} {
  set_dont_touch [lmap inst $trim_buffers {$inst getName}]
}

# Keep the spare flops from repair
# The tree builder needed them free. The spare gates and ties have been kept since placement.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "clock tree: $spare_flops spare flops kept from repair"

# Read the constraints for the built tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $wire_rc
estimate_parasitics -placement
report_stage_timing tree

# Repair setup, then hold at both corners
widen_macro_hold
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts

write_db $flow_dir/4_cts.odb
puts "clock tree: written $flow_dir/4_cts.odb"
