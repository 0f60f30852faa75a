# ----------------------------------------------------------------------------
# sts_top_func.sdc : top-level constraints, func mode
# ----------------------------------------------------------------------------

set sts_mode func
source [file join [file dirname [info script]] sts_top.sdc]
