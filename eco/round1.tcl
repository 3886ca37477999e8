# Timing ECO round 1 of the 104 MHz revision

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
set signoff_dir $::env(ECO_SIGNOFF_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Find the sign-off's session of each corner
# The routed base was timed by the sign-off under the revision's configuration. Its session at each
# corner lists the Liberty files that it reads, which are the flow platform's copies, an earlier
# revision of the cell library than the kit's.
set signoff_corners {
  slow slow_1p08V_125C
  fast fast_1p32V_m40C
}
dict for {corner name} $signoff_corners {
  foreach file [list timing/func/$name/sta.tcl timing/func/$name/sta.tsv parasitics/$name.spef] {
    if {![file exists $signoff_dir/$file]} {
      error "round1: no sign-off file $signoff_dir/$file"
    }
  }
}

# Read the sign-off's Liberty files
define_corners {*}[dict keys $signoff_corners]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
dict for {corner name} $signoff_corners {
  set channel [open $signoff_dir/timing/func/$name/sta.tcl]
  set session [read $channel]
  close $channel
  if {![regexp -line {^set ::so::libs \[(list .*)\]$} $session -> libs]} {
    error "round1: no Liberty list in the sign-off's $name session"
  }
  foreach lib [eval $libs] {
    read_liberty -corner $corner $lib
  }
}

# Read the routed base and the sign-off's parasitics
# The parasitics come before the constraints, because the port budgets take their reference
# register from the clock arrivals when the constraints are read.
read_db $start_db
dict for {corner name} $signoff_corners {
  read_spef -corner $corner $signoff_dir/parasitics/$name.spef
}

# Read the revision's constraints
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Keep the spares out of the round
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_count
  }
}
puts "round1: $spare_count spare cells kept out of the repair"
puts "round1: clk_core at [get_property [get_clocks clk_core] period] ns"

# Read the sign-off's own figures of the base at each corner
# Worst slack and failing endpoints of setup and hold, from its table of every endpoint.
proc signoff_figures {} {
  global signoff_dir signoff_corners
  set figures {}
  dict for {corner name} $signoff_corners {
    set worst {}
    set fails {max 0 min 0}
    set channel [open $signoff_dir/timing/func/$name/sta.tsv]
    foreach line [split [read $channel] "\n"] {
      set fields [split $line "\t"]
      switch [lindex $fields 0] {
        worst {
          dict set worst [lindex $fields 1] [lindex $fields 2]
        }
        slack {
          if {[lindex $fields 4] < 0} {
            dict incr fails [lindex $fields 1]
          }
        }
      }
    }
    close $channel
    if {![dict exists $worst max] || ![dict exists $worst min]} {
      error "round1: no worst slack in the sign-off's $name table"
    }
    dict set figures $corner [list [dict get $worst max] [dict get $worst min] [dict get $fails max] [dict get $fails min]]
  }
  return $figures
}
set signoff_before [signoff_figures]

# Count endpoints below a slack at one corner
proc endpoints_below {delay corner slack} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max $slack \
    -group_path_count 1000000 -endpoint_path_count 1]
}

# Time every corner before any change
# A check is repaired only where it fails. The margins of the base flow are counted too, since a
# repair works to them.
proc time_corners {label} {
  global signoff_corners setup_margin hold_margin reports
  set lines {}
  set worst {}
  foreach corner [dict keys $signoff_corners] {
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

# Compare the session with the sign-off
set lines {}
dict for {corner figures} $signoff_before {
  lassign $figures setup hold setup_fails hold_fails
  lassign [dict get $before $corner] session_setup session_hold
  lappend lines [format "sign-off %s: setup %.3f ns (%d failing), hold %.3f ns (%d failing); session off by %+.3f and %+.3f ns" \
    $corner $setup $setup_fails $hold $hold_fails [expr {$session_setup - $setup}] [expr {$session_hold - $hold}]]
}
set channel [open $reports/round1_before.txt a]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
foreach corner [dict keys $signoff_corners] {
  tee -file $reports/round1_before_paths.rpt -append -quiet [list report_checks -path_delay max -scenes $corner \
    -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
  tee -file $reports/round1_before_paths.rpt -append -quiet [list report_checks -path_delay min -scenes $corner \
    -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
}

# Decide what the round repairs
# A check is repaired where the sign-off or the session finds an endpoint failing.
set repair_setup 0
set repair_hold 0
foreach figures [concat [dict values $before] [dict values $signoff_before]] {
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
  # Each locked cell gets its own status back, so fixed port buffers, spine buffers and spares
  # stay fixed.
  set changed {}
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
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
set function_count [expr {[dict size $start_cells] - $spare_count}]
puts $channel "round1: of $function_count instances (fill cells and $spare_count spares aside):\
  [join [lmap {kind count} $counts {list $count $kind}] {, }]"
puts $channel [join $listing "\n"]
close $channel
puts "round1: of $function_count instances (fill cells and $spare_count spares aside): $counts"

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
