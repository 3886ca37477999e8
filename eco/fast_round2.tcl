# Fast grade, round 2: shorter control trunks, port-register skew and setup repair

source [file join [file dirname [info script]] fast_session.tcl]

# Read the layout tool's own options of the repairs below
set eco_repair_options {}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# Targets of the round
# The setup target leaves room for the routed nets of changed cells, as in round 1. The skew room
# keeps every delayed register 40 ps inside the sign-off's 500 ps from the mean clock arrival.
set setup_target 0.15
set hold_target 0.05
set skew_room 0.46
set late_ratio 1.05

# Span that one buffer of each size may drive on a control trunk
# A buffer of the trunk drives one wire to the next. These spans keep the wire's slew near the
# trunk's present 40 to 60 ps at the slow corner.
set trunk_spans {sg13g2_buf_4 300 sg13g2_buf_8 500 sg13g2_buf_16 700}
set trunk_ports {scan_mode scan_en rst_core_n rst_rx_n}
set max_loads 8

set before [time_corners before]
set signoff_before [signoff_figures func]
set signoff_shift [signoff_figures shift]
set lines {}
foreach {mode figures} [list func $signoff_before shift $signoff_shift] {
  dict for {corner row} $figures {
    lassign $row setup setup_total setup_fails hold hold_total hold_fails
    lappend lines [format "%s sign-off %s %s: setup WNS %.3f ns, TNS %.3f ns, %d failing; hold WNS %.3f ns, TNS %.3f ns, %d failing" \
      $round $mode $corner $setup $setup_total $setup_fails $hold $hold_total $hold_fails]
  }
}
set channel [open $reports/${round}_before.txt a]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
foreach corner [dict keys $signoff_corners] {
  tee -file $reports/${round}_before_paths.rpt -append -quiet [list report_checks -path_delay max -scenes $corner \
    -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
}
set start_cells [snapshot]
remove_fillers
global_route -start_incremental

# Shorten the control trunks that miss the target
# The layout flow buffered the west-edge test and reset inputs every 100 to 300 um on their way
# to the east end, and each buffer costs about 0.12 ns.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_span {driver loads} {
  lassign [$driver getLocation] x y
  set xs [list $x]
  set ys [list $y]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}
}

proc trunk_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
    && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}}
}

# Take the buffers below one driver out while it can drive their loads
# A buffer below the driver is taken out where the driver reaches the loads of both nets within
# its span and with at most the fanout limit. Returns the number taken out.
set removed {}
set merged_nets {}
proc absorb_buffers {driver} {
  global block round removed merged_nets trunk_spans max_loads
  set span [dict get $trunk_spans [[$driver getMaster] getName]]
  set count 0
  set merging 1
  while {$merging} {
    set merging 0
    set loads [input_loads [[$driver findITerm X] getNet]]
    foreach load $loads {
      set inst [$load getInst]
      if {![trunk_buffer $inst]} {
        continue
      }
      set joined [concat [lsearch -all -inline -not -exact $loads $load] [input_loads [[$inst findITerm X] getNet]]]
      if {[llength $joined] > $max_loads || [load_span $driver $joined] > $span} {
        continue
      }
      set name [$inst getName]
      remove_buffers $name
      if {[$block findInst $name] ne "NULL"} {
        error "$round: buffer $name was not taken out"
      }
      lappend removed $name
      incr count
      set merging 1
      break
    }
  }
  set name [[[$driver findITerm X] getNet] getName]
  if {$count > 0 && [lsearch -exact $merged_nets $name] < 0} {
    lappend merged_nets $name
  }
  return $count
}

