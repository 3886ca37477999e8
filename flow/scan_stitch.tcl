# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a net
# Buffers, inverters and clock gates are passed through their clock or data input.
proc clock_port {net} {
  global clock_port_of
  set name [$net getName]
  if {[info exists clock_port_of($name)]} {
    return $clock_port_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
        break
      }
    }
  }
  set clock_port_of($name) $port
  return $port
}

# Find the instance driving a net through buffers
proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$input getNet] ne "NULL"} {
      return [driver_instance [$input getNet]]
    }
    return $inst
  }
  return NULL
}

# Collect scan flops by clock
set flops_of [dict create clk_core {} clk_rx {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_of $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend flops_of $port $inst
  dict set domain_of [$inst getName] $port
}

# Mark synchronizer first stages
# The synchronizers name their first stage, and a flop whose data comes straight from a flop of
# the other clock, or from a constant, is taken as one too. Such a flop must not end a chain.
set first_stages [dict create]
dict for {port flops} $flops_of {
  foreach inst $flops {
    if {[string match $first_stage_pattern [$inst getName]]} {
      dict set first_stages [$inst getName] 1
      continue
    }
    set source [driver_instance [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
      continue
    }
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $source_master]
        || ([string match sg13g2_sdf* $source_master] && [dict get $domain_of [$source getName]] ne $port)} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# Order a domain's flops into chains
# Flops are cut into equal slices from west to east, and each slice is walked in
# rows of chain_row_pitch that turn at its edges.
proc order_chains {flops count row_pitch dbu} {
  set by_x [lsort -real -index 1 [lmap inst $flops {
    list $inst [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  }]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set rows [dict create]
    foreach entry $slice {
      dict lappend rows [expr {int([lindex $entry 2] / $row_pitch)}] $entry
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set entries [lsort -real -index 1 [dict get $rows $row]]
      if {$turn} {
        set entries [lreverse $entries]
      }
      lappend order {*}[lmap entry $entries {lindex $entry 0}]
      set turn [expr {!$turn}]
    }
    lappend chains $order
  }
  return $chains
}

# Net on a pin, made if missing
proc pin_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Net on a port, made if missing
proc port_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Move a chain's last synchronizer stage off the end
proc end_off_synchronizer {chain first_stages} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: chain holds only synchronizer first stages"
  }
  set inst [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $inst]]
}

# Drive a scan output from a chain end
# The constant that the RTL gave the port is removed with its buffer and tie cell.
proc drive_scan_out {bterm end} {
  global block
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $iterm disconnect
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set tie_net [$input getNet]
          $input disconnect
          if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
          }
        }
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$port_net getITerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  $bterm connect [pin_net [$end findITerm Q] "[$end getName]_scan_q"]
}

# Stitch the chains
# Chains 0 to 6 run on clk_core, chain 7 on clk_rx.
set chains [concat [order_chains [dict get $flops_of clk_core] $core_chains $chain_row_pitch $dbu] \
  [order_chains [dict get $flops_of clk_rx] $rx_chains $chain_row_pitch $dbu]]
set report [open $flow_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set chain [end_off_synchronizer $chain $first_stages]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [port_net $scan_in]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }
  drive_scan_out [$block findBTerm "scan_out\[$index\]"] [lindex $chain end]
  set domain [dict get $domain_of [[lindex $chain 0] getName]]
  puts $report [format "chain %d %s %d %s %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts [format "scan stitch: chain %d on %s, %d flops" $index $domain [llength $chain]]
  incr index
}
close $report
