# ----------------------------------------------------------------------------
# sts_top.tcl : top-level settings by flow stage
# ----------------------------------------------------------------------------

set design(top)         sts_top
set design(clock)       core_clk
set design(scan_enable) scan_en

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth(flavour)   L
set synth(period_ps) 1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(channel)  12.0
set floorplan(grid_x)   0.576
set floorplan(grid_y)   0.192
set floorplan(halo_x)   1.08
set floorplan(halo_y)   0.54
set floorplan(m7_width) 0.544
set floorplan(m7_space) 0.544

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)        0.45
set place(rank_fill)      0.35
# Stream bits of N and S stand as slices in rows (sts_top_regions.tcl): six
# columns of at most 33 slices, each slice about 3.8 um wide, at a pitch that
# leaves half the rows' length to the repair and clock buffers.
set place(slice_columns)  6
set place(slice_pitch)    6.5
set place(match_gap)      16.0
set place(match_length)   50.0
set place(scan_not_last)  {stage_first}
set place(hop_buffer)     BUFx4f_ASAP7_75t_L
# The stream bits between the ranks are buffered at this length before any
# other repair. In run 26b, 17 of the 20 nets whose loads missed the 320 ps
# slew limit at SS were such bits, each the last of three BUFx3 stages from
# the first rank, 157 to 196 um long (half perimeter); no net under 157 um
# missed but one of fanout 126. With the extraction's 5.2 kOhm and 35 fF on
# one such net, sign-off read 448 ps at its far end where the placement
# estimate read 197 ps and the global-route estimate 243 ps, so repair on an
# estimate let them pass. At 120 um the slowest corner's far-end slew on M2
# scales to about 240 ps. The bits have over 600 ps of setup slack, so the
# stages that a shorter spacing adds cost nothing that binds.
set place(stream_wire)    120
# The command and event inputs run along the north edge from their ports to
# the command router and the event broadcast. In run 31 cmd_data[77] ran
# 275 um in two nets of 127 and 130 um (83 and 94 ps of extracted wire
# delay, 252 and 288 ps of slew at their loads) into
# u_cmd_router/held_lane[*], whose paths then had 5 ps of setup only while
# their registers were clocked 50 to 55 ps after the mean, at the edge of
# the port-skew limit; pulling them in cost 15 to 26 ps. Every net of these
# ports' buffer trees is split at port_wire before the timing repair, on the
# placement estimate, which reads such a wire short by about 2.7 times.
set place(port_wire)      60
set place(port_wire_ports) {cmd_valid cmd_data[*] evt_valid evt_data[*]}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Sessions from the tree on load the slow and the fast corner together. The
# SDC then takes each clock's port-budget reference register as the sign-off
# takes it at the slow corner (sts_port_reference in sts_top.sdc), so that
# the flow's slow corner times the ports as the sign-off does.
set ::sts_reference_corner slow

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The margins stand for the change from the placement estimate to the
# global route. On the global route one critical endpoint in ten lost more
# than 50 ps of setup, and the stream inputs lost up to 40 ps of hold.
set cts(root_buffer)   BUFx12_ASAP7_75t_L
set cts(buffers)       {BUFx12_ASAP7_75t_L}
set cts(setup_margin)  40
set cts(hold_margin)   20
set cts(slew_margin)   20
set cts(cap_margin)    20

# The trunk runs on channel centre lines with a repeater at least every
# 90 um, since the fitted clock wire gives a BUFx12 about 50 ps of slew at
# SS over that length. Balancing adds delay stages at each early tap. They
# were BUFx4 (24.1 ps a stage at SS, 2.12 uW at TT), and in run 27 the ten
# or more that stand beside each of the clock gates feed_clk_tap_S1_gate19
# to gate24 in channel S gave the die's worst VSS drop, 1.81% at one of
# them, where the same channel one lane column away read about 8.5 mV.
# HB1xp67 of the same flavour gives 19.0 ps a stage at SS for 0.57 uW at TT
# (a chain of six, one stage as load, 2.0 toggles a cycle), 2.8 times less
# power for the same delay, and keeps LVT's corner scaling (SS to FF 1.9,
# BUFx4 1.7), so that the taps stay balanced at TT and FF as well.
set cts(trunk_buffer)       BUFx12_ASAP7_75t_L
set cts(delay_buffer)       HB1xp67_ASAP7_75t_L
set cts(repeater_distance)  90
# Leaf nets of up to 100 um left 32 output registers of the second stream
# rank at 75.3 ps of clock slew at TT (run 15), where the lane's 50 um
# bound holds 40 ps.
set cts(leaf_wire)          50
set cts(balance_passes)     3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(adjustment)             0.25
set route(congestion_iterations)  30
set route(setup_margin)           5
set route(setup_passes)           10
set route(hold_margin)            10
# Scan inputs under this much hold at global route get a delay cell
# (pad_scan_hops in load.tcl): routing took up to 29 ps of FF hold from the
# global-route figure (run 15).
set route(scan_hold_margin)       30
set route(scan_pad_cell)          HB1xp67_ASAP7_75t_R
set route(end_iteration)          64
set route(fill_cells)             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set route(lane_margin)            2.0

