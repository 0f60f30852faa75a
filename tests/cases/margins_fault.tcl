# ----------------------------------------------------------------------------
# margins_fault.tcl : stage margins with one unreadable and one missing
# ----------------------------------------------------------------------------

set margin(place)   60
set margin(cts)     [expr {35}]
