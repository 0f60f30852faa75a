# ----------------------------------------------------------------------------
# sts_top_regions.tcl : stream rank and ring controller regions
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set halo_x [ord::microns_to_dbu $floorplan(halo_x)]

proc make_region {name x_low y_low x_high y_high members} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-16s %5d cells  %8.3f %8.3f %8.3f %8.3f" $name [llength $members] \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
    [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
}

# ----------------------------------------------------------------------------
# Stream ranks
# ----------------------------------------------------------------------------

# Rank 0 stands in the north-south channel between columns 0 and 1, rank 1
# between columns 2 and 3. Each rank has one region for each east-west
# channel, at the crossing, so that a bit's path never leaves its channel.
# Registers follow the beat bit in their name (out_tdata, out_tkeep or
# skid_beat); the rank's other registers are control and go to C. The clock
# gates stay out of the regions, because a gate whose 64 registers lie in N
# or S was dragged up to 120 um back to C after the tree was built.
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
  } elseif {[$master isSequential]} {
    set name C
  } else {
    continue
  }
  lappend members($rank,$name) $inst
  set area($rank,$name) [expr {$area($rank,$name) + double([$master getWidth]) * [$master getHeight]}]
}

# Each region is as deep as its registers need at the rank fill, which leaves
# room for their multiplexers and repair buffers.
foreach {rank west_lane east_lane} {0 0 1 1 2 3} {
  set x_low  [expr {[lindex [lane_box $west_lane] 2] + $halo_x}]
  set x_high [expr {[lindex [lane_box $east_lane] 0] - $halo_x}]
  foreach name {N C S} {
    if {[llength $members($rank,$name)] == 0} {
      error "regions: no registers of u_feed_rank$rank in channel $name"
    }
    set depth [expr {round($area($rank,$name) / ($x_high - $x_low) / $place(rank_fill))}]
    lassign [channel_band $name] low high
    switch $name {
      N { set y_low [expr {$high - $depth}]; set y_high $high }
      S { set y_low $low; set y_high [expr {$low + $depth}] }
      C {
        set y_low  [expr {($low + $high - $depth) / 2}]
        set y_high [expr {$y_low + $depth}]
      }
    }
    make_region feed_rank${rank}_$name $x_low $y_low $x_high $y_high $members($rank,$name)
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
make_region ring_ctrl 0 $y_low [expr {$x_low - $halo_x}] [lindex [channel_band N] 0] $ring
