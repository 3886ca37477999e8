# Tpoh timing at another clk_core period

source [file join [file dirname [info script]] settings.tcl]
read_corner_views
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef
set period [get_property [get_clocks clk_core] period]
set reports $flow_dir/reports

# Count the failing endpoints at the slow corner
tee -variable setup -quiet {report_worst_slack -max -digits 3}
tee -variable hold -quiet {report_worst_slack -min -digits 3}
set failing [sta::endpoint_violation_count max]
set file $reports/period_[format %.3f $period].txt
set channel [open $file w]
puts $channel "clk_core period $period ns"
puts $channel [string trim $setup]
puts $channel [string trim $hold]
puts $channel "setup endpoints failing: $failing"
close $channel

# Keep the worst paths for reading
tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
puts [read [set channel [open $file]]][close $channel]
