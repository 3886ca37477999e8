# Layout settings

# Design and run
set design tpoh
set flow_dir $::env(FLOW_DIR)
set netlist $::env(FLOW_NETLIST)
set func_sdc $::env(FLOW_SDC)
set threads $::env(FLOW_THREADS)
set_thread_count $threads

# Kit views
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set trace_j1_master RM_IHPSG13_1P_512x64_c2_bm_bist
set trace_j2_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set vt_context_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $trace_j1_master $trace_j2_master $vt_context_master]
set lane_pattern {lane\W{0,2}(\d)}
set wire_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Read kit views
proc read_views {} {
  global tech_lef cell_lef cell_lib kit_ref macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
  }
  read_liberty $cell_lib
  foreach master $macro_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

# Read kit views at both corners
# The later stages time setup at the slow corner and hold at both. The memories have no fast view
# at -40 C, so the fast corner takes their -55 C view.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
proc read_corner_views {} {
  global tech_lef cell_lef kit_ref macro_masters corner_views
  define_corners {*}[dict keys $corner_views]
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
  }
  dict for {corner views} $corner_views {
    lassign $views cell_view macro_view
    read_liberty -corner $corner $kit_ref/sg13g2_stdcell/lib/$cell_view.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/${master}_$macro_view.lib
    }
  }
}

# Floorplan
set site CoreSite
set utilization 0.53
set utilization_growth 0.04
set aspect_ratio 4.0
set tile_count 4
set macro_halo 40.0
set die_margin_x 9.60
set die_margin_y 7.56
# Core of the outline at RTL freeze, which the specification's die area limit holds
set core_size_frozen {4402.56 1103.76}

# Routing
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_north_south Metal4
set pin_layer_east_west Metal3

# Scan
set scan_cell_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set core_chains 7
set rx_chains 1
set first_stage_pattern {*.meta*}
set chain_row_pitch 30.0

# Power grid
set rail_width 0.44
set m5_strap_width 2.4
set m5_strap_pitch 60.48
set tm1_strap_width 8.0
set tm1_strap_spacing 8.0
set tm1_strap_pitch 120.0

# Placement
set placement_density 0.60
# Port buffers stand in the core's outer row or column, so the die margin and a row keep them
# within this distance of their pins.
set port_buffer_cell sg13g2_buf_4
set port_buffer_reach 20.0
set clock_ports {clk_core clk_rx}
set sequential_patterns {sg13g2_*df* sg13g2_dl* sg13g2_*lgcp*}
# Units of the east end, by instance name, the width of their region, and how far legalization may
# move one of them past the region's edge once the region is released for repair
set east_end_units {u_rx_link u_ret_link u_rx_fifo u_ret_fifo u_cfg u_merge u_init u_rx_reset u_rx_link_reset u_core_link_reset}
set east_end_width 504.0
set east_end_tolerance 40.0
# Spare cells
# Each group holds these kinds, and tie cells hold every input but a clock low. Groups stand on a
# grid of bins, one for each share of logic area, and more go where logic is still out of reach.
set spare_prefix spare
set spare_kinds {
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_dfrbpq_1 2
  sg13g2_antennanp 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_build_reach 210.0
set spare_logic_area 17000.0
set spare_site_minimum 2000.0
set spare_reach 240.0
set spare_area_limit 0.025
set spare_group_width 24.0
# Latches stay out. Delay gates stay in for hold repair.
set dont_use_cells {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
# A file of the layout tool's own options may add to the tree builder's.
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
set spine_cell sg13g2_buf_16
set spine_stage 560.0
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster_size 8

# Timing repair
set setup_margin 0.4
set hold_margin 0.05
set macro_hold_margin 0.10

# Widen hold into the memories
# Their input hold times are long and vary with the slew at the pin, so the repair keeps a margin
# on top of the constraints' hold uncertainty of 50 ps.
proc widen_macro_hold {} {
  global macro_hold_margin
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] [get_pins $pins]
}

# Routing and finishing
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Write a DEF that any copy of the technology LEF can read
# Generated vias are written as drawn shapes. A DEF that names a via rule can only be read with a
# technology LEF that has a rule of that name, and the copies in use name the TopVia1 rule differently.
proc write_layout_def {file} {
  write_def $file
  set shapes {}
  foreach via [[ord::get_db_block] getVias] {
    if {[$via getViaGenerateRule] eq "NULL"} {
      continue
    }
    set rects {}
    foreach box [$via getBoxes] {
      append rects [format " + RECT %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set shapes [$via getName] $rects
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set start [string first "\nVIAS " $text]
  set end [string first "\nEND VIAS" $text]
  if {$start < 0 || $end < 0} {
    return
  }
  set vias {}
  foreach line [split [string range $text $start+1 $end-1] "\n"] {
    if {[regexp {^\s*- (\S+) \+ VIARULE } $line -> name] && [dict exists $shapes $name]} {
      set line "    - $name[dict get $shapes $name] ;"
    }
    lappend vias $line
  }
  set channel [open $file w]
  puts -nonewline $channel [string range $text 0 $start]
  puts -nonewline $channel [join $vias "\n"]
  puts -nonewline $channel [string range $text $end end]
  close $channel
}

# Report slack at both corners
proc report_stage_timing {stage} {
  global flow_dir corner_views
  set file $flow_dir/reports/${stage}_timing.rpt
  set summary {}
  foreach {command label} {
    {report_worst_slack -max -digits 3} setup_wns
    {report_tns -max -digits 3} setup_tns
    {report_worst_slack -min -digits 3} hold_wns
  } {
    tee -variable text -quiet $command
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
    lappend summary $label $value
  }
  set channel [open $file w]
  puts $channel "$stage: $summary"
  close $channel
  foreach corner [dict keys $corner_views] {
    foreach delay {max min} {
      tee -file $file -append -quiet [list report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3]
    }
  }
  foreach delay {max min} {
    tee -file $file -append -quiet [list report_checks -path_delay $delay -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
  }
  puts "$stage timing: $summary, paths in $file"
  return $summary
}
