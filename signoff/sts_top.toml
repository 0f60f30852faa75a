# ----------------------------------------------------------------------------
# sts_top.toml : top-level sign-off configuration
# ----------------------------------------------------------------------------

include  = "signoff/sts_top.limits.toml"
design   = "designs/sts_top.json"
patience = 4

[files]
synth = "build/sts_top/synth.v"
odb   = "build/sts_top/final.odb"
gds   = "build/sts_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sts_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sts_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan pins in function
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# Lane partition and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "sts_lane"
lef  = "build/sts_top/lane/sts_lane.lef"
gds  = "build/sts_lane/final.gds"
lib  = { slow = "build/sts_top/lane/sts_lane_SS.lib", typical = "build/sts_top/lane/sts_lane_TT.lib", fast = "build/sts_top/lane/sts_lane_FF.lib" }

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "ring_rst_n", "feed_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops in every domain that uses it"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "ring_rst_n", "feed_rst_n"]
reason = "in shift the synchronizer flops take their scan inputs, and the resets are held high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_ctrl.request_toggle", "u_ring_ctrl.acknowledge_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_ctrl.request_word", "u_ring_ctrl.u_port.request_write", "u_ring_ctrl.reply_error", "u_ring_ctrl.reply_data"]
reason = "request and reply words, held until the other domain has seen the toggle that follows them"

# ----------------------------------------------------------------------------
# Reserved command and event bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]",
  "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
  "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]",
  "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
  "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]",
  "cmd_data[62]", "cmd_data[63]", "cmd_data[64]", "evt_data[32]", "evt_data[33]", "evt_data[34]",
  "evt_data[35]", "evt_data[36]", "evt_data[37]", "evt_data[38]", "evt_data[39]", "evt_data[40]",
  "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]",
  "evt_data[47]",
]
reason = "reserved fields of the command (bits 64:32) and the price event (bits 47:32) are ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after floorplan and the chains are stitched through the lanes after placement"

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Each rail has a bump every 50 um on each of its M9 straps, VDD rows at y = 25 + 50k and VSS
# rows at y = 50 + 50k, and each bump feeds its strap at three points under its 16 um pad.

