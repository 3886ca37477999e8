# Worst paths of a sign-off run

set prefix worst_paths
proc fail {message} {
  puts "$::prefix: FAIL $message"
  exit 1
}

foreach name {SIGNOFF_DIR PATHS_ROLE PATHS_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set role $::env(PATHS_ROLE)
if {$role ni {slow fast}} { fail "PATHS_ROLE is $role, not slow or fast" }
set side [dict get {slow max fast min} $role]
set prefix "worst_paths $role"

# Pick the corner of this role
# Each corner's session script holds its settings as plain 'set ::so::NAME VALUE' lines, which a safe
# interpreter reads without running the rest.
proc settings {file} {
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper|facts|held_back) } $line]} { $reader eval $line }
  }
  close $handle
  foreach key {libs odb spef sdc vars root helper facts held_back} {
    if {[catch {$reader eval [list set ::so::$key]} value]} { fail "$file sets no $key" }
    dict set found $key $value
  }
  interp delete $reader
  return $found
}

set run {}
foreach file [lsort [glob -nocomplain $::env(SIGNOFF_DIR)/timing/func/*/sta.tcl]] {
  set found [settings $file]
  if {[dict exists [dict get $found vars] SIGNOFF_ROLE] && [dict get $found vars SIGNOFF_ROLE] eq $role} {
    if {[dict size $run]} { fail "two $role corners in $::env(SIGNOFF_DIR)/timing/func" }
    set run $found
    set corner [file tail [file dirname $file]]
  }
}
if {![dict size $run]} { fail "no $role corner in $::env(SIGNOFF_DIR)/timing/func" }
foreach file [concat [dict get $run libs] [dict get $run sdc] [lmap key {odb spef helper facts} { dict get $run $key }]] {
  if {![file readable [file join [dict get $run root] $file]]} { fail "missing $file" }
}
if {[llength [dict get $run held_back]]} { fail "the sign-off held back [dict get $run held_back], which this session does not" }
puts "$prefix: $corner, [llength [dict get $run libs]] libraries, SDC [dict get $run sdc], vars [dict get $run vars]"

# Read the design as the sign-off does
foreach library [dict get $run libs] { read_liberty $library }
read_db [dict get $run odb]

# Read a SPEF under its own divider
proc read_parasitics {file} {
  set handle [open $file]
  while {[gets $handle line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $handle
  if {![info exists divider]} { fail "$file has no DIVIDER line" }
  set_hierarchy_separator $divider
  read_spef $file
  set_hierarchy_separator /
}
read_parasitics [dict get $run spef]

# Constrain as the sign-off does
# The port budgets of the SDC count from the mean arrival of the routed clock tree, which the helper
# measures only when told that the tree is built.
source [dict get $run helper]
set ::clock_tree_built 1
dict for {name value} [dict get $run vars] {
  set ::$name $value
  set ::env($name) $value
}
set work [pwd]
cd [dict get $run root]
foreach file [dict get $run sdc] { source $file }
cd $work
set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again after the SDC
# The SDC's arrival query fixed each net's reduced model before set_load, and the sign-off reads the
# SPEF a second time to bring the loads in.
read_parasitics [dict get $run spef]

# Compare the worst slacks with the sign-off's own
set handle [open [dict get $run facts]]
set facts [read $handle]
close $handle
foreach check {max min} {
  if {![regexp -line "^worst\t$check\t(\\S+)$" $facts -> expected]} { fail "no worst $check slack in [dict get $run facts]" }
  set measured [worst_slack -$check]
  puts [format "$prefix: worst %s slack %.3f ns, sign-off %.3f ns" $check $measured $expected]
  if {abs($measured - $expected) > 0.001} { fail "this session does not reproduce the sign-off's $check slack" }
  set worst($check) $measured
}

# Query the groups
proc cells_of {master} {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $cells]} { fail "no instance of $master" }
  return $cells
}
set j2 [cells_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set j1 [cells_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set vt [cells_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set macros [concat $j2 $j1 $vt]
set queue_compare [list -from [get_cells g_lane*.u_lane.u_queue.g_entry*.addr_q*] \
  -to [get_pins {g_lane*.u_lane.u_queue.*/D g_lane*.u_lane.u_queue.*/GATE}]]
set core_registers [all_registers -clock clk_core]
set rx_registers [all_registers -clock clk_rx]

# List the queries of each group
# A group counts the worst path of its queries. The crossings have no hold check (set_false_path
# -hold), so only those groups may find no hold path.
set groups [list \
  "J2 trace read" 1 [list [list -from $j2 -through [get_pins -of_objects $j2 -filter "lib_pin_name =~ A_DOUT*"]]] \
  "J1 trace read" 1 [list [list -from $j1 -through [get_pins -of_objects $j1 -filter "lib_pin_name =~ A_DOUT*"]]] \
  "VT context read" 1 [list [list -from $vt -through [get_pins -of_objects $vt -filter "lib_pin_name =~ A_DOUT*"]]] \
  "STS-48c fold" 1 [list [list -to [get_pins u_fold.stage*/D]]] \
  "Merge-queue compare" 1 [list $queue_compare] \
  "Payload input" 1 [list [list -from [get_ports -filter "direction == input" {pay_in_* pay_out_ready}]]] \
  "Payload output" 1 [list [list -to [get_ports -filter "direction == output" {pay_out_* pay_in_ready}]]] \
  "Receive link input" 1 [list [list -from [get_ports -filter "direction == input" {rx_data* rx_valid ret_ready}]]] \
  "Return link output" 1 [list [list -to [get_ports -filter "direction == output" {ret_data* ret_valid rx_ready}]]] \
  "Crossing bound" 0 [list [list -from $core_registers -to $rx_registers] [list -from $rx_registers -to $core_registers]] \
  "Port crossing bound" 0 [list [list -from [get_ports {rst_core_n scan_en scan_mode}] -to $rx_registers] \
    [list -from [get_ports rst_rx_n] -to $core_registers]] \
  "All paths" 1 [list {}]]
