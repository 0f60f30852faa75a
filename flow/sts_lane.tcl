# ----------------------------------------------------------------------------
# sts_lane.tcl : lane partition settings by flow stage
# ----------------------------------------------------------------------------

set design(top)         sts_lane
set design(scan_enable) scan_en

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth(flavour)  L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(utilization)  0.53
set floorplan(aspect)       1.4
set floorplan(halo)         2.0
set floorplan(script)       flow/sts_lane_floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)        0.62
set place(pins)           flow/sts_lane_pins.tcl
set place(scan_chains)    4
set place(scan_not_last)  {stage_first}