[power]
sources.VDD = [
  ["M9", 985.000, 19.000], ["M9", 985.000, 25.000], ["M9", 985.000, 31.000], ["M9", 985.000, 69.000],
  ["M9", 985.000, 75.000], ["M9", 985.000, 81.000], ["M9", 985.000, 119.000], ["M9", 985.000, 125.000],
  ["M9", 985.000, 131.000], ["M9", 985.000, 169.000], ["M9", 985.000, 175.000], ["M9", 985.000, 181.000],
  ["M9", 985.000, 219.000], ["M9", 985.000, 225.000], ["M9", 985.000, 231.000], ["M9", 985.000, 269.000],
  ["M9", 985.000, 275.000], ["M9", 985.000, 281.000], ["M9", 985.000, 319.000], ["M9", 985.000, 325.000],
  ["M9", 985.000, 331.000], ["M9", 935.000, 19.000], ["M9", 935.000, 25.000], ["M9", 935.000, 31.000],
  ["M9", 935.000, 69.000], ["M9", 935.000, 75.000], ["M9", 935.000, 81.000], ["M9", 935.000, 119.000],
  ["M9", 935.000, 125.000], ["M9", 935.000, 131.000], ["M9", 935.000, 169.000], ["M9", 935.000, 175.000],
  ["M9", 935.000, 181.000], ["M9", 935.000, 219.000], ["M9", 935.000, 225.000], ["M9", 935.000, 231.000],
  ["M9", 935.000, 269.000], ["M9", 935.000, 275.000], ["M9", 935.000, 281.000], ["M9", 935.000, 319.000],
  ["M9", 935.000, 325.000], ["M9", 935.000, 331.000], ["M9", 885.000, 19.000], ["M9", 885.000, 25.000],
  ["M9", 885.000, 31.000], ["M9", 885.000, 69.000], ["M9", 885.000, 75.000], ["M9", 885.000, 81.000],
  ["M9", 885.000, 119.000], ["M9", 885.000, 125.000], ["M9", 885.000, 131.000], ["M9", 885.000, 169.000],
  ["M9", 885.000, 175.000], ["M9", 885.000, 181.000], ["M9", 885.000, 219.000], ["M9", 885.000, 225.000],
  ["M9", 885.000, 231.000], ["M9", 885.000, 269.000], ["M9", 885.000, 275.000], ["M9", 885.000, 281.000],
  ["M9", 885.000, 319.000], ["M9", 885.000, 325.000], ["M9", 885.000, 331.000], ["M9", 835.000, 19.000],
  ["M9", 835.000, 25.000], ["M9", 835.000, 31.000], ["M9", 835.000, 69.000], ["M9", 835.000, 75.000],
  ["M9", 835.000, 81.000], ["M9", 835.000, 119.000], ["M9", 835.000, 125.000], ["M9", 835.000, 131.000],
  ["M9", 835.000, 169.000], ["M9", 835.000, 175.000], ["M9", 835.000, 181.000], ["M9", 835.000, 219.000],
  ["M9", 835.000, 225.000], ["M9", 835.000, 231.000], ["M9", 835.000, 269.000], ["M9", 835.000, 275.000],
  ["M9", 835.000, 281.000], ["M9", 835.000, 319.000], ["M9", 835.000, 325.000], ["M9", 835.000, 331.000],
  ["M9", 785.000, 19.000], ["M9", 785.000, 25.000], ["M9", 785.000, 31.000], ["M9", 785.000, 69.000],
  ["M9", 785.000, 75.000], ["M9", 785.000, 81.000], ["M9", 785.000, 119.000], ["M9", 785.000, 125.000],
  ["M9", 785.000, 131.000], ["M9", 785.000, 169.000], ["M9", 785.000, 175.000], ["M9", 785.000, 181.000],
  ["M9", 785.000, 219.000], ["M9", 785.000, 225.000], ["M9", 785.000, 231.000], ["M9", 785.000, 269.000],
  ["M9", 785.000, 275.000], ["M9", 785.000, 281.000], ["M9", 785.000, 319.000], ["M9", 785.000, 325.000],
  ["M9", 785.000, 331.000], ["M9", 735.000, 19.000], ["M9", 735.000, 25.000], ["M9", 735.000, 31.000],
  ["M9", 735.000, 69.000], ["M9", 735.000, 75.000], ["M9", 735.000, 81.000], ["M9", 735.000, 119.000],
  ["M9", 735.000, 125.000], ["M9", 735.000, 131.000], ["M9", 735.000, 169.000], ["M9", 735.000, 175.000],
  ["M9", 735.000, 181.000], ["M9", 735.000, 219.000], ["M9", 735.000, 225.000], ["M9", 735.000, 231.000],
  ["M9", 735.000, 269.000], ["M9", 735.000, 275.000], ["M9", 735.000, 281.000], ["M9", 735.000, 319.000],
  ["M9", 735.000, 325.000], ["M9", 735.000, 331.000], ["M9", 685.000, 19.000], ["M9", 685.000, 25.000],
  ["M9", 685.000, 31.000], ["M9", 685.000, 69.000], ["M9", 685.000, 75.000], ["M9", 685.000, 81.000],
  ["M9", 685.000, 119.000], ["M9", 685.000, 125.000], ["M9", 685.000, 131.000], ["M9", 685.000, 169.000],
  ["M9", 685.000, 175.000], ["M9", 685.000, 181.000], ["M9", 685.000, 219.000], ["M9", 685.000, 225.000],
  ["M9", 685.000, 231.000], ["M9", 685.000, 269.000], ["M9", 685.000, 275.000], ["M9", 685.000, 281.000],
  ["M9", 685.000, 319.000], ["M9", 685.000, 325.000], ["M9", 685.000, 331.000], ["M9", 635.000, 19.000],
  ["M9", 635.000, 25.000], ["M9", 635.000, 31.000], ["M9", 635.000, 69.000], ["M9", 635.000, 75.000],
  ["M9", 635.000, 81.000], ["M9", 635.000, 119.000], ["M9", 635.000, 125.000], ["M9", 635.000, 131.000],
  ["M9", 635.000, 169.000], ["M9", 635.000, 175.000], ["M9", 635.000, 181.000], ["M9", 635.000, 219.000],
  ["M9", 635.000, 225.000], ["M9", 635.000, 231.000], ["M9", 635.000, 269.000], ["M9", 635.000, 275.000],
  ["M9", 635.000, 281.000], ["M9", 635.000, 319.000], ["M9", 635.000, 325.000], ["M9", 635.000, 331.000],
  ["M9", 585.000, 19.000], ["M9", 585.000, 25.000], ["M9", 585.000, 31.000], ["M9", 585.000, 69.000],
  ["M9", 585.000, 75.000], ["M9", 585.000, 81.000], ["M9", 585.000, 119.000], ["M9", 585.000, 125.000],
  ["M9", 585.000, 131.000], ["M9", 585.000, 169.000], ["M9", 585.000, 175.000], ["M9", 585.000, 181.000],
  ["M9", 585.000, 219.000], ["M9", 585.000, 225.000], ["M9", 585.000, 231.000], ["M9", 585.000, 269.000],
  ["M9", 585.000, 275.000], ["M9", 585.000, 281.000], ["M9", 585.000, 319.000], ["M9", 585.000, 325.000],
  ["M9", 585.000, 331.000], ["M9", 535.000, 19.000], ["M9", 535.000, 25.000], ["M9", 535.000, 31.000],
  ["M9", 535.000, 69.000], ["M9", 535.000, 75.000], ["M9", 535.000, 81.000], ["M9", 535.000, 119.000],
  ["M9", 535.000, 125.000], ["M9", 535.000, 131.000], ["M9", 535.000, 169.000], ["M9", 535.000, 175.000],
  ["M9", 535.000, 181.000], ["M9", 535.000, 219.000], ["M9", 535.000, 225.000], ["M9", 535.000, 231.000],
  ["M9", 535.000, 269.000], ["M9", 535.000, 275.000], ["M9", 535.000, 281.000], ["M9", 535.000, 319.000],
  ["M9", 535.000, 325.000], ["M9", 535.000, 331.000], ["M9", 485.000, 19.000], ["M9", 485.000, 25.000],
  ["M9", 485.000, 31.000], ["M9", 485.000, 69.000], ["M9", 485.000, 75.000], ["M9", 485.000, 81.000],
  ["M9", 485.000, 119.000], ["M9", 485.000, 125.000], ["M9", 485.000, 131.000], ["M9", 485.000, 169.000],
  ["M9", 485.000, 175.000], ["M9", 485.000, 181.000], ["M9", 485.000, 219.000], ["M9", 485.000, 225.000],
  ["M9", 485.000, 231.000], ["M9", 485.000, 269.000], ["M9", 485.000, 275.000], ["M9", 485.000, 281.000],
  ["M9", 485.000, 319.000], ["M9", 485.000, 325.000], ["M9", 485.000, 331.000], ["M9", 435.000, 19.000],
  ["M9", 435.000, 25.000], ["M9", 435.000, 31.000], ["M9", 435.000, 69.000], ["M9", 435.000, 75.000],
  ["M9", 435.000, 81.000], ["M9", 435.000, 119.000], ["M9", 435.000, 125.000], ["M9", 435.000, 131.000],
  ["M9", 435.000, 169.000], ["M9", 435.000, 175.000], ["M9", 435.000, 181.000], ["M9", 435.000, 219.000],
  ["M9", 435.000, 225.000], ["M9", 435.000, 231.000], ["M9", 435.000, 269.000], ["M9", 435.000, 275.000],
  ["M9", 435.000, 281.000], ["M9", 435.000, 319.000], ["M9", 435.000, 325.000], ["M9", 435.000, 331.000],
  ["M9", 385.000, 19.000], ["M9", 385.000, 25.000], ["M9", 385.000, 31.000], ["M9", 385.000, 69.000],
  ["M9", 385.000, 75.000], ["M9", 385.000, 81.000], ["M9", 385.000, 119.000], ["M9", 385.000, 125.000],
  ["M9", 385.000, 131.000], ["M9", 385.000, 169.000], ["M9", 385.000, 175.000], ["M9", 385.000, 181.000],
  ["M9", 385.000, 219.000], ["M9", 385.000, 225.000], ["M9", 385.000, 231.000], ["M9", 385.000, 269.000],
  ["M9", 385.000, 275.000], ["M9", 385.000, 281.000], ["M9", 385.000, 319.000], ["M9", 385.000, 325.000],
  ["M9", 385.000, 331.000], ["M9", 335.000, 19.000], ["M9", 335.000, 25.000], ["M9", 335.000, 31.000],
  ["M9", 335.000, 69.000], ["M9", 335.000, 75.000], ["M9", 335.000, 81.000], ["M9", 335.000, 119.000],
  ["M9", 335.000, 125.000], ["M9", 335.000, 131.000], ["M9", 335.000, 169.000], ["M9", 335.000, 175.000],
  ["M9", 335.000, 181.000], ["M9", 335.000, 219.000], ["M9", 335.000, 225.000], ["M9", 335.000, 231.000],
  ["M9", 335.000, 269.000], ["M9", 335.000, 275.000], ["M9", 335.000, 281.000], ["M9", 335.000, 319.000],
  ["M9", 335.000, 325.000], ["M9", 335.000, 331.000], ["M9", 285.000, 19.000], ["M9", 285.000, 25.000],
  ["M9", 285.000, 31.000], ["M9", 285.000, 69.000], ["M9", 285.000, 75.000], ["M9", 285.000, 81.000],
  ["M9", 285.000, 119.000], ["M9", 285.000, 125.000], ["M9", 285.000, 131.000], ["M9", 285.000, 169.000],
  ["M9", 285.000, 175.000], ["M9", 285.000, 181.000], ["M9", 285.000, 219.000], ["M9", 285.000, 225.000],
  ["M9", 285.000, 231.000], ["M9", 285.000, 269.000], ["M9", 285.000, 275.000], ["M9", 285.000, 281.000],
  ["M9", 285.000, 319.000], ["M9", 285.000, 325.000], ["M9", 285.000, 331.000], ["M9", 235.000, 19.000],
  ["M9", 235.000, 25.000], ["M9", 235.000, 31.000], ["M9", 235.000, 75.000], ["M9", 235.000, 81.000],
  ["M9", 235.000, 119.000], ["M9", 235.000, 125.000], ["M9", 235.000, 131.000], ["M9", 235.000, 169.000],
  ["M9", 235.000, 175.000], ["M9", 235.000, 181.000], ["M9", 235.000, 219.000], ["M9", 235.000, 225.000],
  ["M9", 235.000, 231.000], ["M9", 235.000, 269.000], ["M9", 235.000, 275.000], ["M9", 235.000, 281.000],
  ["M9", 235.000, 319.000], ["M9", 235.000, 325.000], ["M9", 235.000, 331.000], ["M9", 185.000, 19.000],
  ["M9", 185.000, 25.000], ["M9", 185.000, 31.000], ["M9", 185.000, 69.000], ["M9", 185.000, 75.000],
  ["M9", 185.000, 81.000], ["M9", 185.000, 119.000], ["M9", 185.000, 125.000], ["M9", 185.000, 131.000],
  ["M9", 185.000, 169.000], ["M9", 185.000, 175.000], ["M9", 185.000, 181.000], ["M9", 185.000, 219.000],
  ["M9", 185.000, 225.000], ["M9", 185.000, 231.000], ["M9", 185.000, 269.000], ["M9", 185.000, 275.000],
  ["M9", 185.000, 281.000], ["M9", 185.000, 319.000], ["M9", 185.000, 325.000], ["M9", 185.000, 331.000],
  ["M9", 135.000, 19.000], ["M9", 135.000, 25.000], ["M9", 135.000, 31.000], ["M9", 135.000, 69.000],
  ["M9", 135.000, 75.000], ["M9", 135.000, 81.000], ["M9", 135.000, 119.000], ["M9", 135.000, 125.000],
  ["M9", 135.000, 131.000], ["M9", 135.000, 169.000], ["M9", 135.000, 175.000], ["M9", 135.000, 181.000],
  ["M9", 135.000, 219.000], ["M9", 135.000, 225.000], ["M9", 135.000, 231.000], ["M9", 135.000, 269.000],
  ["M9", 135.000, 275.000], ["M9", 135.000, 281.000], ["M9", 135.000, 319.000], ["M9", 135.000, 325.000],
  ["M9", 135.000, 331.000], ["M9", 85.000, 19.000], ["M9", 85.000, 25.000], ["M9", 85.000, 31.000],
  ["M9", 85.000, 69.000], ["M9", 85.000, 75.000], ["M9", 85.000, 81.000], ["M9", 85.000, 119.000],
  ["M9", 85.000, 125.000], ["M9", 85.000, 131.000], ["M9", 85.000, 169.000], ["M9", 85.000, 175.000],
  ["M9", 85.000, 181.000], ["M9", 85.000, 219.000], ["M9", 85.000, 225.000], ["M9", 85.000, 231.000],
  ["M9", 85.000, 269.000], ["M9", 85.000, 275.000], ["M9", 85.000, 281.000], ["M9", 85.000, 319.000],
  ["M9", 85.000, 325.000], ["M9", 85.000, 331.000], ["M9", 35.000, 19.000], ["M9", 35.000, 25.000],
  ["M9", 35.000, 31.000], ["M9", 35.000, 69.000], ["M9", 35.000, 75.000], ["M9", 35.000, 81.000],
  ["M9", 35.000, 119.000], ["M9", 35.000, 125.000], ["M9", 35.000, 131.000], ["M9", 35.000, 169.000],
  ["M9", 35.000, 175.000], ["M9", 35.000, 181.000], ["M9", 35.000, 219.000], ["M9", 35.000, 225.000],
  ["M9", 35.000, 231.000], ["M9", 35.000, 269.000], ["M9", 35.000, 275.000], ["M9", 35.000, 281.000],
  ["M9", 35.000, 319.000], ["M9", 35.000, 325.000], ["M9", 35.000, 331.000],
]
sources.VSS = [
  ["M9", 960.000, 44.000], ["M9", 960.000, 50.000], ["M9", 960.000, 56.000], ["M9", 960.000, 94.000],
  ["M9", 960.000, 100.000], ["M9", 960.000, 106.000], ["M9", 960.000, 144.000], ["M9", 960.000, 150.000],
  ["M9", 960.000, 156.000], ["M9", 960.000, 194.000], ["M9", 960.000, 200.000], ["M9", 960.000, 206.000],
  ["M9", 960.000, 244.000], ["M9", 960.000, 250.000], ["M9", 960.000, 256.000], ["M9", 960.000, 294.000],
  ["M9", 960.000, 300.000], ["M9", 960.000, 306.000], ["M9", 960.000, 344.000], ["M9", 960.000, 350.000],
  ["M9", 960.000, 356.000], ["M9", 910.000, 44.000], ["M9", 910.000, 50.000], ["M9", 910.000, 56.000],
  ["M9", 910.000, 94.000], ["M9", 910.000, 100.000], ["M9", 910.000, 106.000], ["M9", 910.000, 144.000],
  ["M9", 910.000, 150.000], ["M9", 910.000, 156.000], ["M9", 910.000, 194.000], ["M9", 910.000, 200.000],
  ["M9", 910.000, 206.000], ["M9", 910.000, 244.000], ["M9", 910.000, 250.000], ["M9", 910.000, 256.000],
  ["M9", 910.000, 294.000], ["M9", 910.000, 300.000], ["M9", 910.000, 306.000], ["M9", 910.000, 344.000],
  ["M9", 910.000, 350.000], ["M9", 910.000, 356.000], ["M9", 860.000, 44.000], ["M9", 860.000, 50.000],
  ["M9", 860.000, 56.000], ["M9", 860.000, 94.000], ["M9", 860.000, 100.000], ["M9", 860.000, 106.000],
  ["M9", 860.000, 144.000], ["M9", 860.000, 150.000], ["M9", 860.000, 156.000], ["M9", 860.000, 194.000],
  ["M9", 860.000, 200.000], ["M9", 860.000, 206.000], ["M9", 860.000, 244.000], ["M9", 860.000, 250.000],
  ["M9", 860.000, 256.000], ["M9", 860.000, 294.000], ["M9", 860.000, 300.000], ["M9", 860.000, 306.000],
  ["M9", 860.000, 344.000], ["M9", 860.000, 350.000], ["M9", 860.000, 356.000], ["M9", 810.000, 44.000],
  ["M9", 810.000, 50.000], ["M9", 810.000, 56.000], ["M9", 810.000, 94.000], ["M9", 810.000, 100.000],
  ["M9", 810.000, 106.000], ["M9", 810.000, 144.000], ["M9", 810.000, 150.000], ["M9", 810.000, 156.000],
  ["M9", 810.000, 194.000], ["M9", 810.000, 200.000], ["M9", 810.000, 206.000], ["M9", 810.000, 244.000],
  ["M9", 810.000, 250.000], ["M9", 810.000, 256.000], ["M9", 810.000, 294.000], ["M9", 810.000, 300.000],
  ["M9", 810.000, 306.000], ["M9", 810.000, 344.000], ["M9", 810.000, 350.000], ["M9", 810.000, 356.000],
  ["M9", 760.000, 44.000], ["M9", 760.000, 50.000], ["M9", 760.000, 56.000], ["M9", 760.000, 94.000],
  ["M9", 760.000, 100.000], ["M9", 760.000, 106.000], ["M9", 760.000, 144.000], ["M9", 760.000, 150.000],
  ["M9", 760.000, 156.000], ["M9", 760.000, 194.000], ["M9", 760.000, 200.000], ["M9", 760.000, 206.000],
  ["M9", 760.000, 244.000], ["M9", 760.000, 250.000], ["M9", 760.000, 256.000], ["M9", 760.000, 294.000],
  ["M9", 760.000, 300.000], ["M9", 760.000, 306.000], ["M9", 760.000, 344.000], ["M9", 760.000, 350.000],
  ["M9", 760.000, 356.000], ["M9", 710.000, 44.000], ["M9", 710.000, 50.000], ["M9", 710.000, 56.000],
  ["M9", 710.000, 94.000], ["M9", 710.000, 100.000], ["M9", 710.000, 106.000], ["M9", 710.000, 144.000],
  ["M9", 710.000, 150.000], ["M9", 710.000, 156.000], ["M9", 710.000, 194.000], ["M9", 710.000, 200.000],
  ["M9", 710.000, 206.000], ["M9", 710.000, 244.000], ["M9", 710.000, 250.000], ["M9", 710.000, 256.000],
  ["M9", 710.000, 294.000], ["M9", 710.000, 300.000], ["M9", 710.000, 306.000], ["M9", 710.000, 344.000],
  ["M9", 710.000, 350.000], ["M9", 710.000, 356.000], ["M9", 660.000, 44.000], ["M9", 660.000, 50.000],
  ["M9", 660.000, 56.000], ["M9", 660.000, 94.000], ["M9", 660.000, 100.000], ["M9", 660.000, 106.000],
  ["M9", 660.000, 144.000], ["M9", 660.000, 150.000], ["M9", 660.000, 156.000], ["M9", 660.000, 194.000],
  ["M9", 660.000, 200.000], ["M9", 660.000, 206.000], ["M9", 660.000, 244.000], ["M9", 660.000, 250.000],
  ["M9", 660.000, 256.000], ["M9", 660.000, 294.000], ["M9", 660.000, 300.000], ["M9", 660.000, 306.000],
  ["M9", 660.000, 344.000], ["M9", 660.000, 350.000], ["M9", 660.000, 356.000], ["M9", 610.000, 44.000],
  ["M9", 610.000, 50.000], ["M9", 610.000, 56.000], ["M9", 610.000, 94.000], ["M9", 610.000, 100.000],
  ["M9", 610.000, 106.000], ["M9", 610.000, 144.000], ["M9", 610.000, 150.000], ["M9", 610.000, 156.000],
  ["M9", 610.000, 194.000], ["M9", 610.000, 200.000], ["M9", 610.000, 244.000], ["M9", 610.000, 250.000],
  ["M9", 610.000, 256.000], ["M9", 610.000, 294.000], ["M9", 610.000, 300.000], ["M9", 610.000, 306.000],
  ["M9", 610.000, 344.000], ["M9", 610.000, 350.000], ["M9", 610.000, 356.000], ["M9", 560.000, 44.000],
  ["M9", 560.000, 50.000], ["M9", 560.000, 56.000], ["M9", 560.000, 94.000], ["M9", 560.000, 100.000],
  ["M9", 560.000, 106.000], ["M9", 560.000, 144.000], ["M9", 560.000, 150.000], ["M9", 560.000, 156.000],
  ["M9", 560.000, 194.000], ["M9", 560.000, 200.000], ["M9", 560.000, 206.000], ["M9", 560.000, 244.000],
  ["M9", 560.000, 250.000], ["M9", 560.000, 256.000], ["M9", 560.000, 294.000], ["M9", 560.000, 300.000],
  ["M9", 560.000, 306.000], ["M9", 560.000, 344.000], ["M9", 560.000, 350.000], ["M9", 560.000, 356.000],
  ["M9", 510.000, 44.000], ["M9", 510.000, 50.000], ["M9", 510.000, 56.000], ["M9", 510.000, 94.000],
  ["M9", 510.000, 100.000], ["M9", 510.000, 106.000], ["M9", 510.000, 144.000], ["M9", 510.000, 150.000],
  ["M9", 510.000, 156.000], ["M9", 510.000, 194.000], ["M9", 510.000, 200.000], ["M9", 510.000, 206.000],
  ["M9", 510.000, 244.000], ["M9", 510.000, 250.000], ["M9", 510.000, 256.000], ["M9", 510.000, 294.000],
  ["M9", 510.000, 300.000], ["M9", 510.000, 306.000], ["M9", 510.000, 344.000], ["M9", 510.000, 350.000],
  ["M9", 510.000, 356.000], ["M9", 460.000, 44.000], ["M9", 460.000, 50.000], ["M9", 460.000, 56.000],
  ["M9", 460.000, 94.000], ["M9", 460.000, 100.000], ["M9", 460.000, 106.000], ["M9", 460.000, 144.000],
  ["M9", 460.000, 150.000], ["M9", 460.000, 156.000], ["M9", 460.000, 194.000], ["M9", 460.000, 200.000],
  ["M9", 460.000, 206.000], ["M9", 460.000, 244.000], ["M9", 460.000, 250.000], ["M9", 460.000, 256.000],
  ["M9", 460.000, 294.000], ["M9", 460.000, 300.000], ["M9", 460.000, 306.000], ["M9", 460.000, 344.000],
  ["M9", 460.000, 350.000], ["M9", 460.000, 356.000], ["M9", 410.000, 44.000], ["M9", 410.000, 50.000],
  ["M9", 410.000, 56.000], ["M9", 410.000, 94.000], ["M9", 410.000, 100.000], ["M9", 410.000, 106.000],
  ["M9", 410.000, 144.000], ["M9", 410.000, 150.000], ["M9", 410.000, 156.000], ["M9", 410.000, 194.000],
  ["M9", 410.000, 200.000], ["M9", 410.000, 206.000], ["M9", 410.000, 244.000], ["M9", 410.000, 250.000],
  ["M9", 410.000, 256.000], ["M9", 410.000, 294.000], ["M9", 410.000, 300.000], ["M9", 410.000, 306.000],
  ["M9", 410.000, 344.000], ["M9", 410.000, 350.000], ["M9", 410.000, 356.000], ["M9", 360.000, 44.000],
  ["M9", 360.000, 50.000], ["M9", 360.000, 56.000], ["M9", 360.000, 94.000], ["M9", 360.000, 100.000],
  ["M9", 360.000, 106.000], ["M9", 360.000, 144.000], ["M9", 360.000, 150.000], ["M9", 360.000, 156.000],
  ["M9", 360.000, 194.000], ["M9", 360.000, 200.000], ["M9", 360.000, 206.000], ["M9", 360.000, 244.000],
  ["M9", 360.000, 250.000], ["M9", 360.000, 256.000], ["M9", 360.000, 294.000], ["M9", 360.000, 300.000],
  ["M9", 360.000, 306.000], ["M9", 360.000, 344.000], ["M9", 360.000, 350.000], ["M9", 360.000, 356.000],
  ["M9", 310.000, 44.000], ["M9", 310.000, 50.000], ["M9", 310.000, 56.000], ["M9", 310.000, 94.000],
  ["M9", 310.000, 100.000], ["M9", 310.000, 106.000], ["M9", 310.000, 144.000], ["M9", 310.000, 150.000],
  ["M9", 310.000, 156.000], ["M9", 310.000, 194.000], ["M9", 310.000, 200.000], ["M9", 310.000, 206.000],
  ["M9", 310.000, 244.000], ["M9", 310.000, 250.000], ["M9", 310.000, 256.000], ["M9", 310.000, 294.000],
  ["M9", 310.000, 300.000], ["M9", 310.000, 306.000], ["M9", 310.000, 344.000], ["M9", 310.000, 350.000],
  ["M9", 310.000, 356.000], ["M9", 260.000, 44.000], ["M9", 260.000, 50.000], ["M9", 260.000, 56.000],
  ["M9", 260.000, 94.000], ["M9", 260.000, 100.000], ["M9", 260.000, 106.000], ["M9", 260.000, 144.000],
  ["M9", 260.000, 150.000], ["M9", 260.000, 156.000], ["M9", 260.000, 194.000], ["M9", 260.000, 200.000],
  ["M9", 260.000, 206.000], ["M9", 260.000, 244.000], ["M9", 260.000, 250.000], ["M9", 260.000, 256.000],
  ["M9", 260.000, 294.000], ["M9", 260.000, 300.000], ["M9", 260.000, 306.000], ["M9", 260.000, 344.000],
  ["M9", 260.000, 350.000], ["M9", 260.000, 356.000], ["M9", 210.000, 44.000], ["M9", 210.000, 50.000],
  ["M9", 210.000, 56.000], ["M9", 210.000, 94.000], ["M9", 210.000, 100.000], ["M9", 210.000, 106.000],
  ["M9", 210.000, 144.000], ["M9", 210.000, 150.000], ["M9", 210.000, 156.000], ["M9", 210.000, 194.000],
  ["M9", 210.000, 200.000], ["M9", 210.000, 206.000], ["M9", 210.000, 244.000], ["M9", 210.000, 250.000],
  ["M9", 210.000, 256.000], ["M9", 210.000, 294.000], ["M9", 210.000, 300.000], ["M9", 210.000, 306.000],
  ["M9", 210.000, 344.000], ["M9", 210.000, 350.000], ["M9", 210.000, 356.000], ["M9", 160.000, 44.000],
  ["M9", 160.000, 50.000], ["M9", 160.000, 56.000], ["M9", 160.000, 94.000], ["M9", 160.000, 100.000],
  ["M9", 160.000, 106.000], ["M9", 160.000, 144.000], ["M9", 160.000, 150.000], ["M9", 160.000, 156.000],
  ["M9", 160.000, 194.000], ["M9", 160.000, 200.000], ["M9", 160.000, 206.000], ["M9", 160.000, 244.000],
  ["M9", 160.000, 250.000], ["M9", 160.000, 256.000], ["M9", 160.000, 294.000], ["M9", 160.000, 300.000],
  ["M9", 160.000, 306.000], ["M9", 160.000, 344.000], ["M9", 160.000, 350.000], ["M9", 160.000, 356.000],
  ["M9", 110.000, 44.000], ["M9", 110.000, 50.000], ["M9", 110.000, 56.000], ["M9", 110.000, 94.000],
  ["M9", 110.000, 100.000], ["M9", 110.000, 106.000], ["M9", 110.000, 144.000], ["M9", 110.000, 150.000],
  ["M9", 110.000, 156.000], ["M9", 110.000, 194.000], ["M9", 110.000, 200.000], ["M9", 110.000, 206.000],
  ["M9", 110.000, 244.000], ["M9", 110.000, 250.000], ["M9", 110.000, 256.000], ["M9", 110.000, 294.000],
  ["M9", 110.000, 300.000], ["M9", 110.000, 306.000], ["M9", 110.000, 344.000], ["M9", 110.000, 350.000],
  ["M9", 110.000, 356.000], ["M9", 60.000, 44.000], ["M9", 60.000, 50.000], ["M9", 60.000, 56.000],
  ["M9", 60.000, 94.000], ["M9", 60.000, 100.000], ["M9", 60.000, 106.000], ["M9", 60.000, 144.000],
  ["M9", 60.000, 150.000], ["M9", 60.000, 156.000], ["M9", 60.000, 194.000], ["M9", 60.000, 200.000],
  ["M9", 60.000, 206.000], ["M9", 60.000, 244.000], ["M9", 60.000, 250.000], ["M9", 60.000, 256.000],
  ["M9", 60.000, 294.000], ["M9", 60.000, 300.000], ["M9", 60.000, 306.000], ["M9", 60.000, 344.000],
  ["M9", 60.000, 350.000], ["M9", 60.000, 356.000], ["M9", 10.000, 44.000], ["M9", 10.000, 50.000],
  ["M9", 10.000, 56.000], ["M9", 10.000, 94.000], ["M9", 10.000, 100.000], ["M9", 10.000, 106.000],
  ["M9", 10.000, 144.000], ["M9", 10.000, 150.000], ["M9", 10.000, 156.000], ["M9", 10.000, 194.000],
  ["M9", 10.000, 200.000], ["M9", 10.000, 206.000], ["M9", 10.000, 244.000], ["M9", 10.000, 250.000],
  ["M9", 10.000, 256.000], ["M9", 10.000, 294.000], ["M9", 10.000, 300.000], ["M9", 10.000, 306.000],
  ["M9", 10.000, 344.000], ["M9", 10.000, 350.000], ["M9", 10.000, 356.000],
]
