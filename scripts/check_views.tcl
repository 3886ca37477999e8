# Views against the block's sign-off

set corner $::env(VIEW_CORNER)
set side $::env(CHECK_SIDE)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(CHECK_WORK)
set tolerance 0.020
set signoff_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set timing_dir $::env(SIGNOFF_DIR)/timing/func/$signoff_corner
set block_table $work_dir/block_$corner.tsv
set report $views_dir/check_views_$corner.txt
file mkdir $work_dir
file delete $report

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} { error "missing or empty $file" }
}

# Worst setup and hold slack through every data port, in ns
proc port_slacks {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clocks [get_full_name $pin] }
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output} || $name in $clocks} continue
    dict set found $name [list [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}

# Worst slack of each port against each clock, in ns
# A port's own arcs are timed against the clock of its input or output delay. Its arcs into the
# other clock are crossing bounds (set_max_delay), which a timing model cannot carry.
proc clock_slacks {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clocks [get_full_name $pin] }
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clocks} continue
    foreach clock [all_clocks] {
      set figures {}
      set kind own
      foreach delay {max min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        set worst 1e30
        foreach path $paths {
          set launch [get_property $path startpoint_clock]
          set capture [get_property $path endpoint_clock]
          if {$launch eq "" || $capture eq ""} continue
          set kind [expr {[get_name $launch] eq [get_name $capture] ? "own" : "crossing"}]
          set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend figures $worst
      }
      if {[lindex $figures 0] < 1e20 || [lindex $figures 1] < 1e20} {
        dict lappend found $name [list [get_name $clock] $kind {*}$figures]
      }
    }
  }
  return $found
}

# Read the sign-off's session inputs for this corner
need $timing_dir/sta.tcl
need $timing_dir/sta.tsv
need $timing_dir/effective.sdc
namespace eval ::so {}
foreach line [split [exec cat $timing_dir/sta.tcl] \n] {
  if {[regexp {^set ::so::(odb|libs|spef) } $line]} { eval $line }
}
foreach file [concat $::so::odb $::so::libs $::so::spef] { need $file }

if {$side eq "block"} {
  # Time the flat block as the sign-off does
  # The sign-off writes its effective SDC in fF without a set_units line.
  puts "check_views: $corner: timing the block as $timing_dir/sta.tcl"
  file delete $block_table
  suppress_message STA 1212
  foreach lib $::so::libs { read_liberty $lib }
  read_db $::so::odb
  set_cmd_units -time ns -capacitance fF
  read_sdc $timing_dir/effective.sdc
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::so::spef
  set worst [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]

  # Collect the sign-off's own figures
  set signoff_worst {}
  set reference_mean {}
  set signoff_ends {}
  foreach line [split [exec cat $timing_dir/sta.tsv] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst { dict set signoff_worst [lindex $fields 1] [lindex $fields 2] }
      reference { dict set reference_mean [lindex $fields 2] [lindex $fields 3] }
      slack {
        lassign $fields - delay role top slack end start
        foreach pin [list $end $start] {
          set key [list $delay $pin]
          if {![dict exists $signoff_ends $key] || $slack < [dict get $signoff_ends $key]} { dict set signoff_ends $key $slack }
        }
      }
    }
  }
  if {![dict exists $signoff_worst max] || ![dict size $signoff_ends]} { error "no worst slack or slack rows in $timing_dir/sta.tsv" }
  if {abs($worst - [dict get $signoff_worst max]) > 0.001} {
    error "block worst setup slack $worst ns differs from the sign-off's [dict get $signoff_worst max] ns"
  }

  # Write the early and late clock arrival at each reference pin
  set lines {}
  foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [exec cat $timing_dir/effective.sdc]]] {
    regexp {\{([^\}]+)\}} $name -> name
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![dict exists $reference_mean $name] || abs(($early + $late) / 2 - [dict get $reference_mean $name]) > 0.001} {
      error "reference pin $name: mean arrival [expr {($early + $late) / 2}] ns is not the sign-off's"
    }
    lappend lines [join [list reference $name $early $late] \t]
  }

  # Write the port slacks, checked against the sign-off's own rows
  dict for {name figures} [port_slacks] {
    lassign $figures direction setup hold
    foreach delay {max min} slack [list $setup $hold] {
      if {![dict exists $signoff_ends [list $delay $name]]} continue
      set listed [dict get $signoff_ends [list $delay $name]]
      set off [expr {$direction eq "output" ? abs($slack - $listed) : $slack - $listed}]
      if {$off > 0.001} { error "$name: block $delay slack $slack ns disagrees with the sign-off's $listed ns" }
    }
  }
  dict for {name arcs} [clock_slacks] {
    foreach arc $arcs {
      lappend lines [join [concat arc $name $arc] \t]
    }
  }
  set table [open $block_table w]
  puts $table [join $lines \n]
  close $table
  puts "check_views: $corner: block worst setup $worst ns, [llength $lines] lines in $block_table"
  exit 0
}

# Load the view of this corner
set view_lib $views_dir/tpoh_$corner.lib
need $view_lib
need $block_table
puts "check_views: $corner: timing $view_lib in a wrapper"
read_liberty [lsearch -inline -glob $::so::libs */sg13g2_stdcell_*]
read_liberty $view_lib

