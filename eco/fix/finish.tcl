# K4 code fix, database, netlist and timing through the patch

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set fix_dir $::env(FIX_DIR)
set reports $fix_dir/reports
read_corner_views

# Read the fixed layout
# dont_touch is not carried by a DEF, so it is set again from the patched database's list.
read_def $fix_dir/final.def
set block [ord::get_db_block]
set channel [open $fix_dir/dont_touch.txt]
set kept 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "finish: no $kind $name to keep untouched"
  }
  $object setDoNotTouch 1
  incr kept
}
close $channel
puts "finish: $kept instances and nets kept untouched"
set channel [open $fix_dir/changed_nets.txt]
set changed [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "finish: no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "finish: net $name has no wire after reading the fix's routes"
  }
}
puts "finish: routes of [llength $changed] touched nets read"

# Check the fixed layout
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/antennas_final.rpt]
puts "finish: $antenna_count antenna violations"
if {$antenna_count > 0} {
  error "finish: the fix's wires break antenna rules"
}

write_db $fix_dir/final.odb
write_verilog -remove_cells $fill_cells $fix_dir/final.v
puts "finish: written $fix_dir/final.odb and final.v"