if {$side eq "min"} {
  lappend groups "Into an SRAM input" 1 [list [list -to [get_pins -of_objects $macros -filter "direction == input && lib_pin_name !~ *CLK"]]]
}

# Describe a path
# The data path runs from the launching clock pin, or the input port, to the end pin. A step within
# one instance is a cell delay and a step between two instances a net delay. An SRAM is placed by
# the pin on the path, because its origin lies hundreds of microns from its pins.
proc location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set instance [sta::sta_to_db_inst [$pin instance]]
  if {[[$instance getMaster] isBlock]} { return [lrange [[$instance findITerm [get_property $pin lib_pin_name]] getAvgXY] 1 2] }
  return [$instance getLocation]
}

proc describe {end side} {
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  set stop [[lindex $points end] pin]
  set cell 0.0
  set launch 0.0
  if {![$start is_top_level_port]} {
    set pins [[$end path] pins]
    set at [lsearch -exact $pins $start]
    if {$at < 0} { fail "[get_full_name $start] is not on its own path" }
    set clock_pin [lindex $pins $at+1]
    set arc [lindex [[lindex [get_timing_edges -from $clock_pin -to $start] 0] timing_arcs] 0]
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] [$arc from_edge_name] $side]
    set launch [expr {[[lindex $points 0] arrival] - [$clock_path arrival]}]
    if {$launch <= 0} { fail "no launching clock edge found at [get_full_name $clock_pin]" }
    set cell $launch
  }
  set net 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set step [expr {[$to arrival] - [$from arrival]}]
    if {![[$from pin] is_top_level_port] && ![[$to pin] is_top_level_port] && [[$from pin] instance] eq [[$to pin] instance]} {
      set cell [expr {$cell + $step}]
    } else {
      set net [expr {$net + $step}]
    }
  }
  set data [expr {$cell + $net}]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [location $start] x0 y0
  lassign [location $stop] x1 y1
  set master [expr {[$start is_top_level_port] ? "" : [[sta::sta_to_db_inst [$start instance]] getMaster]}]
  set share [expr {$master ne "" && [$master isBlock] ? [format "%.3f ns" [expr {$launch * 1e9}]] \
    : [format "%.0f%%" [expr {100 * $cell / $data}]]}]
  list [get_full_name $start] [get_full_name $stop] [format %.3f [get_property $end slack]] \
    [format %.3f [expr {$data * 1e9}]] $share [format %.3f [expr {$net * 1e9}]] \
    [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]]
}

# Find the worst path of each group
# Each search frees the paths of the one before, so a path is described before the next search.
set rows {}
foreach {label hold queries} $groups {
  set row {}
  foreach query $queries {
    set ends [find_timing_paths {*}$query -path_delay $side -group_path_count 1 -sort_by_slack]
    set ends [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    if {[llength $ends] && ($row eq "" || [lindex $ends 0 0] < [lindex $row 2])} { set row [describe [lindex $ends 0 1] $side] }
  }
  if {$row ne ""} {
    puts "$prefix: $label: [lindex $row 2] ns, [lindex $row 0] to [lindex $row 1]"
  } elseif {$side eq "min" && !$hold} {
    set row [list "none (no hold check)" "" "" "" "" "" ""]
    puts "$prefix: $label: no hold check"
  } else {
    fail "$label finds no $side path"
  }
  lappend rows [list $label {*}$row]
}

# Check the worst path against the worst slack
set overall [lindex $rows end-[expr {$side eq "min"}] 3]
if {abs($overall - $worst($side)) > 0.001} { fail "the worst path ($overall ns) is not the worst slack ($worst($side) ns)" }

# Write the table
set title [dict get {max "Worst setup paths" min "Worst hold paths"} $side]
set handle [open $::env(PATHS_OUT) w]
puts $handle ".. list-table:: $title at $corner, functional mode"
puts $handle "   :header-rows: 1\n"
set header {Group "Start point" "End point" "Slack (ns)" "Data path (ns)" "Clock to DOUT or cell share" \
  "Net delay (ns)" "Distance (um)"}
foreach row [linsert $rows 0 $header] {
  set bullet "*"
  foreach column $row index {0 1 2 3 4 5 6 7} {
    if {$index in {1 2} && [lindex $row 3] ne "" && $row ne $header} { set column "``$column``" }
    puts $handle [string trimright "   $bullet - $column"]
    set bullet " "
  }
}
puts $handle ""
set name [dict get {max setup min hold} $side]
puts $handle [format "The worst %s slack at %s is %.3f ns, the sign-off's own to within 1 ps." $name $corner $worst($side)]
if {$side eq "max"} {
  puts $handle "The data path runs from the launching clock pin, or from the input port without its input delay, to\
    the end pin. From an input port, the first net delay also holds the delay of the SDC's driving\
    cell. The distance is Manhattan between the placed start and end instances, and an SRAM or a\
    port is placed by its pin on the path."
}
puts $handle ""
close $handle
puts "$prefix: wrote $::env(PATHS_OUT)"