# Write the one-instance wrapper
set names {}
set declarations {}
set connections {}
set ports [[get_lib_cells */tpoh] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} continue
  set name [get_full_name $port]
  set range [expr {[regexp {\[\d+:\d+\]$} [$port bus_name] range] ? "$range " : ""}]
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper $work_dir/wrapper_$corner.v
set file [open $wrapper w]
puts $file "module tpoh_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  tpoh block ([join $connections {, }]);"
puts $file endmodule
close $file
read_verilog $wrapper
link_design tpoh_wrapper

# Translate the budgets to the wrapper's clock ports
set arrival {}
foreach line [split [exec cat $block_table] \n] {
  if {[lindex $line 0] eq "reference"} { dict set arrival [lindex $line 1] [list min [lindex $line 2] max [lindex $line 3]] }
}
set budgets $work_dir/wrapper_$corner.sdc
set file [open $budgets w]
foreach line [split [exec cat $timing_dir/effective.sdc] \n] {
  # Move each budget from the reference pin's late (max) or early (min) clock arrival to the wrapper's clock edge.
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind delay options pin target]} {
    set limit [regexp -inline -- {-(min|max)} $options]
    if {[llength $limit] != 2 || ![dict exists $arrival $pin]} { error "cannot translate: $line" }
    set shift [dict get $arrival $pin [lindex $limit 1]]
    puts $file "$command [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}] $options $target"
  } elseif {[string match current_design* $line]} {
    continue
  } elseif {[regexp {reference_pin|get_pins|get_cells|get_nets} $line]} {
    error "cannot translate to the wrapper: $line"
  } else {
    puts $file $line
  }
}
close $file
set_cmd_units -time ns -capacitance fF
read_sdc $budgets

# Time the wrapper as the block
# The view's delay arcs hold delays without the derate, and its setup and hold arcs hold derated ones,
# so the block's derate must reach the view's arcs as it reaches the driving cells.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max
set view_arcs [clock_slacks]

# Compare the arcs of each port and clock
# Only a port's own arcs are compared. Crossing bounds are listed with the block's slack, since the
# block's own sign-off times them and the chip top cannot.
set block_arcs {}
foreach line [split [exec cat $block_table] \n] {
  if {[lindex $line 0] eq "arc"} { dict lappend block_arcs [lindex $line 1] [lrange $line 2 end] }
}
set failures {}
set rows {}
set left_out {}
set largest 0.0
set largest_port ""
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $block_arcs] [dict keys $view_arcs]]]] {
  foreach from {block view} {
    if {![dict exists [set ${from}_arcs] $name]} { lappend failures "$name: no arc in the $from" }
  }
  if {![dict exists $block_arcs $name] || ![dict exists $view_arcs $name]} continue
  set arcs {}
  foreach from {block view} {
    foreach arc [dict get [set ${from}_arcs] $name] {
      lassign $arc clock kind setup hold
      dict set arcs $clock $from [list $kind $setup $hold]
    }
  }
  dict for {clock sides} $arcs {
    if {[dict exists $sides block] && [lindex [dict get $sides block] 0] eq "crossing"} {
      lassign [dict get $sides block] kind setup hold
      set figures [lmap slack [list $setup $hold] { if {$slack > 1e20} { string cat "not timed" } else { format "%.3f ns" $slack } }]
      lappend left_out [format "%s into %s, block setup slack %s, hold slack %s" $name $clock {*}$figures]
      continue
    }
    if {[dict exists $sides view] && [lindex [dict get $sides view] 0] eq "crossing"} {
      lappend failures "$name: the view has an arc into $clock that the block does not"
      continue
    }
    set row [list $name $clock]
    foreach index {1 2} check {setup hold} {
      set block [expr {[dict exists $sides block] ? [lindex [dict get $sides block] $index] : 1e30}]
      set view [expr {[dict exists $sides view] ? [lindex [dict get $sides view] $index] : 1e30}]
      if {$block > 1e20 && $view > 1e20} {
        lappend row - - -
        continue
      }
      if {$block > 1e20 || $view > 1e20} {
        lappend failures "$name: no $check arc against $clock in the [expr {$block > 1e20 ? "block" : "view"}]"
        lappend row - - -
        continue
      }
      set difference [expr {$view - $block}]
      if {abs($difference) > abs($largest)} { set largest $difference; set largest_port "$name $check" }
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s: %s slack of the view %.3f ns, of the block %.3f ns, differs by %+.3f ns" $name $check $view $block $difference]
      }
      lappend row [format %.3f $block] [format %.3f $view] [format %+.3f $difference]
    }
    lappend rows $row
  }
}
if {![llength $rows]} { lappend failures "no port compared" }

# Write the table, then print the findings
set file [open $report w]
set format "%-16s %-8s %9s %9s %8s %9s %9s %8s"
puts $file [format $format port clock "setup blk" view diff "hold blk" view diff]
foreach row $rows { puts $file [format $format {*}$row] }
set findings [lmap failure $failures { string cat "FAIL $corner " $failure }]
foreach arc $left_out {
  lappend findings "left out at $corner, a crossing bound that no timing model carries: $arc"
}
lappend findings [format "largest difference %+.3f ns (%s), tolerance %.3f ns" $largest $largest_port $tolerance]
lappend findings "check_views: $corner: [llength $rows] arcs compared, [llength $left_out] crossing bounds left out, [llength $failures] failures, table in $report"
foreach channel [list stdout $file] { puts $channel [join $findings \n] }
close $file
exit [expr {[llength $failures] > 0}]
