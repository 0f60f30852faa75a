# ----------------------------------------------------------------------------
# sts_top_clock.tcl : top clock trunk, taps and arrival reports
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Channel geometry
# ----------------------------------------------------------------------------

# Centre lines of the channels in dbu: row_centre(N, C, S) for the
# east-west channels, column_centres from west to east for the north-south
# ones, and lane_columns for the x of the lanes' clock pins in each column.
proc clock_geometry {} {
  global row_centre column_centres lane_columns design
  set block [ord::get_db_block]
  foreach name {N C S} {
    lassign [channel_band $name] low high
    set row_centre($name) [expr {($low + $high) / 2}]
  }
  set column_centres [list [expr {[lindex [lane_box 0] 0] / 2}]]
  foreach lane {0 1 2} {
    lappend column_centres \
      [expr {([lindex [lane_box $lane] 2] + [lindex [lane_box [expr {$lane + 1}]] 0]) / 2}]
  }
  lappend column_centres [expr {([lindex [lane_box 3] 2] + [[$block getDieArea] xMax]) / 2}]
  set lane_columns {}
  foreach lane {0 1 2 3} {
    set iterm [[$block findInst u_lane$lane] findITerm $design(clock)]
    lassign [$iterm getAvgXY] found x y
    lappend lane_columns $x
  }
}

proc nearest {value centres} {
  set best 0
  for {set index 1} {$index < [llength $centres]} {incr index} {
    if {abs($value - [lindex $centres $index]) < abs($value - [lindex $centres $best])} {
      set best $index
    }
  }
  return $best
}

# Region of a sink: an east-west channel with the nearest of the clock's
# leaf columns (N0, C1 and so on), or a north-south channel beside one row
# of lanes (VN0 to VS4)
proc clock_region {x y columns} {
  global row_centre column_centres
  foreach name {N C S} {
    lassign [channel_band $name] low high
    if {$y >= $low && $y <= $high} {
      return $name[nearest $x $columns]
    }
  }
  set row [expr {$y > $row_centre(C) ? "N" : "S"}]
  return V$row[nearest $x $column_centres]
}

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

# A placed buffer whose input joins the given net; returns its output net
proc clock_buffer {name master x y input} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Number of segments for a link of the given length in dbu
proc link_segments {length} {
  global cts
  return [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $cts(repeater_distance)])))}]
}

# Repeaters from (x0, y0) to (x1, y1), first along x and then along y, in
# equal segments of at most cts(repeater_distance), or in the given number
# of segments. Every caller puts the corner on a channel crossing. Returns
# the net that reaches the far end.
proc clock_link {name net x0 y0 x1 y1 {count 0}} {
  global cts
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [link_segments $length]
  }
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {double($length) * $index / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set rest [expr {$along - abs($x1 - $x0)}]
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set net [clock_buffer ${name}_$index $cts(trunk_buffer) $x $y $net]
  }
  return $net
}

