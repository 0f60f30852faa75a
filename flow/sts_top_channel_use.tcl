# ----------------------------------------------------------------------------
# sts_top_channel_use.tcl : routing use of each channel at global route
# ----------------------------------------------------------------------------
# Sourced after global_route; report_channel_use writes the table.

# East-west channels take the horizontal layers, north-south channels the
# vertical ones below M7, and the lanes M7 alone. Use counts routed demand
# together with the router's reserve and blockages, as the router's own grid
# does, so a blocked layer reads 100%. A gcell overflows when its use exceeds
# its tracks.
proc channel_windows {} {
  set die [[ord::get_db_block] getDieArea]
  set windows {}
  foreach name {N C S} {
    lassign [channel_band $name] low high
    lappend windows [list $name [$die xMin] $low [$die xMax] $high {M2 M4 M6}]
  }
  set columns [list \
    W  [$die xMin]             [lindex [lane_box 0] 0] \
    01 [lindex [lane_box 0] 2] [lindex [lane_box 1] 0] \
    12 [lindex [lane_box 1] 2] [lindex [lane_box 2] 0] \
    23 [lindex [lane_box 2] 2] [lindex [lane_box 3] 0] \
    E  [lindex [lane_box 3] 2] [$die xMax]]
  foreach {name x_low x_high} $columns {
    lappend windows [list $name $x_low [$die yMin] $x_high [$die yMax] {M3 M5}]
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    lassign [lane_box $lane] x_low y_low x_high y_high
    lappend windows [list u_lane$lane $x_low $y_low $x_high $y_high {M7}]
  }
  return $windows
}

# Gcell indices whose centres lie in {low high}
proc cells_within {edges low high} {
  set found {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set centre [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
    if {$centre >= $low && $centre < $high} {
      lappend found $index
    }
  }
  return $found
}

proc report_channel_use {file_name} {
  global result_dir
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  [$block getGCellGrid]
  set tech  [ord::get_db_tech]
  if {$grid eq "NULL"} {
    error "channel use: no global route grid"
  }

  set x_edges [$grid getGridX]
  set y_edges [$grid getGridY]
  lappend x_edges [$die xMax]
  lappend y_edges [$die yMax]

  set path   [file join $result_dir $file_name]
  set report [open $path w]
  puts $report [format "%-8s %-5s %10s %10s %8s %8s %10s" \
    window layer tracks used use_pct peak_pct overflowed]
  foreach window [channel_windows] {
    lassign $window name x_low y_low x_high y_high layers
    set columns [cells_within $x_edges $x_low $x_high]
    set rows    [cells_within $y_edges $y_low $y_high]
    foreach layer_name $layers {
      set layer    [$tech findLayer $layer_name]
      set capacity 0
      set used     0
      set overflow 0
      foreach i $columns {
        foreach j $rows {
          set cell_capacity [$grid getCapacity $layer $i $j]
          set cell_used     [$grid getUsage $layer $i $j]
          set capacity [expr {$capacity + $cell_capacity}]
          set used     [expr {$used + $cell_used}]
          if {$cell_used > $cell_capacity} {
            incr overflow
          }
        }
      }

      # Peak use is taken on one cut across the wires at a time, because a
      # channel fails where a cut is full, not on average.
      set peak       0.0
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      foreach cut [expr {$horizontal ? $columns : $rows}] {
        set cut_capacity 0
        set cut_used     0
        foreach across [expr {$horizontal ? $rows : $columns}] {
          lassign [expr {$horizontal ? [list $cut $across] : [list $across $cut]}] i j
          set cut_capacity [expr {$cut_capacity + [$grid getCapacity $layer $i $j]}]
          set cut_used     [expr {$cut_used + [$grid getUsage $layer $i $j]}]
        }
        if {$cut_capacity > 0} {
          set peak [expr {max($peak, 100.0 * $cut_used / $cut_capacity)}]
        }
      }

      set use [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
      puts $report [format "%-8s %-5s %10.0f %10.0f %8.1f %8.1f %10d" \
        $name $layer_name $capacity $used $use $peak $overflow]
    }
  }
  close $report
  puts [exec cat $path]
}

# Gcells over the whole die whose use exceeds their tracks, all layers
proc overflow_gcells {} {
  global tech top
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows    [llength [$grid getGridY]]
  set count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < [[[ord::get_db_tech] findLayer $tech(layer,min)] getRoutingLevel]
        || $level > [[[ord::get_db_tech] findLayer $tech(layer,max,$top)] getRoutingLevel]} {
      continue
    }
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
          incr count
        }
      }
    }
  }
  return $count
}
