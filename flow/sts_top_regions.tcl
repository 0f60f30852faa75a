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
# between columns 2 and 3. Each rank has one region for each east-west
# channel, at the crossing, so that a bit's path never leaves its channel.
# Registers follow the beat bit in their name (out_tdata, out_tkeep,
# out_tlast or skid_beat); the rank's other registers are control and go to
# C. The clock gates stay out of the regions, because a gate whose 64
# registers lie in N or S was dragged up to 120 um back to C after the tree
# was built.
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
    set name [feed_channel [expr {512 + $index}]]
  } elseif {[regexp {^\w*(tdata|beat)\\?\[(\d+)\\?\]} $local -> word index]} {
    set name [feed_channel $index]
  } elseif {[regexp {^\w*tlast\M} $local]} {
    set name [feed_channel 576]
  } elseif {[$master isSequential]} {
    set name C
  } else {
    continue
  }
  lappend members($rank,$name) $inst
  set area($rank,$name) [expr {$area($rank,$name) + double([$master getWidth]) * [$master getHeight]}]
}

# Each region holds its registers at the rank fill, which leaves room for
# their multiplexers and repair buffers. The C region stands in the
# north-south channel, centred on C. An N or S region runs up or down the
# north-south channel from its east-west channel, and a bit placed there
# crosses the corner of the crossing twice on M3 and M5. With every S bit
# there, 2 x 237 wires met about 420 tracks and overflowed, so part of the
# N and S regions, place(rank_wing) of their area, lies in two wings along
# the east-west channel on either side of the crossing.
set halo_y [ord::microns_to_dbu $floorplan(halo_y)]
foreach {rank west_lane east_lane} {0 0 1 1 2 3} {
  set x_low  [expr {[lindex [lane_box $west_lane] 2] + $halo_x}]
  set x_high [expr {[lindex [lane_box $east_lane] 0] - $halo_x}]
  foreach name {N C S} {
    if {[llength $members($rank,$name)] == 0} {
      error "regions: no registers of u_feed_rank$rank in channel $name"
    }
    set size [expr {$area($rank,$name) / $place(rank_fill)}]
    lassign [channel_band $name] low high
    if {$name eq "C"} {
      set depth  [expr {round($size / ($x_high - $x_low))}]
      set y_low  [expr {($low + $high - $depth) / 2}]
      make_region feed_rank${rank}_$name \
        [list [list $x_low $y_low $x_high [expr {$y_low + $depth}]]] $members($rank,$name)
      continue
    }

    set depth [expr {round((1.0 - $place(rank_wing)) * $size / ($x_high - $x_low))}]
    if {$name eq "N"} {
      set column  [list $x_low [expr {$high - $depth}] $x_high $high]
      set wing_y0 [expr {$low + $halo_y}]
      set wing_y1 $high
    } else {
      set column  [list $x_low $low $x_high [expr {$low + $depth}]]
      set wing_y0 $low
      set wing_y1 [expr {$high - $halo_y}]
    }
    set wing [expr {round($place(rank_wing) * $size / 2 / ($wing_y1 - $wing_y0))}]
    make_region feed_rank${rank}_$name [list $column \
      [list [expr {$x_low - $wing}] $wing_y0 $x_low $wing_y1] \
      [list $x_high $wing_y0 [expr {$x_high + $wing}] $wing_y1]] $members($rank,$name)
  }
}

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
