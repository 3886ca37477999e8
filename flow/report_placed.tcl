# Tpoh placed timing

source [file join [file dirname [info script]] settings.tcl]
read_views
read_db $flow_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
set failures {}

# Read the constraints and keep what they failed to match
tee -variable sdc_messages [list read_sdc $func_sdc]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matched no|no objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
source $wire_rc
estimate_parasitics -placement

# Report slack at the slow corner
tee -file $reports/placed_timing.rpt -quiet {report_wns -digits 3}
tee -file $reports/placed_timing.rpt -append -quiet {report_tns -digits 3}
tee -file $reports/placed_timing.rpt -append -quiet {report_worst_slack -max -digits 3}
tee -file $reports/placed_timing.rpt -append -quiet {report_worst_slack -min -digits 3}
set worst_paths {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3}
tee -file $reports/placed_timing.rpt -append -quiet $worst_paths
tee -variable slack_summary -quiet {report_wns -digits 3}
tee -variable slack_summary -append -quiet {report_tns -digits 3}
tee -variable slack_summary -append -quiet {report_checks -path_delay max -format slack_only -digits 3}
puts "placed check: timing in $reports/placed_timing.rpt"

# Check the constraints cover every endpoint
tee -file $reports/check_setup.rpt -quiet {check_setup -verbose}
tee -variable unconstrained -quiet {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints, see $reports/check_setup.rpt"
}

# Check the macros
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Check the halos
set halo [expr {round($macro_halo * $dbu)}]
set halo_intrusions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr halo_intrusions
    }
  }
}
if {$halo_intrusions} {
  lappend failures "$halo_intrusions cells inside a macro halo"
}

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}

# Report utilization
# The spares serve no function, so their cells and area are counted apart.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match ${spare_prefix}_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set summary [open $reports/placed_summary.txt w]
puts $summary [string trim $slack_summary]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2" \
  [expr {[llength [$block getInsts]] - $spare_count}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
puts $summary [format "spares %d, spare area %.0f um2" $spare_count [expr {$spare_area / $dbu / $dbu}]]
puts $summary [format "core %.2f x %.2f um, utilization %.1f%% without spares, %.1f%% with them" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $macro_area + $spare_area) / $core_area}]]
close $summary
puts [read [set file [open $reports/placed_summary.txt]]][close $file]

if {[llength $failures]} {
  foreach failure $failures {
    puts "placed check: $failure"
  }
  error "placed check: [llength $failures] failures"
}
puts "placed check: passed"
