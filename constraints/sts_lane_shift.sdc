# ----------------------------------------------------------------------------
# sts_lane_shift.sdc : lane partition constraints, shift mode
# ----------------------------------------------------------------------------

set sts_mode shift
source [file join [file dirname [info script]] sts_lane.sdc]