# Over a lane the top routes on M7 alone, so a net between two cells beside
# the same lane row, but in different north-south channels, must leave
# through an east-west channel and come back. The placement estimate takes
# the straight line and misses up to twice the lane depth. Buffers and
# inverters on such nets are moved to the edge of the nearest east-west
# channel and legalised, until none is left. Other cells stay, because the
# stream ranks fill the north-south channels beside the lanes on purpose,
# and moving them crowded the crossings past what the router could resolve.
# A pin within route(lane_margin) of a row's edge counts as in the channel.
proc move_to_channels {} {
  set block     [ord::get_db_block]
  set margin    [ord::microns_to_dbu $::route(lane_margin)]
  set repeaters {}
  set rows      {}
  foreach lane {4 0} {
    lassign [lane_box $lane] x_low y_low x_high y_high
    lappend rows [list $y_low $y_high]
  }
  set edges {}
  foreach lane {0 1 2 3} {
    lappend edges [lindex [lane_box $lane] 2]
  }

  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set moves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set beside {}
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set name [$master getName]
        if {![dict exists $repeaters $name]} {
          set cell [lindex [get_lib_cells -quiet */$name] 0]
          dict set repeaters $name [expr {$cell ne ""
            && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        }
        set movable [expr {[dict get $repeaters $name] && ![$inst isFixed]}]
        lassign [$iterm getAvgXY] found x y
        foreach row $rows {
          lassign $row low high
          if {$y > $low + $margin && $y < $high - $margin} {
            set gap 0
            foreach edge $edges {
              if {$x > $edge} {
                incr gap
              }
            }
            lappend beside [list $row $gap $inst $movable]
          }
        }
      }
      foreach first $beside {
        foreach second $beside {
          if {[lindex $first 3] && [lindex $first 0] eq [lindex $second 0]
              && [lindex $first 1] != [lindex $second 1]} {
            dict set moves [lindex $first 2] [lindex $first 0]
          }
        }
      }
    }
    if {[dict size $moves] == 0} {
      break
    }

    dict for {inst row} $moves {
      lassign $row low high
      lassign [$inst getLocation] x y
      if {$y - $low < $high - $y} {
        set y [expr {$low - [[$inst getMaster] getHeight]}]
      } else {
        set y $high
      }
      $inst setLocation $x $y
    }
    incr total [dict size $moves]
    detailed_placement -max_displacement {500 100}
  }
  puts "moved $total repeaters beside the lanes to east-west channels"
  return $total
}

# ----------------------------------------------------------------------------
# Floorplan queries
# ----------------------------------------------------------------------------

# Outline of lane N as {xMin yMin xMax yMax} in dbu
proc lane_box {index} {
  set inst [[ord::get_db_block] findInst u_lane$index]
  if {$inst eq "NULL"} {
    error "sts_top: no instance u_lane$index"
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# East-west channels as {low high} in dbu: S below the south row, C between
# the rows and N above the north row.
proc channel_band {name} {
  set die_top [[[ord::get_db_block] getDieArea] yMax]
  switch $name {
    S { return [list 0 [lindex [lane_box 4] 1]] }
    C { return [list [lindex [lane_box 4] 3] [lindex [lane_box 0] 1]] }
    N { return [list [lindex [lane_box 0] 3] $die_top] }
  }
  error "sts_top: unknown channel $name"
}

# M7 supply pairs as {x_low x_high} in um: ten to a lane pitch, one down the
# middle of each north-south channel
proc supply_pairs {} {
  global floorplan
  set die_width  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set lane_pitch [ord::dbu_to_microns [expr {[lindex [lane_box 1] 0] - [lindex [lane_box 0] 0]}]]
  set west_gap   [ord::dbu_to_microns [lindex [lane_box 0] 0]]
  set width      $floorplan(m7_width)
  set space      $floorplan(m7_space)
  set pitch      [expr {$lane_pitch / 10.0}]
  set pairs      {}
  for {set x [expr {$west_gap / 2.0 - $width - $space / 2.0}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    lappend pairs [list $x [expr {$x + 2 * $width + $space}]]
  }
  return $pairs
}

# The stream's beat (tdata 0-511, tkeep 512-575, tlast 576) is split over the
# east-west channels by clock-gate group (64 bits, the last with tlast): bits
# 0 to 191 in N, 192 to 383 with the control in C and 384 to 576 in S. A
# group split over two channels hung its registers up to 130 um apart below
# one gate, and its last register missed the port-register skew of feed_clk
# (78.3 ps against 62.05 at SS, run 17).
proc feed_channel {bit} {
  if {$bit <= 191} {
    return N
  } elseif {$bit <= 383} {
    return C
  }
  return S
}

# Beat bit of a stream port
proc feed_bit {port} {
  if {[regexp {_tdata\[(\d+)\]$} $port -> index]} {
    return $index
  } elseif {[regexp {_tkeep\[(\d+)\]$} $port -> index]} {
    return [expr {512 + $index}]
  } elseif {[regexp {_tlast$} $port]} {
    return 576
  }
  error "sts_top: $port carries no beat bit"
}

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

# Timing views of the lane for each corner of the session
proc read_lane_views {} {
  global corners
  set views {slow SS fast FF}
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_liberty -corner $corner \
        [file join $::env(LANE_VIEWS) sts_lane_[dict get $views $corner].lib]
    }
  } else {
    read_liberty [file join $::env(LANE_VIEWS) sts_lane_[dict get $views $corners].lib]
  }
}

# Clock latency with each lane's own insertion delay added, one corner at a
# time, appended to a clock report
proc report_lane_latency {file_name} {
  global corners result_dir
  set path [file join $result_dir $file_name]
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    set channel [open $path a]
    puts $channel "\ncorner $corner, lane insertion delay included\n"
    close $channel
    report_clock_latency -include_internal_latency {*}$scene -digits 1 >> $path
    report_clock_skew -setup -include_internal_latency {*}$scene -digits 1 >> $path
  }
}
