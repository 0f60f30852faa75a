# ----------------------------------------------------------------------------
# sts_top_pins.tcl : top pins by interface, edge and channel
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return $names
}

proc region {edge low high} {
  format "%s:%.3f-%.3f" $edge [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}

# ----------------------------------------------------------------------------
# Stream pins by channel
# ----------------------------------------------------------------------------

# Each stream bit enters on the west edge and leaves on the east edge within
# the east-west channel that carries it, on M4 and M6.
foreach side {west east} {
  foreach name {N C S} {
    set feed($side,$name) {}
  }
}
foreach port [port_names {^feed_(in|out)_t}] {
  set side [expr {[string match feed_in_* $port] ? "west" : "east"}]
  if {[regexp {_t(valid|ready)$} $port]} {
    lappend feed($side,C) $port
  } else {
    lappend feed($side,[feed_channel [feed_bit $port]]) $port
  }
}
foreach side {west east} {
  set edge [expr {$side eq "west" ? "left" : "right"}]
  foreach name {N C S} {
    lassign [channel_band $name] low high
    set_io_pin_constraint -pin_names $feed($side,$name) -region [region $edge $low $high]
  }
}

# ----------------------------------------------------------------------------
# Commands, events, releases and scan
# ----------------------------------------------------------------------------

# Commands, events and scan enter at the north edge centre. Releases leave at
# the south edge centre, where the merge root sits.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set north_half [ord::microns_to_dbu 120]
set south_half [ord::microns_to_dbu 60]
set_io_pin_constraint -pin_names [port_names {^(core_clk|core_rst_n|cmd_|evt_|scan_)}] \
  -region [region top [expr {$centre - $north_half}] [expr {$centre + $north_half}]]
set_io_pin_constraint -pin_names [port_names {^rel_}] \
  -region [region bottom [expr {$centre - $south_half}] [expr {$centre + $south_half}]]

# ----------------------------------------------------------------------------
# Ring and stream clock
# ----------------------------------------------------------------------------

# The ring enters on the west edge beside the north row, next to the ring
# controller. The stream's clock and reset enter just above the C channel,
# between the two halves of each rank.
lassign [channel_band C] centre_low centre_high
lassign [channel_band N] north_low north_high
set_io_pin_constraint -pin_names [port_names {^ring_}] \
  -region [region left [expr {$north_low - [ord::microns_to_dbu 80]}] \
    [expr {$north_low - [ord::microns_to_dbu 10]}]]
set_io_pin_constraint -pin_names [port_names {^feed_(clk|rst_n)$}] \
  -region [region left [expr {$centre_high + [ord::microns_to_dbu 2]}] \
    [expr {$centre_high + [ord::microns_to_dbu 8]}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The 200 bits of S take about every other track of M4 and M6 on its
# 11.9 um, so pins come within 0.6 um of the die corners. A pin right on the
# corner could not be reached by detailed routing (DRT-0255 on
# feed_out_tdata[387]).
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 0.6 \
  -min_distance 1 -min_distance_in_tracks