foreach port $trunk_ports {
  set worst [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scenes slow \
    -group_path_count 1] 0] slack]
  if {$worst >= $setup_target} {
    puts [format "%s: %s at %.3f ns, trunk kept" $round $port $worst]
    continue
  }
  set port_loads [input_loads [[$block findBTerm $port] getNet]]
  if {[llength $port_loads] != 1} {
    error "$round: $port drives [llength $port_loads] pins, not its port buffer alone"
  }
  set queue [list [[lindex $port_loads 0] getInst]]
  set port_removed 0
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr port_removed [absorb_buffers $driver]
    foreach load [input_loads [[$driver findITerm X] getNet]] {
      set inst [$load getInst]
      if {[trunk_buffer $inst] && [dict exists $trunk_spans [[$inst getMaster] getName]]} {
        lappend queue $inst
      }
    }
  }
  puts [format "%s: %s at %.3f ns, %d trunk buffers taken out" $round $port $worst $port_removed]
}

# Set the delays of round 1 again
# Round 1 sized its delays before their nets were routed, and on the routed layout a few registers
# came out later than the skew bar allows while others still miss setup. Each group of registers
# below one delay chain steps down the chain options where one register is over the late arrival
# cap, and up where one misses the setup target, the step fits under the cap, the paths that the
# registers launch keep the step and a margin, and the shift mode's hold at their scan inputs
# keeps the target. A group that stepped down never steps up again, so the passes settle.
set mean_arrival [mean_clock_arrival clk_core slow]
set late_cap [expr {$late_ratio * ($mean_arrival + $skew_room)}]
puts [format "%s: mean clk_core arrival %.3f ns at the slow corner, late arrival cap %.3f ns" $round \
  $mean_arrival $late_cap]
set shift_holds [signoff_hold_slacks shift fast]

# Delay chains below a leaf, shortest first
# Each is a chain of cells, with its delay at the slow corner's late and the fast corner's early
# arrival, as the sign-off measured the single cells of round 1.
set chain_options {
  {sg13g2_buf_1} {0.14 0.05}
  {sg13g2_dlygate4sd1_1} {0.25 0.09}
  {sg13g2_dlygate4sd2_1} {0.32 0.13}
  {sg13g2_dlygate4sd2_1 sg13g2_buf_1} {0.42 0.17}
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1} {0.50 0.18}
  {sg13g2_dlygate4sd3_1} {0.61 0.26}
}
set chain_count [expr {[llength $chain_options] / 2}]
set launch_margin 0.3

# Find the delay chain above a register, first cell first
proc delay_chain {register} {
  global block
  set chain {}
  set driver [[[$block findInst $register] findITerm CLK] getNet]
  set driver [$driver getFirstOutput]
  while {$driver ne "NULL" && [string match fast_clock_* [[$driver getInst] getName]]} {
    set chain [linsert $chain 0 [$driver getInst]]
    set driver [[[$driver getInst] findITerm A] getNet]
    set driver [$driver getFirstOutput]
  }
  return $chain
}

proc chain_option {chain} {
  global chain_options chain_count
  set masters [lmap cell $chain {[$cell getMaster] getName}]
  for {set option 0} {$option < $chain_count} {incr option} {
    if {[lindex $chain_options [expr {2 * $option}]] eq $masters} {
      return $option
    }
  }
  error "no chain option is made of $masters"
}

