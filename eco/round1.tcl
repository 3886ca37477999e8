# Timing ECO round 1 of the 104 MHz revision

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
set rc_dir $::env(ECO_RC_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Read the routed base with the revision's constraints
read_corner_views
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
puts "round1: clk_core at [get_property [get_clocks clk_core] period] ns"

# Read the sign-off's extracted parasitics of each corner
set spef_files {
  slow slow_1p08V_125C.spef
  fast fast_1p32V_m40C.spef
}
dict for {corner file} $spef_files {
  if {![file exists $rc_dir/$file]} {
    error "round1: no parasitics $rc_dir/$file"
  }
  read_spef -corner $corner $rc_dir/$file
}

# Count endpoints below a slack at one corner
proc endpoints_below {delay corner slack} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max $slack \
    -group_path_count 1000000 -endpoint_path_count 1]
}

# Time every corner before any change
# A check is repaired only where it fails. The margins of the base flow are counted too, since a
# repair works to them.
proc time_corners {label} {
  global corner_views setup_margin hold_margin reports
  set lines {}
  set worst {}
  foreach corner [dict keys $corner_views] {
    set paths [find_timing_paths -path_delay max -scenes $corner -sort_by_slack -group_path_count 1]
    set setup [get_property [lindex $paths 0] slack]
    set paths [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
    set hold [get_property [lindex $paths 0] slack]
    set setup_fails [endpoints_below max $corner 0.0]
    set hold_fails [endpoints_below min $corner 0.0]
    set setup_near [endpoints_below max $corner $setup_margin]
    set hold_near [endpoints_below min $corner $hold_margin]
    lappend lines [format "%s %s: setup %.3f ns (%d failing, %d below %.2f), hold %.3f ns (%d failing, %d below %.2f)" \
      $label $corner $setup $setup_fails $setup_near $setup_margin $hold $hold_fails $hold_near $hold_margin]
    dict set worst $corner [list $setup $hold $setup_fails $hold_fails]
  }
  set channel [open $reports/round1_$label.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  return $worst
}
set before [time_corners before]
foreach corner [dict keys $corner_views] {
  tee -file $reports/round1_before_paths.rpt -append -quiet [list report_checks -path_delay max -scenes $corner \
    -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
  tee -file $reports/round1_before_paths.rpt -append -quiet [list report_checks -path_delay min -scenes $corner \
    -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
}

# Decide what the round repairs
set repair_setup 0
set repair_hold 0
dict for {corner figures} $before {
  lassign $figures setup hold setup_fails hold_fails
  if {$setup_fails > 0} {
    set repair_setup 1
  }
  if {$hold_fails > 0} {
    set repair_hold 1
  }
}
puts "round1: setup repair $repair_setup, hold repair $repair_hold"

# Remember every placed instance
set fill_masters $fill_cells
proc snapshot {} {
  global block fill_masters
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} {
      continue
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $cells
}
set start_cells [snapshot]

# Repair what fails, with the base flow's margins
if {$repair_setup || $repair_hold} {
  remove_fillers
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
  if {$repair_hold} {
    widen_macro_hold
    repair_timing -hold -hold_margin $hold_margin
  }

  # Legalize only new and resized cells
  # Every other cell is locked in place, so the clock tree and the routed base stay where they are.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Reroute the nets of changed cells
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "round1: [llength $changed] cells changed, [llength $nets] nets to reroute"
  global_route -end_incremental
  repair_antennas $diode_cell
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/round1_route_drc.rpt -verbose 1
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
} else {
  puts "round1: every corner meets setup and hold at this period, so no cell is changed"
}

# Count resized, added, moved and removed instances
set end_cells [snapshot]
set counts {resized 0 added 0 moved 0 removed 0}
set listing {}
dict for {name figures} $end_cells {
  lassign $figures master x y
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    lappend listing "added $name $master"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_x start_y
  if {$master ne $start_master} {
    dict incr counts resized
    lappend listing "resized $name $start_master $master"
  }
  if {$x != $start_x || $y != $start_y} {
    dict incr counts moved
    lappend listing "moved $name"
  }
}
dict for {name figures} $start_cells {
  if {![dict exists $end_cells $name]} {
    dict incr counts removed
    lappend listing "removed $name"
  }
}
set channel [open $reports/round1_changes.txt w]
puts $channel "round1: of [dict size $start_cells] instances (fill cells aside): [join [lmap {kind count} $counts {list $count $kind}] {, }]"
puts $channel [join $listing "\n"]
close $channel
puts "round1: of [dict size $start_cells] instances (fill cells aside): $counts"

# Time the unchanged base again as the revision
# After a repair the sign-off extracts the changed layout and times it instead.
if {!$repair_setup && !$repair_hold} {
  time_corners after
}

# Write the revision's database, DEF and netlist
write_db $eco_dir/round1.odb
write_layout_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
puts "round1: written $eco_dir/round1.odb, final.def and final.v"
