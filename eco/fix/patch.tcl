# K4 code fix on the routed base, connections

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set fix_dir $::env(FIX_DIR)
set reports $fix_dir/reports
file mkdir $reports
read_views
read_db $::env(FIX_START)
set block [ord::get_db_block]

# Read the cut points
set cuts {}
set channel [open $::env(FIX_CUTS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lappend cuts [split $line "\t"]
}
close $channel
puts "patch: [llength $cuts] cut points"
set bits [lsort -unique [lmap cut $cuts {lrange $cut 0 1}]]
if {[llength $bits] != 12} {
  error "patch: the cut points cover [llength $bits] ERDI bits, not the 12 of four lanes"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_iterm {spec} {
  set slash [string last / $spec]
  set inst [[ord::get_db_block] findInst [string range $spec 0 $slash-1]]
  if {$inst eq "NULL"} {
    error "patch: no instance for $spec"
  }
  set iterm [$inst findITerm [string range $spec $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "patch: no pin $spec"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Name the pins of a net in the netlist's terms
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "patch: net [$net getName] has no driver"
}

# List the free spares of a kind
# A spare is free while every input is on one of its group's tie nets and its output is open.
proc free_spares {master} {
  global spare_prefix
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match ${spare_prefix}_* [$inst getName]]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set tied 0
        }
      } elseif {$net eq "NULL" || ![string match ${spare_prefix}_*_low_* [$net getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}

# List the free spares of each kind in use
# A forced 0 takes a multiplexer whose A1 keeps its tie. A forced 1 takes a NOR2 and an inverter,
# because the groups carry no tie-high, and one multiplexer a group would put the third bit of a
# lane beyond the spare reach.
set fix_kinds {sg13g2_mux2_1 sg13g2_nor2_1 sg13g2_inv_1}
set free {}
foreach master $fix_kinds {
  dict set free $master [free_spares $master]
  puts "patch: [llength [dict get $free $master]] free spares of $master"
}

# Leave out spares whose tie wires reach a held layer
# Their ties are routed anew once cut, which would change that layer.
set held_nets {}
set channel [open $::env(FIX_HELD_NETS)]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set held_nets $name 1
  }
}
close $channel
set unusable [open $fix_dir/spares_unusable.txt w]
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}_* [$inst getName]] || [string match ${spare_prefix}_*_tie_* [$inst getName]]} {
    continue
  }
  set ties [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
  }]
  set ties [lsearch -all -inline -glob $ties ${spare_prefix}_*_low_*]
  if {[llength [lmap tie $ties {expr {[dict exists $held_nets $tie] ? $tie : [continue]}}]]} {
    puts $unusable "[$inst getName]\ttie wire on a held layer"
    set master [[$inst getMaster] getName]
    if {[dict exists $free $master]} {
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    }
  }
}
foreach master $fix_kinds {
  puts "patch: [llength [dict get $free $master]] spares of $master left whose ties stay on the fix's layers"
}

# Leave out spares whose pins the router could not reach
# A held wire over a spare's pins can leave no way in. Such spares are listed after a failed
# route, and the next nearest free one is taken.
set excluded {}
if {[info exists ::env(FIX_EXCLUDE)] && [file exists $::env(FIX_EXCLUDE)]} {
  set channel [open $::env(FIX_EXCLUDE)]
  set excluded [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
  close $channel
}
foreach name $excluded {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no spare $name to leave out"
  }
  set master [[$inst getMaster] getName]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  puts $unusable "$name\tpins not reached past the held wires"
  puts "patch: $name left out, its pins could not be reached"
}
close $unusable

# Find the nearest free spare of a kind
# Distances are Manhattan, between cell centres, as the spare reach is specified.
proc nearest_spare {master x y} {
  global free
  set best {}
  set best_distance 1e9
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no free $master left"
  }
  return [list $best $best_distance]
}

proc take_spare {master x y} {
  global free
  set found [nearest_spare $master $x $y]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] [lindex $found 0]]
  return $found
}

# Move a spare's input from its tie to a net
proc join_input {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $net
  lappend touched $tie
}

# Take the median of the cells' centres
# It is the point of least Manhattan wire to them, so a spare lands by the cut's cells and the
# force net, which every bit of a lane shares, runs to it from its register.
proc median_point {points} {
  set result {}
  foreach axis {0 1} {
    set values [lsort -real [lmap point $points {lindex $point $axis}]]
    set count [llength $values]
    if {$count % 2} {
      lappend result [lindex $values [expr {$count / 2}]]
    } else {
      lappend result [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
    }
  }
  return $result
}

proc farthest {inst points} {
  lassign [centre $inst] sx sy
  set worst 0.0
  foreach point $points {
    set worst [expr {max($worst, abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy))}]
  }
  return $worst
}

