# ----------------------------------------------------------------------------
# sts_lane_floorplan.tcl : lane macro placement, rise west and fall east
# ----------------------------------------------------------------------------

set level4_channel  20.0
set level3_channel  20.0
set m4_pitch        0.048

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------

# Returns the macros of one side whose names match the role pattern, and
# fails unless exactly the expected number is found.
proc lane_macros {side role count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [regexp -nocase $side $name] && [regexp -nocase $role $name]} {
      lappend found $name
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: $side $role matches [llength $found] macros, expected $count: $found"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places a macro given for the west half at x from the west core edge with
# its pins east (MY) or west (R0). The east half gets the mirror image.
proc place_lane_macro {name half x y pins} {
  global core_left core_right core_bottom m4_pitch
  lassign [macro_size $name] width height
  if {$half eq "west"} {
    set orientation [expr {$pins eq "east" ? "MY" : "R0"}]
    set left [expr {$core_left + $x}]
  } else {
    set orientation [expr {$pins eq "east" ? "R0" : "MY"}]
    set left [expr {$core_right - $x - $width}]
  }

  # place_macro snaps the pins to the nearest M4 track. Start from a track
  # inside the core, so that a macro on the north or south edge stays inside.
  set y [expr {floor($y / $m4_pitch) * $m4_pitch}]
  if {$y < $core_bottom} {
    set y [expr {$y + $m4_pitch}]
  }
  place_macro -macro_name $name -location [list $left $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Both sides
# ----------------------------------------------------------------------------

foreach {side half} {rise west fall east} {
  set level5_outer [lane_macros $side {level5_memory_low}  1]
  set level5_inner [lane_macros $side {level5_memory_high} 1]
  set level4       [lane_macros $side {level4_memory}      1]
  set level3       [lane_macros $side {level3_memory}      1]
  set generation   [lane_macros $side {^u_gen_}            1]

  lassign [macro_size $level5_outer] level5_width level5_height
  lassign [macro_size $level4] level4_width level4_height
  lassign [macro_size $level3] level3_width level3_height
  lassign [macro_size $generation] generation_width generation_height

  # Level-5 pair at the outer south corner, facing across the level-4 stage
  place_lane_macro $level5_outer $half 0.0 $core_bottom east
  place_lane_macro $level5_inner $half [expr {$level5_width + $level4_channel}] $core_bottom west

  # Level-4 and level-3 macros on the north edge, facing across the level-3 stage
  set level34_bottom [expr {$core_top - $level4_height}]
  place_lane_macro $level4 $half 0.0 $level34_bottom east
  set level3_x [expr {$level4_width + $level3_channel}]
  place_lane_macro $level3 $half $level3_x $level34_bottom west

  # Generation table abuts the level-3 macro, pins towards the ingress
  place_lane_macro $generation $half [expr {$level3_x + $level3_width}] \
    [expr {$core_top - $generation_height}] east
}
