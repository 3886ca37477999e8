# Tpoh finishing

source [file join [file dirname [info script]] settings.tcl]
read_corner_views
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $wire_rc
set reports $flow_dir/reports
set block [ord::get_db_block]

# Connect supplies of every cell
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check placement and antennas
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/antennas_final.rpt]

# Count what the router left
set drc_count 0
set channel [open $reports/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $channel

# Write the final views
# The DEF is written before extraction, which drops the router's metal patches.
write_db $flow_dir/final.odb
write_layout_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
puts "finish: written $flow_dir/final.odb, final.def and final.v"

# Time the extracted layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
set timing [report_stage_timing final]

# Sum up the layout
set cell_count 0
set fill_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  } elseif {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spare_count
  } else {
    incr cell_count
  }
}
set summary [open $reports/final_summary.txt w]
puts $summary "final: $timing"
puts $summary "cells $cell_count, spares $spare_count, fill $fill_count, router violations $drc_count,\
  antenna violations $antenna_count"
close $summary
puts [read [set file [open $reports/final_summary.txt]]][close $file]
