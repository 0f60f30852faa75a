# ----------------------------------------------------------------------------
# sts_top_regions.tcl : stream rank and ring controller regions
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set halo_x [ord::microns_to_dbu $floorplan(halo_x)]

# Each box is {x_low y_low x_high y_high} in dbu
proc make_region {name boxes members} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    puts [format "region %-16s %5d cells  %8.3f %8.3f %8.3f %8.3f" $name [llength $members] \
      [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
      [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
  }
}

# ----------------------------------------------------------------------------
# Stream ranks
# ----------------------------------------------------------------------------

# Rank 0 stands in the north-south channel between columns 0 and 1, rank 1
# between columns 2 and 3, and each bit's registers stay in the east-west
# channel that carries the bit. Registers follow the beat bit in their name
# (out_tdata, out_tkeep, out_tlast or skid_beat); the rank's other registers
# are control and go to C. The clock gates stay out of the regions, because
# a gate whose 64 registers lie in N or S was dragged up to 120 um back to C
# after the tree was built.
foreach rank {0 1} {
  foreach name {N C S} {
    set members($rank,$name) {}
    set area($rank,$name) 0.0
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^u_feed_rank([01])[./](.*)$} [$inst getName] -> rank local]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {[regexp {^\w*tkeep\\?\[(\d+)\\?\]} $local -> index]} {
    set bit [expr {512 + $index}]
  } elseif {[regexp {^\w*(tdata|beat)\\?\[(\d+)\\?\]} $local -> word index]} {
    set bit $index
  } elseif {[regexp {^\w*tlast\M} $local]} {
    set bit 576
  } elseif {[$master isSequential]} {
    set bit {}
  } else {
    continue
  }
  if {$bit eq {}} {
    set name C
  } else {
    set name [feed_channel $bit]
    lappend flops($rank,$bit) $inst
  }
  lappend members($rank,$name) $inst
  set area($rank,$name) [expr {$area($rank,$name) + double([$master getWidth]) * [$master getHeight]}]
}

# ----------------------------------------------------------------------------
# Channels N and S: bit slices in rows
# ----------------------------------------------------------------------------

# In N and S a region beside the crossing left the placer free to scatter a
# bit's skid register, multiplexer and output register over it, and each
# local net then crossed the region again: at the edges of the north-south
# channel channel S carried 650 to 740 wires on M2, M4 and M6 against about
# 580 tracks, twice its use along the channel (run 20). Here each bit is a
# slice in one row, its cells in the order of the data, so that the bit
# crosses any vertical cut of the rank on one wire: its input west of the
# slice and its output east of it. The slices stand in place(slice_columns)
# columns centred on the north-south channel, columns in bit order so that a
# clock-gate group (64 bits) keeps to about one column, and rows spread over
# the channel's height. They are fixed for global placement and released
# after it.

# Cells of one bit's slice in data order: the skid register and the gates
# that only it drives, the gates that only drive the output register, the
# output register and the gates that only its output drives.
proc slice_cells {flops} {
  set skid {}
  set out  {}
  foreach inst $flops {
    if {[string match *skid_beat* [$inst getName]]} {
      set skid $inst
    } else {
      set out $inst
    }
  }
  if {$skid eq {} || $out eq {}} {
    error "regions: no skid and output register pair in {[lmap inst $flops {$inst getName}]}"
  }
  set cells [list $skid]
  lappend cells {*}[sole_loads $skid]
  set feeders {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      set feeders [sole_drivers [$iterm getNet] 2]
    }
  }
  foreach inst [lreverse $feeders] {
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  lappend cells $out
  lappend cells {*}[sole_loads $out]
  return $cells
}

# Combinational cells that a register's output alone drives, to one level
proc sole_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load ne $inst && ![[$load getMaster] isSequential]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

# Combinational cells that drive only this net, up to depth levels back
proc sole_drivers {net depth} {
  if {$depth == 0 || $net eq "NULL"} {
    return {}
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[sole_drivers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Rows of a band, bottom up, as {row y orient}
proc band_rows {low high} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box dx] > [ord::microns_to_dbu 100]} {
      lappend rows [list $row [$box yMin] [$row getOrient]]
    }
  }
  return [lsort -integer -index 1 $rows]
}

