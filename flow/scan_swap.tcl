# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
read_views
read_db $flow_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# Swap every flop for its scan twin
# The twins have two more pins, so each flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_cell_map $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_cell_map $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr swapped
}
if {$swapped == 0} {
  error "scan swap: no flop found"
}
puts "scan swap: $swapped flops now scan flops, enable on [$scan_en_net getName]"

# Check that no flop is left without a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![$master isBlock]
      && [$master getName] ne "sg13g2_slgcp_1"} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

write_db $flow_dir/2_scan.odb
puts "scan swap: written $flow_dir/2_scan.odb"
