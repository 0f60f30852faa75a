# ----------------------------------------------------------------------------
# sts_lane_floorplan.tcl : lane macro placement, rise west and fall east
# ----------------------------------------------------------------------------

set level3_channel    20.0
set generation_offset 15.0
set m4_pitch          0.048

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]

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

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 6} {
  error "floorplan: the lane has $macro_count macros, expected 6"
}

foreach {side half} {rise west fall east} {
  set level4     [lane_macros $side {level4_memory} 1]
  set level3     [lane_macros $side {level3_memory} 1]
  set generation [lane_macros $side {^u_gen_}       1]

  lassign [macro_size $level4] level4_width
  lassign [macro_size $generation] generation_width generation_height

  # Generation table on the north edge beside the ingress, pins towards it
  place_lane_macro $generation $half \
    [expr {$core_width / 2 - $generation_offset - $generation_width}] \
    [expr {$core_top - $generation_height}] east

  # Level-4 and level-3 macros face each other across the level-3 stage on
  # the south edge. Placed higher, they left logic below them, and its wires
  # to the logic above overflowed the single vertical layer over the macros.
  place_lane_macro $level4 $half 0.0 $core_bottom east
  place_lane_macro $level3 $half [expr {$level4_width + $level3_channel}] $core_bottom west
}
