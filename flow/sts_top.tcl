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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)        0.45
set place(rank_fill)      0.35
set place(scan_not_last)  {stage_first}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts(root_buffer)   BUFx12_ASAP7_75t_L
set cts(buffers)       {BUFx12_ASAP7_75t_L}
set cts(setup_margin)  10
set cts(hold_margin)   10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(adjustment)             0.25
set route(congestion_iterations)  30
set route(setup_margin)           5
set route(hold_margin)            10
set route(end_iteration)          20
set route(fill_cells)             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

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

# The stream's beat (tdata 0-511, tkeep 512-575, tlast 576) is split over the
# east-west channels by their free tracks: 141 bits in N, 198 bits with the
# control in C and 237 bits in S.
proc feed_channel {bit} {
  if {$bit <= 140} {
    return N
  } elseif {$bit <= 338 || $bit == 576} {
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
