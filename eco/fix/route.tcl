# K4 code fix, routing of its nets on the scratch layout

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set fix_dir $::env(FIX_DIR)
set reports $fix_dir/reports
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $fix_dir/scratch.def
set block [ord::get_db_block]

# Route on the lowest layers that the fix needs
# Every other net is a special net here, so the router leaves its wires exactly as they are.
set layers $::env(FIX_LAYERS)
set_routing_layers -signal $layers
puts "route: [llength [$block getNets]] nets to route on $layers"
global_route -congestion_report_file $reports/fix_congestion.rpt -verbose

# Route in detail without new cells
# Antennas are cured by layer changes alone, because a diode would be a new cell.
detailed_route -bridge_antennas -no_timing -output_drc $reports/fix_route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/fix_antennas.rpt]
puts "route: $antenna_count antenna violations on the fix's nets"

write_def $fix_dir/scratch_routed.def