# Fixed cells of each row of a band, as intervals {x_low x_high}
proc row_blockages {rows} {
  set block [ord::get_db_block]
  set result {}
  foreach entry $rows {
    dict set result [lindex $entry 1] {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $result [$box yMin]]} {
      dict lappend result [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $result
}

# Place the cells of one slice from x on the row at y, a free site between
# cells, past any fixed cell. Returns the x after the last cell.
proc place_slice {cells x y orient row_origin blocked} {
  set site [ord::microns_to_dbu 0.054]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_origin + (($x - $row_origin + $site - 1) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach interval $blocked {
        lassign $interval low high
        if {$x < $high + $site && $x + $width + $site > $low} {
          set x [expr {$high + $site}]
          set moved 1
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $site}]
  }
  return $x
}

set halo_y  [ord::microns_to_dbu $floorplan(halo_y)]
set columns $place(slice_columns)
set pitch   [ord::microns_to_dbu $place(slice_pitch)]
set slice_cells_placed {}
foreach {rank west_lane east_lane} {0 0 1 1 2 3} {
  set centre [expr {([lindex [lane_box $west_lane] 2] + [lindex [lane_box $east_lane] 0]) / 2}]
  foreach name {N S} {
    set bits {}
    foreach key [array names flops $rank,*] {
      set bit [lindex [split $key ,] 1]
      if {[feed_channel $bit] eq $name} {
        lappend bits $bit
      }
    }
    set bits [lsort -integer $bits]
    if {[llength $bits] == 0} {
      error "regions: no registers of u_feed_rank$rank in channel $name"
    }
    lassign [channel_band $name] low high
    if {$name eq "N"} {
      set low [expr {$low + $halo_y}]
    } else {
      set high [expr {$high - $halo_y}]
    }
    set rows    [band_rows $low $high]
    set blocked [row_blockages $rows]
    set per_column [expr {([llength $bits] + $columns - 1) / $columns}]
    if {$per_column > [llength $rows]} {
      error "regions: $per_column slices a column, $name has [llength $rows] rows"
    }
    set x_first [expr {$centre - ($columns * $pitch) / 2}]
    set widest 0
    set count 0
    set placed 0
    foreach bit $bits {
      set column [expr {$count / $per_column}]
      set slot   [expr {$count % $per_column}]
      set index  [expr {($slot * [llength $rows]) / $per_column}]
      lassign [lindex $rows $index] row y orient
      set cells [slice_cells $flops($rank,$bit)]
      set x0 [expr {$x_first + $column * $pitch}]
      set x1 [place_slice $cells $x0 $y $orient [[$row getBBox] xMin] [dict get $blocked $y]]
      set widest [expr {max($widest, $x1 - $x0)}]
      lappend slice_cells_placed {*}$cells
      incr placed [llength $cells]
      incr count
    }
    puts [format "slices feed_rank%d_%s %4d bits %5d cells  x %8.3f to %8.3f, %d rows a column, widest %.3f um" \
      $rank $name [llength $bits] $placed [ord::dbu_to_microns $x_first] \
      [ord::dbu_to_microns [expr {$x_first + $columns * $pitch}]] $per_column [ord::dbu_to_microns $widest]]
    if {$widest > $pitch} {
      error "regions: a slice of u_feed_rank$rank in $name is [ord::dbu_to_microns $widest] um, over the pitch"
    }
  }
}

# ----------------------------------------------------------------------------
# Channel C: a region in the north-south channel
# ----------------------------------------------------------------------------

# The C region stands in the north-south channel, centred on C, at the rank
# fill, which leaves room for repair buffers. Its bits enter and leave the
# crossing half upward and half downward on M3 and M5.
#
# With only the registers in the region, the placer set the bits' gates (the
# skid register's loads, the output register's feeders and loads) in channel
# C west of the crossing: 257 of rank 0's cells at x 190 to 200 um in run 25a
# (201 in run 22), whose local nets filled M2, M4 and M6 across that cut
# while channel C further west kept spare tracks (157 overflowing gcells, all
# at rank 0's crossing). Each C bit's slice cells, as chosen for the N and S
# slices, now join the region and count in its size, so the region grows
# along the north-south channel, whose vertical layers have room.
foreach {rank west_lane east_lane} {0 0 1 1 2 3} {
  foreach key [lsort [array names flops $rank,*]] {
    set bit [lindex [split $key ,] 1]
    if {[feed_channel $bit] ne "C"} {
      continue
    }
    foreach inst [slice_cells $flops($rank,$bit)] {
      if {[[$inst getMaster] isSequential] || $inst in $members($rank,C)} {
        continue
      }
      lappend members($rank,C) $inst
      set master [$inst getMaster]
      set area($rank,C) [expr {$area($rank,C) + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set x_low  [expr {[lindex [lane_box $west_lane] 2] + $halo_x}]
  set x_high [expr {[lindex [lane_box $east_lane] 0] - $halo_x}]
  if {[llength $members($rank,C)] == 0} {
    error "regions: no registers of u_feed_rank$rank in channel C"
  }
  # The stack column beside the lanes (sts_top_place.tcl) takes part of the
  # region's width, so the depth is taken over the width left beside it.
  set free [expr {$x_high - $x_low}]
  set spans [lsort -unique [lmap column $stack_columns {list [lindex $column 0] [lindex $column 2]}]]
  foreach span $spans {
    lassign $span column_low column_high
    set overlap [expr {min($x_high, $column_high) - max($x_low, $column_low)}]
    if {$overlap > 0} {
      set free [expr {$free - $overlap}]
    }
  }
  set size  [expr {$area($rank,C) / $place(rank_fill)}]
  lassign [channel_band C] low high
  set depth [expr {round($size / $free)}]
  set y_low [expr {($low + $high - $depth) / 2}]
  make_region feed_rank${rank}_C \
    [list [list $x_low $y_low $x_high [expr {$y_low + $depth}]]] $members($rank,C)
}

# ----------------------------------------------------------------------------
# Contract match
# ----------------------------------------------------------------------------

# The command and event match compares each port word's contract with the
# binding table's 136 registers, and the placer pulled it to the table in the
# west channel, 370 um from the command pins: that port path missed setup by
# 59 ps, 285 ps of it wire and repeaters (run 17). The match cones, their
# lane registers and the valid registers beside them stand in channel N just
# west of the first rank, where the table's bits still keep clear of the
# rank's crossing. Left out, u_cmd_router/held_valid stood among the rank's
# slices and missed the port skew of core_clk (91.2 ps, run 22).
proc fanin_cone {inst prefix} {
  set cone {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock] || $source in $cone
            || ![string match $prefix* [$source getName]]} {
          continue
        }
        lappend cone $source
        lappend next $source
      }
    }
    set front $next
  }
  return $cone
}

set match {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(cmd_router|evt_broadcast)/held_(lane|valid)} [$inst getName] -> unit]} {
    lappend match $inst {*}[fanin_cone $inst u_$unit/]
  }
}
set match [lsort -unique $match]
if {[llength $match] == 0} {
  error "regions: no match registers"
}
set x_high [expr {[lindex [lane_box 0] 2] - [ord::microns_to_dbu $place(match_gap)]}]
lassign [channel_band N] low high
make_region contract_match [list [list [expr {$x_high - [ord::microns_to_dbu $place(match_length)]}] \
  [expr {$low + $halo_y}] $x_high $high]] $match

# ----------------------------------------------------------------------------
# Ring controller
# ----------------------------------------------------------------------------

# The ring controller stays in the west channel beside the north row, between
# its ring pins and the configuration chain's entry at u_lane0.
set ring {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ring_ctrl[./]} [$inst getName]]} {
    lappend ring $inst
  }
}
if {[llength $ring] == 0} {
  error "regions: no instances of u_ring_ctrl"
}
lassign [lane_box 0] x_low y_low
make_region ring_ctrl [list [list 0 $y_low [expr {$x_low - $halo_x}] [lindex [channel_band N] 0]]] $ring