# Centre of a list of pins in dbu
proc pin_centre {iterms} {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

# The leaf of the given name, or else the one nearest to (x, y). Leaves are
# {name net x y}.
proc pick_leaf {leaves name x y} {
  set leaf [lsearch -inline -index 0 $leaves $name]
  if {$leaf ne ""} {
    return $leaf
  }
  set best ""
  foreach candidate $leaves {
    lassign $candidate other net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  return [lindex $best 1]
}

# One tap for each region of a clock's sinks, at the centre of the sinks,
# hung on its leaf through a link that turns on the leaf's channel. The
# gates of one region (REGION_gateN) share a hub, so that a leaf drives one
# link for each region rather than one for each gate. A region's port
# registers (REGION_port, or REGION_portN when they stand apart) hang on the region's own leaf. Returns the taps.
proc region_taps {clock sinks leaves} {
  global cts
  set members {}
  dict for {region iterms} $sinks {
    if {[regexp {^(.+)_gate\d+$} $region -> base]} {
      dict lappend members $base {*}$iterms
    }
  }
  set hubs {}
  dict for {base iterms} $members {
    lassign [pin_centre $iterms] x y
    lassign [pick_leaf $leaves $base $x $y] name net leaf_x leaf_y
    set net [clock_link ${clock}_hub_$base $net $leaf_x $leaf_y $x $y]
    lappend hubs [list $base [clock_buffer ${clock}_hub_$base $cts(trunk_buffer) $x $y $net] $x $y]
  }

  set taps {}
  dict for {region iterms} $sinks {
    lassign [pin_centre $iterms] x y
    if {[regexp {^(.+)_gate\d+$} $region -> base]} {
      set leaf [lsearch -inline -index 0 $hubs $base]
    } else {
      set leaf [pick_leaf $leaves [regsub {_port\d*$} $region {}] $x $y]
    }
    lassign $leaf name net leaf_x leaf_y
    set net [clock_link ${clock}_tap_$region $net $leaf_x $leaf_y $x $y]
    set output [clock_buffer ${clock}_tap_$region $cts(trunk_buffer) $x $y $net]
    foreach iterm $iterms {
      $iterm connect $output
    }
    lappend taps ${clock}_tap_$region
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The tap or lane driver, among ends, that a clock pin's tree hangs on
proc clock_source {iterm ends} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    if {[dict exists $ends [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
  return ""
}

# Mean arrival at one corner of the registers below each of the named taps
# and drivers, and of each lane's clock pin under the name of its driver
proc tap_arrivals {names corner} {
  global design
  set ends {}
  foreach name $names {
    dict set ends $name 1
  }
  set sums {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      set source [clock_source [sta::sta_to_db_pin $pin] $ends]
      if {$source ne "" && [dict exists $corners $corner]} {
        dict lappend sums $source [dict get $corners $corner]
      }
    }
  }
  set arrivals {}
  dict for {source values} $sums {
    dict set arrivals $source [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    set pin [sta::find_pin u_lane$lane/$design(clock)]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set arrivals $design(clock)_u_lane$lane [dict get $times $design(clock) $corner]
  }
  return $arrivals
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Register arrivals of each clock against their mean and the lane pins, one
# corner at a time, then the worst slews at clock pins and tree inputs
proc report_clock_arrivals {file_name} {
  global corners result_dir design
  set channel [open [file join $result_dir $file_name] w]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner $corners {
    puts $channel "corner $corner\n"
    puts $channel [format "%-10s %9s %9s %9s %9s  %s" clock registers min mean max "farthest from mean"]
    dict for {clock pins} $all {
      set times {}
      dict for {pin values} $pins {
        if {[dict exists $values $corner]} {
          lappend times [list [expr {[dict get $values $corner] * 1e12}] [get_full_name $pin]]
        }
      }
      set sorted [lsort -real -index 0 $times]
      set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
      lassign [lindex $sorted 0] low low_pin
      lassign [lindex $sorted end] high high_pin
      set far [expr {$high - $mean > $mean - $low ? "$high_pin [format %+.1f [expr {$high - $mean}]]"
        : "$low_pin [format %+.1f [expr {$low - $mean}]]"}]
      puts $channel [format "%-10s %9d %9.1f %9.1f %9.1f  %s" $clock [llength $times] $low $mean $high $far]
    }

    puts $channel "\nlane clock pins"
    for {set lane 0} {$lane < 8} {incr lane} {
      set pin [sta::find_pin u_lane$lane/$design(clock)]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      puts $channel [format "  u_lane%d %9.1f" $lane [expr {[dict get $times $design(clock) $corner] * 1e12}]]
    }

    puts $channel ""
  }

  # The slowest corner gives the worst slew, so one figure serves
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
      }
    }
  }
  puts $channel "worst clock slew, all corners"
  foreach slew [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
    puts $channel [format "  %7.1f  %s" {*}$slew]
  }
  close $channel
}