# Give a chain the cells of another option
proc set_chain {chain option index} {
  global chain_options block
  set masters [lindex $chain_options [expr {2 * $option}]]
  set last [lindex $chain end]
  set loads [lmap iterm [[[$last findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lassign [$last getLocation] x y
  foreach cell [lrange $chain [llength $masters] end] {
    set name [$cell getName]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
      error "delay cell $name was not taken out"
    }
  }
  set chain [lrange $chain 0 [expr {[llength $masters] - 1}]]
  foreach cell $chain master [lrange $masters 0 [expr {[llength $chain] - 1}]] {
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [$cell getName] $master
    }
  }
  foreach master [lrange $masters [llength $chain] end] {
    set name fast_clock_step_$index
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $cell]]
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}

set steps {}
set step_index 0
set lowered {}
for {set pass 0} {$pass < 4} {incr pass} {

  # Group the delayed registers by chain
  set groups {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match fast_clock_* [[$driver getInst] getName]]} {
      continue
    }
    set chain [delay_chain [$inst getName]]
    dict lappend groups [[lindex $chain 0] getName] [$inst getName]
  }

  # Step each group that needs it
  set changed_count 0
  dict for {first registers} $groups {
    set chain [delay_chain [lindex $registers 0]]
    set option [chain_option $chain]
    set late [tcl::mathfunc::max {*}[lmap name $registers {get_property [get_pins $name/CLK] arrival_max_rise}]]
    set worst [tcl::mathfunc::min {*}[lmap name $registers {get_property [get_pins $name/D] slack_max}]]
    set next $option
    if {$late > $late_cap && $option > 0} {
      set next [expr {$option - 1}]
      lappend lowered $first
    } elseif {$worst < $setup_target && $option < $chain_count - 1 && $first ni $lowered} {
      set up [expr {$option + 1}]
      lassign [lindex $chain_options [expr {2 * $option + 1}]] slow_now fast_now
      lassign [lindex $chain_options [expr {2 * $up + 1}]] slow_up fast_up
      set launch [tcl::mathfunc::min {*}[lmap name $registers {get_property [get_pins $name/CLK] slack_max}]]
      set hold [tcl::mathfunc::min {*}[lmap name $registers {
        set scan_name [string map {\\ {}} $name]/SCD
        if {![dict exists $shift_holds $scan_name]} {
          error "$round: no shift hold slack at $scan_name in the sign-off's fast table"
        }
        dict get $shift_holds $scan_name
      }]]
      if {$late + $late_ratio * ($slow_up - $slow_now) <= $late_cap && $launch >= $slow_up - $slow_now + $launch_margin \
        && $hold - ($fast_up - $fast_now) >= $hold_target} {
        set next $up
      }
    }
    if {$next == $option} {
      continue
    }
    set from [lindex $chain_options [expr {2 * $option}]]
    set_chain $chain $next $step_index
    incr step_index
    incr changed_count
    lappend steps [format "pass %d: %s from %s to %s, late %.3f ns, setup %.3f ns: %s" $pass $first [join $from +] \
      [join [lindex $chain_options [expr {2 * $next}]] +] $late $worst [join $registers " "]]
  }
  puts "$round: delay pass $pass changed $changed_count chains"
  if {$changed_count == 0} {
    break
  }
}
set channel [open $reports/${round}_delays.txt w]
puts $channel [join $steps "\n"]
close $channel

# Repair setup to the target
# The layout tool's own options keep every placed cell where it stands.
repair_timing -setup -setup_margin $setup_target -skip_last_gasp {*}$eco_repair_options

# Take series buffers off the paths still under the target
# The repair sizes cells but leaves a buffer that the layout flow put between two others.
set drivers {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target -group_path_count 1000 \
  -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
}
set path_removed 0
foreach name [lsort -unique $drivers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $trunk_spans [[$inst getMaster] getName]]} {
    incr path_removed [absorb_buffers $inst]
  }
}
puts "$round: $path_removed series buffers taken out of paths under $setup_target ns"

# Repair hold where the round left it short
set hold_fails 0
foreach corner [dict keys $signoff_corners] {
  incr hold_fails [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0.0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
}
if {$hold_fails > 0} {
  repair_timing -hold -hold_margin $hold_target {*}$eco_repair_options
}

# Keep every register under the skew cap after the repair
foreach pin [get_pins -hierarchical */CLK] {
  set late [get_property $pin arrival_max_rise]
  if {$late ne "" && $late > $late_cap} {
    error [format "%s: %s at %.3f ns is over the late arrival cap after the repair" $round [get_full_name $pin] $late]
  }
}

set channel [open $reports/${round}_removed.txt w]
puts $channel [join $removed "\n"]
close $channel

# Legalize and route the changed nets
set changed [legalize_changed $start_cells]
set extra_nets {}
foreach name $merged_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend extra_nets $net
  }
}
reroute $changed $extra_nets

# Record the round
write_changes $start_cells
time_corners after
write_round
