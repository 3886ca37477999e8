# Placed layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
if {[info exists ::env(PICTURE_DEF)]} {
  read_def $::env(PICTURE_DEF)
} else {
  read_def $flow_dir/placed.def
}

# Show cells, macros and pins
# The supply straps are left out, because they hide the cells.
foreach {control visible} {
  Layers/* false
  Layers/Metal3 true
  Layers/Metal4 true
  Nets/Power false
  Nets/Ground false
  Tracks/* false
  Misc/Instances/Names true
} {
  gui::set_display_controls $control visible $visible
}

# Label the pin groups
# Pins are too small to see at this scale, so each group gets a label at its mean place.
# A label is centred on its point, so points are kept clear of the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(pay_in|pay_out)_(data|tag)\[(\d+)\]} $name -> bus field bit]} {
    set group "$bus [expr {$field eq "tag" ? $bit / 16 : $bit / 8}]"
  } elseif {[regexp {^(rx|ret)_} $name]} {
    set group "rx ret"
  } elseif {[regexp {^(clk|rst|scan)_} $name]} {
    set group "clk rst scan"
  } else {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok x y
  dict lappend groups $group [list $x $y]
}
set die [$block getDieArea]
dict for {group points} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / double($dbu)}]
  set x [expr {min(max($x, 200.0), [$die xMax] / double($dbu) - 200.0)}]
  set y [expr {min(max($y, 25.0), [$die yMax] / double($dbu) - 25.0)}]
  gui::add_label $x $y $group
}

# Highlight the east-end units
# Their registers are found by instance name, as the placement finds them. A picture of ECO
# rounds leaves them out, with the spares, so that the rounds' cells stand out.
set highlighted 0
foreach inst [expr {[info exists ::env(PICTURE_CHANGES)] ? {} : [$block getInsts]}] {
  if {[lindex [split [$inst getName] .] 0] in $east_end_units} {
    gui::highlight_inst [$inst getName] 4
    incr highlighted
  }
}
puts "picture: $highlighted east-end registers highlighted"

# Highlight the spare cells
set highlighted 0
foreach inst [expr {[info exists ::env(PICTURE_CHANGES)] ? {} : [$block getInsts]}] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 2
    incr highlighted
  }
}
puts "picture: $highlighted spare cells highlighted"

# Highlight the fix's spares and nets
# In a picture of a fixed layout the used spares and the nets that the fix routed stand out from
# the free spares.
if {[info exists ::env(PICTURE_FIX)]} {
  set channel [open $::env(PICTURE_FIX)/spares_used.txt]
  set used [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
  close $channel
  foreach name $used {
    gui::highlight_inst $name 0
  }
  set channel [open $::env(PICTURE_FIX)/changed_nets.txt]
  set nets [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
  close $channel
  foreach name $nets {
    gui::highlight_net $name 1
  }
  foreach control {Layers/Metal3 Layers/Metal4} {
    gui::set_display_controls $control visible false
  }
  puts "picture: [llength $used] used spares and [llength $nets] fix nets highlighted"
}

# Highlight the cells that timing ECO rounds added or resized
# The cells are too small to see at this scale, so their nets are highlighted with them.
if {[info exists ::env(PICTURE_CHANGES)]} {
  set changed 0
  foreach file $::env(PICTURE_CHANGES) {
    set channel [open $file]
    foreach line [lrange [split [read $channel] "\n"] 1 end] {
      if {[lindex $line 0] in {added resized}} {

        # Skip a cell that a later round took out again
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
          continue
        }
        gui::highlight_inst [$inst getName] 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            gui::highlight_net [$net getName] 0
          }
        }
        incr changed
      }
    }
    close $channel
  }
  foreach control {Layers/Metal3 Layers/Metal4} {
    gui::set_display_controls $control visible false
  }
  puts "picture: $changed cells of the rounds highlighted"
}

# Save the whole die
# The view is fitted first, because an offscreen window that was never drawn saves nothing.
gui::fit
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set picture [file normalize $::env(PICTURE_FILE)]
save_image -area $area -resolution [expr {[lindex $area 2] / $::env(PICTURE_WIDTH)}] $picture
puts "picture: written $picture"
