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

# Floorplan
set site CoreSite
set utilization 0.53
set utilization_growth 0.04
set aspect_ratio 4.0
set tile_count 4
set macro_halo 40.0
set die_margin_x 9.60
set die_margin_y 7.56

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
set dont_use_cells {sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
