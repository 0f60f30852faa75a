# ----------------------------------------------------------------------------
# sts_top_channels.tcl : global route and routing use of each channel
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 3_place.odb
read_liberty $::env(LANE_LIB)
load_constraints

set_global_routing_layer_adjustment $tech(layer,min)-$tech(layer,max,$top) 0.25

# The overflow passes are capped, since the use of each channel is judged
# here and not a routable result.
global_route -allow_congestion -congestion_iterations 10 -verbose

save_database 4_global_route.odb

# ----------------------------------------------------------------------------
# Channel windows
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [$block getGCellGrid]
set tech_db [ord::get_db_tech]

# East-west channels take the horizontal layers, north-south channels the
# vertical ones below M7, and the lanes M7 alone.
set windows {}
foreach name {N C S} {
  lassign [channel_band $name] low high
  lappend windows [list $name [$die xMin] $low [$die xMax] $high {M2 M4 M6}]
}
set columns [list \
  W  [$die xMin]               [lindex [lane_box 0] 0] \
  01 [lindex [lane_box 0] 2]   [lindex [lane_box 1] 0] \
  12 [lindex [lane_box 1] 2]   [lindex [lane_box 2] 0] \
  23 [lindex [lane_box 2] 2]   [lindex [lane_box 3] 0] \
  E  [lindex [lane_box 3] 2]   [$die xMax]]
foreach {name x_low x_high} $columns {
  lappend windows [list $name $x_low [$die yMin] $x_high [$die yMax] {M3 M5}]
}
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lane_box $lane] x_low y_low x_high y_high
  lappend windows [list u_lane$lane $x_low $y_low $x_high $y_high {M7}]
}

# ----------------------------------------------------------------------------
# Use by window and layer
# ----------------------------------------------------------------------------

# Gcells are counted when their centre lies in the window. Use is routed
# demand over derated capacity; a gcell overflows when demand exceeds it.
set x_edges [$grid getGridX]
set y_edges [$grid getGridY]
lappend x_edges [$die xMax]
lappend y_edges [$die yMax]

set report [open [file join $result_dir channels.txt] w]
puts $report [format "%-8s %-5s %10s %10s %8s %8s %10s" \
  window layer capacity demand use_pct peak_pct overflowed]
foreach window $windows {
  lassign $window name x_low y_low x_high y_high layers
  set columns_in {}
  for {set i 0} {$i < [llength $x_edges] - 1} {incr i} {
    set centre [expr {([lindex $x_edges $i] + [lindex $x_edges [expr {$i + 1}]]) / 2}]
    if {$centre >= $x_low && $centre < $x_high} {
      lappend columns_in $i
    }
  }
  set rows_in {}
  for {set j 0} {$j < [llength $y_edges] - 1} {incr j} {
    set centre [expr {([lindex $y_edges $j] + [lindex $y_edges [expr {$j + 1}]]) / 2}]
    if {$centre >= $y_low && $centre < $y_high} {
      lappend rows_in $j
    }
  }
  foreach layer_name $layers {
    set layer [$tech_db findLayer $layer_name]
    set capacity 0
    set demand   0
    set peak     0.0
    set overflow 0
    foreach i $columns_in {
      foreach j $rows_in {
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_demand   [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cell_capacity}]
        set demand   [expr {$demand + $cell_demand}]
        if {$cell_demand > $cell_capacity} {
          incr overflow
        }
      }
    }
    # Peak use is taken on one cut across the wires at a time, because a
    # channel fails where a cut is full, not on average.
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    foreach cut [expr {$horizontal ? $columns_in : $rows_in}] {
      set cut_capacity 0
      set cut_demand   0
      foreach across [expr {$horizontal ? $rows_in : $columns_in}] {
        lassign [expr {$horizontal ? [list $cut $across] : [list $across $cut]}] i j
        set cut_capacity [expr {$cut_capacity + [$grid getCapacity $layer $i $j]}]
        set cut_demand   [expr {$cut_demand + [$grid getUsage $layer $i $j]}]
      }
      if {$cut_capacity > 0} {
        set peak [expr {max($peak, 100.0 * $cut_demand / $cut_capacity)}]
      }
    }
    set use [expr {$capacity > 0 ? 100.0 * $demand / $capacity : 0.0}]
    puts $report [format "%-8s %-5s %10.0f %10.0f %8.1f %8.1f %10d" \
      $name $layer_name $capacity $demand $use $peak $overflow]
  }
}
close $report
puts [exec cat [file join $result_dir channels.txt]]
