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
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules

# Worst slack through each used spare
# Setup at the slow corner, hold at both.
set used {}
set channel [open $fix_dir/spares_used.txt]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    lappend used [$block findInst $name]
  }
}
close $channel
set summary [open $reports/fix_timing_$period.tsv w]
puts $summary "# period_ns\tcorner\tcheck\tspare\toutput\tworst_slack_ns\tendpoint"
foreach {corner delay check} {slow max setup slow min hold fast min hold} {
  foreach inst $used {
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    set paths [find_timing_paths -through [get_pins $output] -path_delay $delay -scenes $corner]
    if {[llength $paths] == 0} {
      error "timing: no path through $output"
    }
    set path [lindex $paths 0]
    puts $summary [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $period $corner $check [$inst getName] $output \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
tee -file $reports/fix_paths_$period.rpt -quiet [list report_checks -through [get_pins -of_objects \
  [get_cells [lmap inst $used {$inst getName}]] -filter "direction == output"] -path_delay max -scenes slow \
  -format full_clock_expanded -fields {capacitance slew} -digits 3]
puts [read [set file [open $reports/fix_timing_$period.tsv]]][close $file]
