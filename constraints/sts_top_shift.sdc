# ----------------------------------------------------------------------------
# sts_top_shift.sdc : top-level constraints, shift mode
# ----------------------------------------------------------------------------

set sts_mode shift
source [file join [file dirname [info script]] sts_top.sdc]
