# Tpoh routing

source [file join [file dirname [info script]] settings.tcl]
read_corner_views
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $wire_rc
set_dont_use $dont_use_cells
widen_macro_hold
set reports $flow_dir/reports

# Set the routing layers
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair timing on the global routes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Bring the repairs' buffers back to the kit's fanout limit
# Rebuffering for setup can leave a buffer that drives more than 8 loads, as one on the scan
# enable did, and only the design repair splits it.
set_max_fanout 8 [current_design]
repair_design
detailed_placement
check_placement -verbose
global_connect

# Route again around the repairs
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing repaired

# Protect the gates from antennas
repair_antennas $diode_cell
check_placement -verbose
global_connect
puts "route: [check_antennas -report_file $reports/antennas_global.rpt] antenna violations left on the global routes"

# Fill the rows
# Fill goes in before the detailed route, so the router sees it. Decap cells stay out because
# they break the kit's Metal1 rule M1.b.
filler_placement $fill_cells
global_connect
puts "route: rows filled"

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

write_db $flow_dir/5_route.odb
puts "route: written $flow_dir/5_route.odb"
