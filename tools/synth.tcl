# Synthesis of tpoh

set options [dict create {*}$argv]
set top [dict get $options top]
set out [dict get $options out]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set_thread_count [dict get $options threads]
puts "synth: $top into $out"

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layer and cell views
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that scan or layout must add
# Every flop needs a scan twin for the swap after the floorplan, so latches and
# the scan flops themselves are barred. The library already bars the fill,
# decap, antenna and keeper cells and both clock gates.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# Keep registers by name and polarity
# The sign-off RTL check pairs registers by name and cannot follow registers
# that are merged or dropped because they are constant or equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL
set file_list [dict get $options files]
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
puts "synth: [llength $sources] sources from $file_list"
read_rtl -top $top -no_guesses {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Hold the clock gates
# An always-enabled gate would otherwise be folded into its clock net.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates held"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build the netlist and the stages for the equivalence check
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_register_record -flat $out/reports/registers.tsv

# Report area, cells and timing
report_results > $out/reports/results.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/reports/timing.rpt
report_check_types -digits 3 > $out/reports/electrical.rpt
report_memories > $out/reports/memories.rpt

# Count cells as the sign-off size check does
set all_cells 0
set logic_cells 0
set buffers 0
set ties 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr all_cells
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
    set master [get_property $cell ref_name]
    if {[get_property $cell is_buffer]} {
        incr buffers
        continue
    }
    if {[string match sg13g2_tie* $master]} {
        incr ties
        continue
    }
    if {[string match sg13g2_dfrbp* $master]} {
        incr flops
    }
    incr logic_cells
}
set counts [open $out/reports/counts.txt w]
puts $counts "all_cells $all_cells"
puts $counts "logic_cells $logic_cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "clock_gates [llength [get_cells -filter {ref_name == sg13g2_slgcp_1}]]"
puts $counts "macros [llength [get_cells -filter {is_macro == 1}]]"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $counts "setup_tns_ns [format %.3f [total_negative_slack -max]]"
close $counts
puts "synth: $all_cells cells, $logic_cells logic, $flops flops, [format %.0f $cell_area] um2 of cells"