# Build each bit's logic on spares
set used_report [open $reports/spares_used.tsv w]
puts $used_report "# lane\tbit\tspare\tmaster\tx_um\ty_um\tcut_cells_um\tforce_register_um\treach_um\tinputs\toutput"
set touched {}
set new_nets {}
set used {}
foreach cut $cuts {
  lassign $cut lane bit part cut_name forced force_name load_specs
  set cut_net [find_net $cut_name]
  set force_net [find_net $force_name]
  set loads [lmap spec [split $load_specs " "] {find_iterm $spec}]
  set cut_points [list [centre [net_driver $cut_net]]]
  foreach iterm $loads {
    lappend cut_points [centre [$iterm getInst]]
  }
  set force_point [centre [net_driver $force_net]]
  set points [concat $cut_points [list $force_point]]
  set new_net [odb::dbNet_create $block fix_k4_${lane}_${bit}_${part}]
  $new_net setSigType SIGNAL
  lappend touched $cut_net $force_net $new_net
  lappend new_nets $new_net

  # Gates of the bit, each with the cells that it joins
  # A forced 1 is a NOR2 of the cut and the force, then an inverter. A forced 0 is a multiplexer
  # whose A1 keeps its tie, or an inverter of the cut, then a NOR2 with the force, where no
  # multiplexer is free within the spare reach.
  lassign [median_point $points] x y
  if {!$forced && [lindex [nearest_spare sg13g2_mux2_1 $x $y] 1] <= $spare_reach} {
    lassign [take_spare sg13g2_mux2_1 $x $y] gate distance
    $gate setDoNotTouch 0
    join_input $gate S $force_net
    join_input $gate A0 $cut_net
    [$gate findITerm X] connect $new_net
    set steps [list [list $gate $distance "S=$force_name A0=$cut_name A1=tie" [$new_net getName]]]
  } else {
    set steps {}
    set first_input $cut_net
    if {!$forced} {
      set inverted_net [odb::dbNet_create $block fix_k4_${lane}_${bit}_${part}_i]
      $inverted_net setSigType SIGNAL
      lappend touched $inverted_net
      lappend new_nets $inverted_net
      lassign [take_spare sg13g2_inv_1 $x $y] inverter distance
      $inverter setDoNotTouch 0
      join_input $inverter A $cut_net
      [$inverter findITerm Y] connect $inverted_net
      lappend steps [list $inverter $distance "A=$cut_name" [$inverted_net getName]]
      set first_input $inverted_net
    }
    lassign [take_spare sg13g2_nor2_1 $x $y] gate distance
    $gate setDoNotTouch 0
    join_input $gate A $first_input
    join_input $gate B $force_net
    if {$forced} {
      set inner_net [odb::dbNet_create $block fix_k4_${lane}_${bit}_${part}_n]
      $inner_net setSigType SIGNAL
      lappend touched $inner_net
      lappend new_nets $inner_net
      lappend steps [list $gate $distance "A=[$first_input getName] B=$force_name" [$inner_net getName]]
      [$gate findITerm Y] connect $inner_net
      set inverter_points [list [centre $gate]]
      foreach iterm $loads {
        lappend inverter_points [centre [$iterm getInst]]
      }
      lassign [median_point $inverter_points] x y
      lassign [take_spare sg13g2_inv_1 $x $y] inverter distance
      $inverter setDoNotTouch 0
      join_input $inverter A $inner_net
      [$inverter findITerm Y] connect $new_net
      lappend steps [list $inverter $distance "A=[$inner_net getName]" [$new_net getName]]
    } else {
      lappend steps [list $gate $distance "A=[$first_input getName] B=$force_name" [$new_net getName]]
      [$gate findITerm Y] connect $new_net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }

  # Report each spare against the reach
  # The reach holds between a spare and the cells of the cut it serves. The force register is a
  # lane's one source for all its bits and may lie farther.
  foreach step $steps {
    lassign $step inst distance inputs output
    $inst setDoNotTouch 1
    lappend used [$inst getName]
    lassign [centre $inst] sx sy
    set cut_reach [farthest $inst $cut_points]
    set force_reach [farthest $inst [list $force_point]]
    puts [format "patch: lane %d bit %d on %s at (%.1f, %.1f), %.1f um from the cut's cells, %.1f um from the force register" \
      $lane $bit [$inst getName] $sx $sy $cut_reach $force_reach]
    puts $used_report [format "%d\t%d\t%s\t%s\t%.2f\t%.2f\t%.1f\t%.1f\t%.0f\t%s\t%s" $lane $bit [$inst getName] \
      [[$inst getMaster] getName] $sx $sy $cut_reach $force_reach $spare_reach $inputs $output]
    if {$cut_reach > $spare_reach} {
      puts "patch: [$inst getName] is beyond the spare reach of $spare_reach um from the cut's cells"
    }
  }
}
close $used_report
set channel [open $fix_dir/spares_used.txt w]
puts $channel [join $used "\n"]
close $channel

# Clear the wires of every touched net
# The router joins them again. Tie nets that kept some spares are routed anew with the rest.
set touched [lsort -unique $touched]
set changed [open $fix_dir/changed_nets.txt w]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "patch: net [$net getName] is left with one pin"
  }
  puts $changed [$net getName]
}
close $changed
puts "patch: [llength $touched] nets to route, [llength $new_nets] of them new"

# List what must stay untouched, which a DEF does not carry
set channel [open $fix_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel

write_db $fix_dir/patched.odb
write_layout_def $fix_dir/patched.def
