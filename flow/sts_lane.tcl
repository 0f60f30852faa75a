# ----------------------------------------------------------------------------
# sts_lane.tcl : lane partition settings by flow stage
# ----------------------------------------------------------------------------

set design(top)         sts_lane
set design(clock)       core_clk
set design(scan_enable) scan_en

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth(flavour)  L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(core_size)        {187.434 133.920}
set floorplan(max_utilization)  0.56
set floorplan(halo)             2.0
set floorplan(script)           flow/sts_lane_floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)        0.62
set place(setup_margin)   20
set place(pins)           flow/sts_lane_pins.tcl
set place(scan_chains)    4
set place(scan_not_last)  {stage_first}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts(root_buffer)       BUFx12_ASAP7_75t_L
set cts(buffers)           {BUFx12_ASAP7_75t_L}
set cts(stronger_buffers)  {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The estimate at the tree fell short of the routed clock slew by up to a
# quarter on gated leaves (55 against 72 ps at SS, run 10).
set cts(max_slew)          50
# Two level-3 row clock branches of about 85 um from a level-2 buffer to its
# leaf buffers read 96 and 98 ps routed at SS where the tree's estimate gave
# under 50 (run 13), so long clock nets are split.
set cts(max_wire)          50
set cts(setup_margin)      20
set cts(hold_margin)       10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(adjustment)             0.25
set route(congestion_iterations)  30
set route(setup_margin)           15
set route(hold_margin)            10
# A 47-load net of 50 um read 395 ps of slew routed against under 320 at
# global route (run 13): the fitted layer values leave out via resistance,
# which such nets gather at every pin.
# At 25% the routed lane still had 14 pins at FF up to 323.9 ps against
# 320 (run 14), a growth of up to 35% over the global-route target.
set route(slew_margin)            35
# Scan inputs under this much hold at global route get a delay cell
# (pad_scan_hops in load.tcl): routing cost three hops 20 ps (run 14).
set route(scan_hold_margin)       25
set route(scan_pad_cell)          HB1xp67_ASAP7_75t_R
set route(clock_slew)             64
set route(fill_cells)             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
