# Fast grade, round 1: later clock at the J2 read registers

source [file join [file dirname [info script]] fast_session.tcl]

# Targets of the round
# A read register gets a delay below its leaf buffer when its setup slack at the slow corner is
# under the target, and only while the paths that it launches keep the delay and a margin. The
# scan-input hold target is 50 ps over the hold uncertainty's own, because the round's estimate
# of it was seen up to 57 ps high against the sign-off. The setup target is 0.20 ns because the
# round sizes its delays before the new nets are routed, and on the layout of release 2.0 the
# routed nets then took up to 0.15 ns of what the session had seen.
set setup_target 0.20
set hold_target 0.10
set launch_margin 1.0
set sinks_per_delay 3

# Room under the port-register skew bar
# With scan_en free in the functional mode every scan register is on a port path, and sign-off
# holds each to 500 ps of the mean clock arrival. A delayed register keeps 30 ps of that. Both are
# taken midway between early and late arrival, and the clock path is derated by 5% either way, so
# the late arrival at the slow corner may reach 1.05 times the mean plus the room.
set skew_room 0.47
set late_ratio 1.05

# Delays below a leaf, shortest first
# Each is a chain of cells, with its delay at the slow corner's late and the fast corner's early
# arrival, as the sign-off measured the single cells after the first try of this round (r18).
# The buffer after sd2 and the pair of sd1 trim the step between sd2 and sd3, which the skew cap
# of registers on an early leaf can leave no room for.
set delay_options {
  {sg13g2_dlygate4sd1_1} {0.25 0.09}
  {sg13g2_dlygate4sd2_1} {0.32 0.13}
  {sg13g2_dlygate4sd2_1 sg13g2_buf_1} {0.42 0.17}
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1} {0.50 0.18}
  {sg13g2_dlygate4sd3_1} {0.61 0.26}
}
set hold_cells_by_size {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set delay_estimates {
  sg13g2_dlygate4sd1_1 {0.25 0.09}
  sg13g2_dlygate4sd2_1 {0.32 0.13}
  sg13g2_dlygate4sd3_1 {0.61 0.26}
}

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

# Sort the endpoints under the target
# Only a register that captures a macro's read is taken. Any other endpoint is listed as left.
set selected {}
set left {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
  -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  set start_inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
  set end_inst [$block findInst [get_full_name [get_cells -of_objects $end_pin]]]
  if {$start_inst eq "NULL" || $end_inst eq "NULL" || ![[$start_inst getMaster] isBlock] \
    || [[$end_inst getMaster] isBlock] || [get_property $end_pin lib_pin_name] ne "D"} {
    lappend left [format "%.3f %s" $slack $end_name]
    continue
  }
  set clock_pin [get_pins [$end_inst getName]/CLK]
  set launch_slack [get_property $clock_pin slack_max]
  if {$launch_slack < [lindex [lindex $delay_options end] 0] + $launch_margin} {
    lappend left [format "%.3f %s (launches a path with %.3f ns)" $slack $end_name $launch_slack]
    continue
  }
  dict set selected [$end_inst getName] $slack
}
puts "$round: [dict size $selected] read registers under $setup_target ns, [llength $left] other endpoints left"
set channel [open $reports/${round}_left.txt w]
puts $channel [join $left "\n"]
close $channel

# Remember the clock arrival of each register
# The hold cells below need the added delay at the slow corner's late and the fast corner's
# early arrival.
proc clock_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins $name/CLK]
    dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}
set start_cells [snapshot]
set registers [dict keys $selected]
set arrivals_before [clock_arrivals $registers]

# Group the registers by leaf net
set leaves {}
foreach name $registers {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  dict lappend leaves [$net getName] $name
}
puts "$round: [dict size $leaves] leaf nets hold the selected registers"

# Put a delay below the leaf for each few registers
# Each delay stands at the median of its registers and drives them alone. Its first option is the
# shortest that covers the group's shortfall and stays under the skew cap of every register.
set mean_arrival [mean_clock_arrival clk_core slow]
set late_cap [expr {$late_ratio * ($mean_arrival + $skew_room)}]
puts [format "%s: mean clk_core arrival %.3f ns at the slow corner, late arrival cap %.3f ns" $round \
  $mean_arrival $late_cap]
