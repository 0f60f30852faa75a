# ----------------------------------------------------------------------------
# sts_lane.toml : lane partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/sts_lane.limits.toml"
design  = "designs/sts_lane.json"

[files]
synth = "build/sts_lane/synth.v"
odb   = "build/sts_lane/final.odb"
gds   = "build/sts_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sts_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sts_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets towards the top
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.667]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after floorplan and the four chains are stitched after placement"
