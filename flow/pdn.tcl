# Tpoh power grid

source [file join [file dirname [info script]] settings.tcl]
read_views
read_db $flow_dir/2_scan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The rails reach TopMetal1 through via stacks. Metal5 runs the same way as the rails and could not
# feed them, so Metal5 straps are drawn only across the memories, where they meet Metal4 columns.
# TopMetal1 straps are the block's supply pins. VDD and VSS straps keep 8 um apart, above the
# 5 um that the kit asks between wide top-metal lines running side by side.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -spacing $tm1_strap_spacing -offset [expr {$tm1_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the macro grid
# The memories bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, which Metal5 straps cross.
define_pdn_grid -name memories -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "power grid: $open_pins supply pins unconnected"
}

write_db $flow_dir/3_pdn.odb
puts "power grid: written $flow_dir/3_pdn.odb"