remove_fillers
global_route -start_incremental
set delays {}
set index 0
proc option_delay {option} {
  global delay_options
  lindex [lindex $delay_options [expr {2 * $option + 1}]] 0
}
proc option_cells {option} {
  global delay_options
  lindex $delay_options [expr {2 * $option}]
}
set option_count [expr {[llength $delay_options] / 2}]
dict for {leaf names} [lsort -stride 2 -index 0 $leaves] {
  set placed {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend placed [list $name $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first $sinks_per_delay} {
    set group [lrange $placed $first [expr {$first + $sinks_per_delay - 1}]]
    set names [lmap entry $group {lindex $entry 0}]
    set worst [tcl::mathfunc::min {*}[lmap name $names {dict get $selected $name}]]
    set need [expr {$setup_target - $worst}]
    set cap [tcl::mathfunc::min {*}[lmap name $names {expr {$late_cap - [lindex [dict get $arrivals_before $name] 0]}}]]
    set option 0
    while {$option < $option_count - 1 && [option_delay $option] < $need \
      && [option_delay [expr {$option + 1}]] <= $cap} {
      incr option
    }
    set xs [lsort -integer [lmap entry $group {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $group {lindex $entry 2}]]
    set middle [expr {[llength $group] / 2}]
    set location [list [expr {[lindex $xs $middle] / 1000.0}] [expr {[lindex $ys $middle] / 1000.0}]]
    set pins [get_pins [lmap name $names {string cat $name /CLK}]]
    set cells {}
    foreach master [option_cells $option] {
      if {[llength $cells] == 0} {
        set cell [insert_buffer -buffer_cell $master -load_pins $pins -location $location \
          -buffer_name fast_clock_delay_$index -net_name fast_clock_delay_$index]
      } else {
        set cell [insert_buffer -buffer_cell $master -load_pins $pins -location $location \
          -buffer_name fast_clock_trim_$index -net_name fast_clock_trim_$index]
      }
      set inst [$block findInst [get_full_name $cell]]
      [[$inst findITerm X] getNet] setSigType CLOCK
      lappend cells [$inst getName]
    }
    dict set delays $index [list $option $cells $names $cap $location]
    incr index
  }
}
puts "$round: [dict size $delays] delays inserted below leaf buffers"

# Size each delay by the session's timing
# A group still under the target takes the next option while its registers' late arrival stays
# under the skew cap.
for {set pass 0} {$pass < 3} {incr pass} {
  set changed_count 0
  dict for {index entry} $delays {
    lassign $entry option cells names cap location
    set worst [tcl::mathfunc::min {*}[lmap register $names {get_property [get_pins $register/D] slack_max}]]
    if {$worst >= $setup_target || $option >= $option_count - 1} {
      continue
    }
    set next [expr {$option + 1}]
    set room [tcl::mathfunc::min {*}[lmap register $names {expr {$late_cap - \
      [get_property [get_pins $register/CLK] arrival_max_rise]}}]]
    if {[option_delay $next] - [option_delay $option] > $room} {
      continue
    }
    set pins [get_pins [lmap name $names {string cat $name /CLK}]]
    if {[llength $cells] > 1} {
      remove_buffers [lrange $cells 1 end]
    }
    set cells [lrange $cells 0 0]
    set masters [option_cells $next]
    replace_cell [lindex $cells 0] [lindex $masters 0]
    foreach master [lrange $masters 1 end] {
      set cell [insert_buffer -buffer_cell $master -load_pins $pins -location $location \
        -buffer_name fast_clock_trim_${index}_$pass -net_name fast_clock_trim_${index}_$pass]
      set inst [$block findInst [get_full_name $cell]]
      [[$inst findITerm X] getNet] setSigType CLOCK
      lappend cells [$inst getName]
    }
    dict set delays $index [list $next $cells $names $cap $location]
    incr changed_count
  }
  puts "$round: sizing pass $pass lengthened $changed_count delays"
  if {$changed_count == 0} {
    break
  }
}

# Keep the scan shift's hold at the delayed registers
# In shift mode each delayed register captures its scan input later by the delay. The sign-off's
# hold slack at that input in the shift mode, less the added clock delay and plus any delay at the
# chain's previous register, gives what a hold cell before the input must add at each corner.
set arrivals_after [clock_arrivals $registers]
set shift_holds {}
foreach corner [dict keys $signoff_corners] {
  dict set shift_holds $corner [signoff_hold_slacks shift $corner]
}
set derate_ratio [expr {1.05 / 0.95}]
set hold_cells {}
set hold_report {}
foreach name $registers {
  lassign [dict get $arrivals_before $name] slow_before fast_before
  lassign [dict get $arrivals_after $name] slow_after fast_after
  set capture_slow [expr {$slow_after - $slow_before}]
  set capture_fast [expr {($fast_after - $fast_before) * $derate_ratio}]
  set scan_pin [[$block findInst $name] findITerm SCD]
  set scan_net [$scan_pin getNet]
  set driver [$scan_net getFirstOutput]
  set launch_slow 0.0
  set launch_fast 0.0
  if {$driver ne "NULL" && [dict exists $arrivals_before [[$driver getInst] getName]]} {
    set previous [[$driver getInst] getName]
    lassign [dict get $arrivals_before $previous] previous_slow previous_fast
    lassign [dict get $arrivals_after $previous] previous_slow_after previous_fast_after
    set launch_slow [expr {($previous_slow_after - $previous_slow) / $derate_ratio}]
    set launch_fast [expr {$previous_fast_after - $previous_fast}]
  }
  set needs {}
  foreach {corner capture launch} [list slow $capture_slow $launch_slow fast $capture_fast $launch_fast] {
    set slacks [dict get $shift_holds $corner]

    # Look the pin up without the database's escapes, as the sign-off's tables write it
    set scan_name [string map {\\ {}} $name]/SCD
    if {![dict exists $slacks $scan_name]} {
      error "$round: no shift hold slack at $scan_name in the sign-off's $corner table"
    }
    lappend needs [expr {$hold_target - ([dict get $slacks $scan_name] - $capture + $launch)}]
  }
  lassign $needs need_slow need_fast
  lappend hold_report [format "%s: clock delay %.3f/%.3f ns, hold cell needs %.3f/%.3f ns" \
    $name $capture_slow $capture_fast $need_slow $need_fast]
  if {$need_slow <= 0 && $need_fast <= 0} {
    continue
  }
  set master ""
  foreach cell $hold_cells_by_size {
    lassign [dict get $delay_estimates $cell] cell_slow cell_fast
    if {$cell_slow * 0.95 / 1.05 >= $need_slow && $cell_fast >= $need_fast} {
      set master $cell
      break
    }
  }
  if {$master eq ""} {
    error "$round: no delay cell covers the shift hold at $name/SCD ($need_slow/$need_fast ns)"
  }
  lassign [[$block findInst $name] getLocation] x y
  set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $name/SCD] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name fast_scan_hold_[llength $hold_cells] -net_name fast_scan_hold_[llength $hold_cells]]
  lappend hold_cells [get_full_name $cell]
}
set channel [open $reports/${round}_scan_hold.txt w]
puts $channel [join $hold_report "\n"]
close $channel
puts "$round: [llength $hold_cells] hold cells before scan inputs"

# Legalize and route the changed nets
set changed [legalize_changed $start_cells]
reroute $changed {}

# Record the round
write_changes $start_cells
set channel [open $reports/${round}_delays.txt w]
dict for {index entry} $delays {
  lassign $entry option cells names cap location
  set masters [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]
  puts $channel [format "%s %s cap %.3f at %s: %s" [join $cells +] [join $masters +] $cap $location [join $names " "]]
}
close $channel
time_corners after
write_round
