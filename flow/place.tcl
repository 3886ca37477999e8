# Tpoh placement

source [file join [file dirname [info script]] settings.tcl]
read_views
read_db $flow_dir/3_pdn.odb
read_sdc $func_sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/reports

# Hold the east-end units in their region
source [file join [file dirname [info script]] east_end.tcl]

# Place for the scan order
global_placement -density $placement_density
puts "place: first placement done"

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports at their pins
buffer_ports -buffer_cell $port_buffer_cell
source [file join [file dirname [info script]] port_buffers.tcl]

# Place for timing
global_placement -timing_driven -incremental -density $placement_density
puts "place: timing-driven placement done"

# Release the region before repair
# Cells that repair adds join no group, and the legalizer would move them out of the region. The
# units stay where global placement put them.
odb::dbGroup_destroy $east_group
odb::dbRegion_destroy $east_region

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Legalize
detailed_placement
improve_placement

# Add the spare cells and legalize them
# The spares go in after the logic has settled, so that their reach is measured from where the
# logic stays.
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose

# Connect supplies of the new cells
global_connect

write_db $flow_dir/placed.odb
write_layout_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
puts "place: written $flow_dir/placed.odb, placed.def and placed.v"
