# K4 code fix, timing through the patch

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set fix_dir $::env(FIX_DIR)
set reports $fix_dir/reports
set period $::env(CORE_PERIOD_NS)
read_corner_views
read_db $fix_dir/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
foreach extra $::env(FIX_EXTRA_SDC) {
  read_sdc $extra
}
set_propagated_clock [all_clocks]
puts "timing: clk_core at [get_property [get_clocks clk_core] period] ns"
extract_parasitics -for_timing -ext_model_file $rcx_rules

# Worst slack through each net that the fix touched
# Every path through a changed wire passes the net's driver, so this covers the other loads of
# the rerouted nets as well as the spares. Setup is timed at the slow corner, hold at both.
set channel [open $fix_dir/changed_nets.txt]
set names [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
close $channel
set summary [open $reports/fix_timing_$period.tsv w]
puts $summary "# period_ns\tcorner\tcheck\tnet\twire_um\tworst_slack_ns\tendpoint"
set worst {}
foreach name $names {
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    if {[string match *_low_* $name]} {
      continue
    }
    error "timing: no driver pin of $name"
  }
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / 1000.0}]
  foreach {corner delay check} {slow max setup slow min hold fast min hold} {
    set paths [find_timing_paths -through $driver -path_delay $delay -scenes $corner]
    if {[llength $paths] == 0} {
      puts $summary [format "%s\t%s\t%s\t%s\t%.1f\tunconstrained\t-" $period $corner $check $name $length]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $summary [format "%s\t%s\t%s\t%s\t%.1f\t%.3f\t%s" $period $corner $check $name $length $slack \
      [get_full_name [get_property $path endpoint]]]
    if {![dict exists $worst $corner,$check] || $slack < [dict get $worst $corner,$check]} {
      dict set worst $corner,$check $slack
    }
  }
}
close $summary
dict for {key slack} $worst {
  puts [format "timing: %s ns, %s, worst slack through the patch %.3f ns" $period [split $key ,] $slack]
}

# Report the worst setup path through the spares
set outputs {}
foreach name [split [read [set channel [open $fix_dir/spares_used.txt]]] "\n"] {
  if {$name ne ""} {
    lappend outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
}
close $channel
tee -file $reports/fix_paths_$period.rpt -quiet [list report_checks -through $outputs -path_delay max -scenes slow \
  -format full_clock_expanded -fields {capacitance slew} -digits 3]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/fix_electrical_$period.rpt
puts "timing: [file size $reports/fix_electrical_$period.rpt] bytes of slew, capacitance and fanout violations"
