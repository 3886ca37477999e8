# Tpoh clock report

source [file join [file dirname [info script]] settings.tcl]
read_corner_views
set stage $::env(CLOCK_STAGE)
read_db $flow_dir/[dict get {cts 4_cts.odb final final.odb} $stage]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $wire_rc
if {$stage eq "final"} {
  read_spef $flow_dir/final.spef
} else {
  estimate_parasitics -placement
}
set corners [dict keys $corner_views]
puts "clock report: $stage layout, corners $corners"

# Read the latency of a clock pin
# It is the midpoint of the early and late rising arrival, as the port budgets count it.
proc pin_latency {pin clock corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Sum up a list of latencies
proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Find the clock pin of each register among some pins
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst] || [get_full_name $inst] eq ""} {
      continue
    }
    if {[get_property $inst is_macro] || [get_property [get_lib_cells -of_objects $inst] name] eq "sg13g2_slgcp_1"} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

set report [open $flow_dir/reports/clock_$stage.txt w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

# Measure each clock over its registers
say "Insertion delay and skew over all registers (ns)"
say [format "%-9s %-5s %9s %7s %7s %7s %7s" clock corner registers min mean max skew]
set clock_means {}
foreach clock {clk_core clk_rx} {
  set pins [register_clock_pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]]
  dict set clock_pins $clock $pins
  foreach corner $corners {
    set latencies {}
    foreach pin $pins {
      set latency [pin_latency $pin $clock $corner]
      if {$latency ne ""} {
        lappend latencies $latency
        dict set latency_of $corner [get_full_name $pin] $latency
      }
    }
    lassign [spread $latencies] count low mean high
    dict set clock_means $clock $corner $mean
    say [format "%-9s %-5s %9d %7.3f %7.3f %7.3f %7.3f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
  }
}

# Measure clk_core over each tile
say ""
say "clk_core insertion delay by tile (ns)"
say [format "%-9s %-5s %9s %7s %7s %7s" tile corner registers min mean max]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set tile_width [expr {[[$block getCoreArea] dx] / double($tile_count)}]
foreach inst [$block getInsts] {
  set x_of([string map {\\ ""} [$inst getName]]) [[$inst getBBox] xCenter]
}
set tile_pins {}
foreach pin [dict get $clock_pins clk_core] {
  set x $x_of([get_full_name [get_cells -of_objects $pin]])
  set tile [expr {min($tile_count - 1, int(($x - $core_left) / $tile_width))}]
  dict lappend tile_pins $tile [get_full_name $pin]
}
foreach tile [lsort -integer [dict keys $tile_pins]] {
  foreach corner $corners {
    set latencies [lmap name [dict get $tile_pins $tile] {dict get $latency_of $corner $name}]
    lassign [spread $latencies] count low mean high
    say [format "%-9s %-5s %9d %7.3f %7.3f %7.3f" $tile $corner $count $low $mean $high]
  }
}

# Measure the registers on port paths
# The offset is the largest distance of a port register from its clock's mean.
say ""
say "Port registers against the clock's mean (ns)"
say [format "%-13s %-9s %-5s %9s %7s %7s %7s" ports clock corner registers min max offset]
set port_groups {
  pay_in {clk_core in {pay_in_* pay_out_ready}}
  pay_out {clk_core out {pay_out_* pay_in_ready}}
  rx {clk_rx in {rx_data* rx_valid ret_ready}}
  ret {clk_rx out {ret_data* ret_valid rx_ready}}
}
foreach {group setting} $port_groups {
  lassign $setting clock direction patterns
  if {$direction eq "in"} {
    set pins [register_clock_pins [get_fanout -from [get_ports $patterns] -endpoints_only]]
  } else {
    set pins [register_clock_pins [get_fanin -to [get_ports $patterns] -startpoints_only]]
  }
  foreach corner $corners {
    set latencies {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $latency_of $corner $name]} {
        lappend latencies [dict get $latency_of $corner $name]
      }
    }
    if {![llength $latencies]} {
      error "clock report: no registers found on the $group ports"
    }
    lassign [spread $latencies] count low mean high
    set center [dict get $clock_means $clock $corner]
    set offset [expr {max($high - $center, $center - $low)}]
    say [format "%-13s %-9s %-5s %9d %7.3f %7.3f %7.3f" $group $clock $corner $count $low $high $offset]
  }
}

# Compare each memory's clock with the registers that capture its data
say ""
say "Memory clock pins against their capture registers (ns)"
say [format "%-50s %-5s %7s %7s %7s" memory corner pin capture difference]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [get_full_name [get_cells [$macro getName]]]
  set captures [register_clock_pins [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -levels 3]]
  if {![llength $captures]} {
    error "clock report: no capture registers found behind $name"
  }
  foreach corner $corners {
    set pin_time [pin_latency [get_pins $name/A_CLK] clk_core $corner]
    set latencies [lmap pin $captures {dict get $latency_of $corner [get_full_name $pin]}]
    lassign [spread $latencies] count low mean high
    say [format "%-50s %-5s %7.3f %7.3f %7.3f" $name $corner $pin_time $mean [expr {$pin_time - $mean}]]
  }
}
close $report
puts "clock report: written $flow_dir/reports/clock_$stage.txt"
