# ----------------------------------------------------------------------------
# sts_lane_pins.tcl : lane pins by interface and edge
# ----------------------------------------------------------------------------

set north_span 26.0
set south_span 40.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Scan pins beside the west macros
# ----------------------------------------------------------------------------

# The scan pins take the stretch of the west edge that the macros there
# leave free, between those below the middle and those above it.
set free_bottom 0.0
set free_top    $die_height
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] < [expr {$die_width * $dbu / 4}]} {
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top    [expr {double([$box yMax]) / $dbu}]
    if {$bottom + $top < $die_height && $top > $free_bottom} {
      set free_bottom $top
    }
    if {$bottom + $top > $die_height && $bottom < $free_top} {
      set free_top $bottom
    }
  }
}

# ----------------------------------------------------------------------------
# Release pins between the south macros
# ----------------------------------------------------------------------------

set south_left  [expr {($die_width - $south_span) / 2}]
set south_right [expr {($die_width + $south_span) / 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < [expr {$die_height * $dbu / 4}]} {
    set left  [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {$right < $die_width / 2 && $right + 1.0 > $south_left} {
      set south_left [expr {$right + 1.0}]
    }
    if {$left > $die_width / 2 && $left - 1.0 < $south_right} {
      set south_right [expr {$left - 1.0}]
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set north [ports_matching {^(core_clk|core_rst_n|cmd_|evt_|cfg_)}]
set south [ports_matching {^rel_}]
set west  [ports_matching {^scan_}]

set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" \
  [expr {($die_width - $north_span) / 2}] [expr {($die_width + $north_span) / 2}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $south_left $south_right]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" \
  [expr {$free_bottom + 4.0}] [expr {$free_top - 4.0}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
