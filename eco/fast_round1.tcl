# Fast grade, round 1: later clock at the J2 read registers

source [file join [file dirname [info script]] fast_session.tcl]

# Targets of the round
# A read register gets a delay cell below its leaf buffer when its setup slack at the slow corner
# is under the target, and only while the paths that it launches keep the delay and a margin.
set setup_target 0.10
set hold_target 0.05
set launch_margin 1.0
set sinks_per_delay 3
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Delay of each delay cell at a light load
# Slow late and fast early, from the cells' tables at about 50 ps in and 10 fF out, with 5% OCV.
# They choose a first size and the hold cells; the session's timing then sizes each clock delay.
set delay_estimates {
  sg13g2_dlygate4sd1_1 {0.30 0.09}
  sg13g2_dlygate4sd2_1 {0.38 0.13}
  sg13g2_dlygate4sd3_1 {0.66 0.26}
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
  if {$launch_slack < [lindex [dict get $delay_estimates sg13g2_dlygate4sd3_1] 0] + $launch_margin} {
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

# Put a delay cell below the leaf for each few registers
# Each delay cell stands at the median of its registers and drives them alone. Its size starts
# from the worst slack of its group.
remove_fillers
global_route -start_incremental
set delays {}
set index 0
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
    set master [lindex $delay_cells end]
    foreach cell $delay_cells {
      if {[lindex [dict get $delay_estimates $cell] 0] >= $need} {
        set master $cell
        break
      }
    }
    set xs [lsort -integer [lmap entry $group {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $group {lindex $entry 2}]]
    set middle [expr {[llength $group] / 2}]
    set location [list [expr {[lindex $xs $middle] / 1000.0}] [expr {[lindex $ys $middle] / 1000.0}]]
    set pins [get_pins [lmap name $names {string cat $name /CLK}]]
    set cell [insert_buffer -buffer_cell $master -load_pins $pins -location $location \
      -buffer_name fast_clock_delay_$index -net_name fast_clock_delay_$index]
    set inst [$block findInst [get_full_name $cell]]
    set out_net [[$inst findITerm X] getNet]
    $out_net setSigType CLOCK
    dict set delays [$inst getName] $names
    incr index
  }
}
puts "$round: [dict size $delays] delay cells inserted below leaf buffers"

# Size each delay cell by the session's timing
# A group still under the target takes the next larger cell, up to the largest.
for {set pass 0} {$pass < 2} {incr pass} {
  set resized 0
  dict for {name names} $delays {
    set worst [tcl::mathfunc::min {*}[lmap register $names {get_property [get_pins $register/D] slack_max}]]
    if {$worst >= $setup_target} {
      continue
    }
    set inst [$block findInst $name]
    set position [lsearch -exact $delay_cells [[$inst getMaster] getName]]
    if {$position < [llength $delay_cells] - 1} {
      replace_cell $name [lindex $delay_cells $position+1]
      incr resized
    }
  }
  puts "$round: sizing pass $pass enlarged $resized delay cells"
  if {$resized == 0} {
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
  foreach cell $delay_cells {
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
dict for {name names} $delays {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.1f %.1f %s" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [join $names " "]]
}
close $channel
time_corners after
write_round
