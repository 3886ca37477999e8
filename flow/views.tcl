# Hand-off views of the routed block

source [file join [file dirname [info script]] settings.tcl]

# Load one corner only
# With several corners loaded, a timing model can take the slow clock-to-output into the fast view,
# which hides hold misses at the chip top. Each corner's view is therefore written in a session of its own.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_view macro_view
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}

# Read the Liberty files that the sign-off times with
# The sign-off takes the cells and the single-port memories from the flow platform's library
# folder, which holds an older release of the cell views than the kit, and the two-port memory
# from the kit. The views follow it, so that they agree with the sign-off's own timing.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform_lib/$cell_view.lib
foreach master $macro_masters {
  if {[file exists $platform_lib/${master}_$macro_view.lib]} {
    read_liberty $platform_lib/${master}_$macro_view.lib
  } else {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_$macro_view.lib
  }
}
read_db $::env(VIEW_DB)

# Time the routed block with its own tree
# The constraints come without the input driving cell, so that no arc of the model counts a cell
# that the chip top replaces with its own driver.
# The parasitics come first, as in the sign-off, because the port budgets take their reference
# register from the clock arrivals when the constraints are read.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the scan shift constraints, or the views of this corner
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
  write_sdc -map_hpins $views_dir/${design}_shift.sdc
  puts "views: wrote $views_dir/${design}_shift.sdc"
} else {
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  puts "views: wrote $views_dir/${design}_$corner.lib"

  # Write the corner-free views once
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_sdc -map_hpins $views_dir/${design}_func.sdc

    # Head the functional view with what the chip must do at the reset and test ports
    # The written constraints keep no comment of the block's own file.
    set channel [open $views_dir/${design}_func.sdc]
    set text [read $channel]
    close $channel
    set channel [open $views_dir/${design}_func.sdc w]
    puts $channel [join {
      "# Functional constraints of tpoh, with the port budgets resolved against the block's own"
      "# clock arrivals."
      "#"
      "# Drive rst_core_n from clk_core and rst_rx_n from clk_rx, within the input delays below."
      "# Each also reaches the other clock's reset synchronizer, where the set_max_delay bounds"
      "# below hold the path inside the block. The Liberty views carry only the arcs against each"
      "# port's own clock, so the chip top cannot time those bounds, and the block's own sign-off"
      "# covers them. Hold scan_en and scan_mode low in functional operation."
      "#"
    } "\n"]
    puts -nonewline $channel $text
    close $channel
    puts "views: wrote $views_dir/$design.lef and $views_dir/${design}_func.sdc"
  }
}
