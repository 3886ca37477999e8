# Session of a fast-grade ECO round

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set start_db $::env(ECO_START)
set signoff_dir $::env(ECO_SIGNOFF_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Find the sign-off's session of each corner
# The start was timed by the sign-off under the fast grade's configuration, in both modes. Its
# functional session lists the Liberty files that it reads, the flow platform's copies.
set signoff_corners {
  slow slow_1p08V_125C
  fast fast_1p32V_m40C
}
dict for {corner name} $signoff_corners {
  foreach file [list timing/func/$name/sta.tcl timing/func/$name/sta.tsv timing/shift/$name/sta.tsv \
    parasitics/$name.spef] {
    if {![file exists $signoff_dir/$file]} {
      error "$round: no sign-off file $signoff_dir/$file"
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
    error "$round: no Liberty list in the sign-off's $name session"
  }
  foreach lib [eval $libs] {
    read_liberty -corner $corner $lib
  }
}

# Read the start and the sign-off's parasitics
# The parasitics come before the constraints, because the port budgets take their reference
# register from the clock arrivals when the constraints are read.
read_db $start_db
dict for {corner name} $signoff_corners {
  read_spef -corner $corner $signoff_dir/parasitics/$name.spef
}

# Read the fast grade's constraints
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
puts "$round: clk_core at [get_property [get_clocks clk_core] period] ns"

# Keep the spares out of the round
# The fixed stepping's used spares stay too, so that a later metal fix can start from either.
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_count
  }
}
puts "$round: $spare_count spare cells kept out of the round"

# Read the sign-off's figures of one mode
# Worst slack, total negative slack and failing endpoints of setup and hold at each corner, from
# its table of every endpoint.
proc signoff_figures {mode} {
  global signoff_dir signoff_corners round
  set figures {}
  dict for {corner name} $signoff_corners {
    set worst {}
    set totals {max 0.0 min 0.0}
    set fails {max 0 min 0}
    set channel [open $signoff_dir/timing/$mode/$name/sta.tsv]
    foreach line [split [read $channel] "\n"] {
      set fields [split $line "\t"]
      switch [lindex $fields 0] {
        worst {
          dict set worst [lindex $fields 1] [lindex $fields 2]
        }
        slack {
          set slack [lindex $fields 4]
          if {$slack < 0} {
            dict incr fails [lindex $fields 1]
            dict set totals [lindex $fields 1] [expr {[dict get $totals [lindex $fields 1]] + $slack}]
          }
        }
      }
    }
    close $channel
    if {![dict exists $worst max] || ![dict exists $worst min]} {
      error "$round: no worst slack in the sign-off's $mode $name table"
    }
    dict set figures $corner [list [dict get $worst max] [dict get $totals max] [dict get $fails max] \
      [dict get $worst min] [dict get $totals min] [dict get $fails min]]
  }
  return $figures
}

# Read the sign-off's hold slack at each endpoint of one mode
proc signoff_hold_slacks {mode corner} {
  global signoff_dir signoff_corners
  set slacks {}
  set channel [open $signoff_dir/timing/$mode/[dict get $signoff_corners $corner]/sta.tsv]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
      dict set slacks [lindex $fields 5] [lindex $fields 4]
    }
  }
  close $channel
  return $slacks
}

# Time both corners in the session
# Worst slack, total negative slack and failing endpoints of setup and hold.
proc time_corners {label} {
  global signoff_corners reports round
  set lines {}
  set figures {}
  foreach corner [dict keys $signoff_corners] {
    set row {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
      set worst [get_property [lindex $paths 0] slack]
      set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0.0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend row $worst $total [llength $failing]
    }
    dict set figures $corner $row
    lassign $row setup setup_total setup_fails hold hold_total hold_fails
    lappend lines [format "%s %s %s: setup WNS %.3f ns, TNS %.3f ns, %d failing; hold WNS %.3f ns, TNS %.3f ns, %d failing" \
      $round $label $corner $setup $setup_total $setup_fails $hold $hold_total $hold_fails]
  }
  set channel [open $reports/${round}_$label.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  return $figures
}

# Remember every placed instance
proc snapshot {} {
  global block fill_cells
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
      continue
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $cells
}

# Count resized, added, moved and removed instances since a snapshot
proc write_changes {start_cells} {
  global reports round spare_count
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
  set function_count [expr {[dict size $start_cells] - $spare_count}]
  set summary "$round: of $function_count instances (fill cells and $spare_count spares aside):\
    [join [lmap {kind count} $counts {list $count $kind}] {, }]"
  set channel [open $reports/${round}_changes.txt w]
  puts $channel $summary
  puts $channel [join $listing "\n"]
  close $channel
  puts $summary
}

# Legalize only new and resized cells
# Every other cell is locked in place and gets its own status back afterwards, so the clock tree,
# fixed port buffers, spine buffers and spares stay where they are.
proc legalize_changed {start_cells} {
  global block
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
  return $changed
}

# Route the nets of changed cells again
proc reroute {changed extra_nets} {
  global reports round diode_cell fill_cells
  set nets $extra_nets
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
  puts "$round: [llength $changed] cells changed, [llength $nets] nets to route again"
  global_route -end_incremental
  repair_antennas $diode_cell
  filler_placement $fill_cells

  # Connect the supplies of new and fill cells
  # The fixed base was read from its DEF, which keeps no global connection rules, so they are
  # made again as the power grid stage makes them.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  detailed_route -output_drc $reports/${round}_route_drc.rpt -verbose 1
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Write the round's database, DEF and netlist
proc write_round {} {
  global eco_dir round fill_cells
  write_db $eco_dir/$round.odb
  write_layout_def $eco_dir/$round.def
  write_verilog -remove_cells $fill_cells $eco_dir/$round.v
  puts "$round: written $eco_dir/$round.odb, .def and .v"
}
