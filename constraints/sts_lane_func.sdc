# ----------------------------------------------------------------------------
# sts_lane_func.sdc : lane partition constraints, func mode
# ----------------------------------------------------------------------------

set sts_mode func
source [file join [file dirname [info script]] sts_lane.sdc]
